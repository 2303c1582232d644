// ============================================================================
// peb_frame_builder.sv : packs TLPs DW-dense into frame bodies
// ============================================================================
module peb_frame_builder (
  input  logic         clk,
  input  logic         reset,
  input  logic [4:0]   cfg_max_frame_beats,
  input  logic         link_restart,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [255:0] pt_data,
  input  logic         pt_sop,
  input  logic         pt_eop,
  input  logic [2:0]   pt_empty,
  input  logic         pt_posted,

  input  logic         sr_valid,
  output logic         sr_ready,
  input  logic [127:0] sr_header,
  input  logic         sr_four_dw,
  input  logic [7:0]   sr_stamp,

  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [255:0] fb_data,
  output logic         fb_sop,
  output logic         fb_eop,
  output logic [2:0]   fb_empty,
  input  logic         fb_started
);

  localparam logic [31:0] PadDw       = 32'hFFFF_FFFF;
  localparam logic [7:0]  StampWindow = 8'd7;

  // ==========================================================================
  // Input skids
  // ==========================================================================
  // The TLP length in DWs, digest included, is decoded on the way into the
  // skid, so that the frame-fit compare starts from a flop. It saturates at
  // 255 DWs, which is above the largest body (136 DWs), so an oversized TLP
  // still never fits.
  logic [1:0]   pt_fmt;
  logic         pt_digest;
  logic [9:0]   pt_length;
  logic [10:0]  pt_payload_dw;
  logic [10:0]  pt_full_dw;
  logic [7:0]   pt_tlp_dw;

  assign pt_fmt    = pt_data[6:5];
  assign pt_digest = pt_data[23];
  assign pt_length = {pt_data[17:16], pt_data[31:24]};

  always_comb begin
    pt_payload_dw = 11'd0;
    if (pt_fmt[1]) begin
      pt_payload_dw = (pt_length == 10'd0) ? 11'd1024 : {1'b0, pt_length};
    end
    pt_full_dw = pt_payload_dw + (pt_fmt[0] ? 11'd4 : 11'd3) + {10'd0, pt_digest};
    pt_tlp_dw  = (pt_full_dw[10:8] != 3'd0) ? 8'hFF : pt_full_dw[7:0];
  end

  logic         pt_head_valid;
  logic         pt_head_ready;
  logic [255:0] pt_head_data;
  logic         pt_head_sop;
  logic         pt_head_eop;
  logic [2:0]   pt_head_empty;
  logic         pt_head_posted;
  logic [7:0]   pt_head_tlp_dw;

  peb_link_skid #(
    .WIDTH (270)
  ) u_pt_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (pt_valid),
    .in_ready  (pt_ready),
    .in_data   ({pt_tlp_dw, pt_posted, pt_empty, pt_eop, pt_sop, pt_data}),
    .out_valid (pt_head_valid),
    .out_ready (pt_head_ready),
    .out_data  ({pt_head_tlp_dw, pt_head_posted, pt_head_empty, pt_head_eop, pt_head_sop, pt_head_data})
  );

  logic         sr_head_valid;
  logic         sr_head_ready;
  logic [127:0] sr_head_header;
  logic         sr_head_four_dw;
  logic [7:0]   sr_head_stamp;

  // A restart ends the reads of every sub-request held here
  peb_link_skid #(
    .WIDTH (137)
  ) u_sr_skid (
    .clk       (clk),
    .reset     (reset | link_restart),
    .in_valid  (sr_valid),
    .in_ready  (sr_ready),
    .in_data   ({sr_stamp, sr_four_dw, sr_header}),
    .out_valid (sr_head_valid),
    .out_ready (sr_head_ready),
    .out_data  ({sr_head_stamp, sr_head_four_dw, sr_head_header})
  );

  // ==========================================================================
  // Packer state
  // ==========================================================================
  // acc holds 1..8 DWs of the open frame, so the frame's last beat is still
  // in hand when the frame is closed. acc_count is 0 only with no frame open.
  logic [255:0] acc_data;
  logic [3:0]   acc_count;
  logic [7:0]   room;
  logic [2:0]   frame_dw;
  logic         first_beat;
  logic         in_tlp;
  logic [7:0]   posted_count;
  logic         last_was_sr;

  logic         advance;
  logic         restart_close;
  logic         restart_drop;

  assign advance = ~fb_valid | fb_ready;

  // Merge controls
  // The rotation amount and the lanes kept are registered copies of
  // acc_count in other forms, so no wide select starts from acc_count
  // itself. shift_low is the inverted rotation amount.
  logic [3:0]   acc_count_next;
  logic [2:0]   shift_low;
  logic [7:0]   shift_hot;
  logic [7:0]   acc_keep;

  // ==========================================================================
  // Source choice at a TLP boundary
  // ==========================================================================
  // A sub-request waits until every posted TLP stamped before its read has
  // been packed. The compare is signed so that the counters may wrap.
  logic        sr_eligible;
  logic        pt_waiting;
  logic        pick_sr;
  logic        pick_pt;
  logic [7:0]  pick_tlp_dw;
  logic [7:0]  sr_tlp_dw;
  logic        frame_open;
  logic        fits;
  logic        fits_pt;
  logic        fits_sr;
  logic        sr_stamp_met;
  logic        start_tlp;
  logic        close_frame;
  logic [7:0]  frame_capacity;
  logic [4:0]  max_frame_beats;

  // The stamp leads posted_count by at most the 3 posted TLPs between the two
  // counters. Any other distance is a read passed by posted TLPs while it
  // waited for a tag, which can exceed 127, so no signed compare is used.
  // The registered result is held once met and cleared by a pop.
  logic [7:0] stamp_ahead;
  logic       stamp_waiting;

  assign stamp_ahead   = sr_head_stamp - posted_count;
  assign stamp_waiting = (stamp_ahead != 8'd0) & (stamp_ahead <= StampWindow);

  always_ff @(posedge clk) begin
    if (reset) begin
      sr_stamp_met <= 1'b0;
    end else begin
      sr_stamp_met <= sr_head_valid & ~sr_head_ready & (sr_stamp_met | ~stamp_waiting);
    end
  end

  assign sr_eligible    = sr_head_valid & sr_stamp_met;
  assign pt_waiting     = pt_head_valid & ~in_tlp;
  assign frame_open     = (acc_count != 4'd0);

  always_comb begin
    pick_sr = 1'b0;
    pick_pt = 1'b0;
    if (~in_tlp & ~restart_close) begin
      if (sr_eligible & (~pt_waiting | ~last_was_sr)) begin
        pick_sr = 1'b1;
      end else if (pt_waiting) begin
        pick_pt = 1'b1;
      end
    end
  end

  assign sr_tlp_dw   = sr_head_four_dw ? 8'd4 : 8'd3;
  assign pick_tlp_dw = pick_sr ? sr_tlp_dw : pt_head_tlp_dw;

  always_comb begin
    max_frame_beats = cfg_max_frame_beats;
    if (cfg_max_frame_beats < 5'd4) begin
      max_frame_beats = 5'd4;
    end else if (cfg_max_frame_beats > 5'd18) begin
      max_frame_beats = 5'd18;
    end
  end

  assign frame_capacity = {max_frame_beats - 5'd1, 3'b000};

  // room left after each source, in the open frame and in a new one
  // Both sources are subtracted in parallel and the borrow is the fit, so
  // the pick only drives the final selects.
  logic [8:0] room_after_pt;
  logic [8:0] room_after_sr;
  logic [8:0] fresh_after_pt;
  logic [8:0] fresh_after_sr;
  logic [7:0] room_continued;
  logic [7:0] room_fresh;

  assign room_after_pt  = {1'b0, room} - {1'b0, pt_head_tlp_dw};
  assign room_after_sr  = {1'b0, room} - {1'b0, sr_tlp_dw};
  assign fresh_after_pt = {1'b0, frame_capacity} - {1'b0, pt_head_tlp_dw};
  assign fresh_after_sr = {1'b0, frame_capacity} - {1'b0, sr_tlp_dw};

  assign room_continued = pick_sr ? room_after_sr[7:0] : room_after_pt[7:0];
  assign room_fresh     = pick_sr ? (fresh_after_sr[8] ? 8'd0 : fresh_after_sr[7:0])
                                  : (fresh_after_pt[8] ? 8'd0 : fresh_after_pt[7:0]);

  // A TLP longer than the whole body limit still goes out, alone in its frame.
  // A TLP that does not fit waits a cycle while the frame closes, so the
  // merge never starts a frame and closes one in the same cycle. That keeps
  // the fit out of the wide data selects. acc_data still loads in that
  // cycle, which is harmless because the closing frame leaves it empty.
  assign fits_pt     = ~room_after_pt[8];
  assign fits_sr     = ~room_after_sr[8];
  assign fits        = pick_sr ? fits_sr : fits_pt;
  assign start_tlp   = (pick_sr | pick_pt) & advance & (~frame_open | fits);
  assign close_frame = advance & ~in_tlp & frame_open & (~(pick_sr | pick_pt) | ~fits);

  // ==========================================================================
  // Beat merge
  // ==========================================================================
  // Each source is rotated on its own and the pick selects afterwards, so
  // the pick decision drives its wide select in parallel with the rotation.
  logic         in_take;
  logic         acc_load;
  logic         in_last;
  logic [2:0]   merge_shift;
  logic [255:0] pt_rotated;
  logic [255:0] sr_rotated;
  logic [255:0] rotated;
  logic         unused_side;
  logic         overflow;
  logic [255:0] merged_beat;
  logic [255:0] output_beat;
  logic [2:0]   closing_empty;

  assign in_take  = in_tlp ? advance & pt_head_valid : start_tlp;
  assign acc_load = advance & (in_tlp ? pt_head_valid : (pick_sr | pick_pt));
  assign in_last  = pick_sr | pt_head_eop;

  assign pt_head_ready = in_tlp ? advance : start_tlp & pick_pt;
  assign sr_head_ready = start_tlp & pick_sr;

  assign merge_shift = ~shift_low;

  peb_byte_realigner #(
    .SIDE_WIDTH (1),
    .REGISTERED (3'b000)
  ) u_pt_realigner (
    .clk      (clk),
    .advance  (1'b1),
    .in_data  (pt_head_data),
    .in_shift (merge_shift),
    .in_side  (1'b0),
    .out_data (pt_rotated),
    .out_side (unused_side)
  );

  // The header has four DWs, so its rotation is one AND-OR level on a
  // one-hot shift.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sr_rotated[32*lane +: 32] = 32'd0;
      for (int source = 0; source < 4; source++) begin
        sr_rotated[32*lane +: 32] = sr_rotated[32*lane +: 32]
                                    | ({32{shift_hot[(source - lane + 8) % 8]}} & sr_head_header[32*source +: 32]);
      end
    end
  end

  assign rotated = pick_sr ? sr_rotated : pt_rotated;

  // The beat overflows when the input DWs exceed the free lanes. Each
  // source is compared on its own so that the pick selects last.
  logic overflow_pt;
  logic overflow_sr;

  assign overflow_pt = pt_head_eop ? ({1'b0, acc_count} > {2'b00, pt_head_empty}) : (acc_count != 4'd0);
  assign overflow_sr = acc_count > (sr_head_four_dw ? 4'd4 : 4'd5);
  assign overflow    = pick_sr ? overflow_sr : overflow_pt;

  // Lanes below acc_count hold the open frame and the rotated input fills
  // the rest. The pad DWs of a closing beat are applied after the output
  // register (fb_pad).
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (acc_keep[lane]) begin
        output_beat[32*lane +: 32] = acc_data[32*lane +: 32];
      end else begin
        output_beat[32*lane +: 32] = rotated[32*lane +: 32];
      end
      if (acc_keep[lane] & ~overflow) begin
        merged_beat[32*lane +: 32] = acc_data[32*lane +: 32];
      end else begin
        merged_beat[32*lane +: 32] = rotated[32*lane +: 32];
      end
    end
  end

  assign closing_empty = (frame_dw != 3'd7) ? 3'd1 : 3'd0 - acc_count[2:0];

  // DWs in the frame, saturating at the 7 of the minimum body
  logic [2:0] pick_short_dw;
  logic [3:0] frame_dw_sum;

  assign pick_short_dw = (pick_tlp_dw > 8'd6) ? 3'd7 : pick_tlp_dw[2:0];
  assign frame_dw_sum  = {1'b0, frame_dw} + {1'b0, pick_short_dw};

  // ==========================================================================
  // Packer registers
  // ==========================================================================
  // Count after a take, worked out for each source so that the pick and
  // the fit select last
  logic [3:0] pt_dw;
  logic [3:0] sr_dw;
  logic [3:0] count_after_pt;
  logic [3:0] count_after_sr;
  logic [2:0] shift_after_pt;
  logic [2:0] shift_after_sr;
  logic [7:0] keep_after_pt;
  logic [7:0] keep_after_sr;
  logic [7:0] hot_after_pt;
  logic [7:0] hot_after_sr;
  logic [2:0] shift_next;
  logic [7:0] hot_next;
  logic [7:0] keep_next;

  assign pt_dw          = pt_head_eop ? 4'd8 - {1'b0, pt_head_empty} : 4'd8;
  assign sr_dw          = sr_head_four_dw ? 4'd4 : 4'd3;
  assign count_after_pt = acc_count + pt_dw - (overflow_pt ? 4'd8 : 4'd0);
  assign count_after_sr = acc_count + sr_dw - (overflow_sr ? 4'd8 : 4'd0);
  assign shift_after_pt = 3'd0 - count_after_pt[2:0];
  assign shift_after_sr = 3'd0 - count_after_sr[2:0];
  assign hot_after_pt   = 8'b0000_0001 << shift_after_pt;
  assign hot_after_sr   = 8'b0000_0001 << shift_after_sr;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      keep_after_pt[lane] = lane < count_after_pt;
      keep_after_sr[lane] = lane < count_after_sr;
    end
  end

  always_comb begin
    acc_count_next = acc_count;
    shift_next     = ~shift_low;
    hot_next       = shift_hot;
    keep_next      = acc_keep;
    if (close_frame) begin
      acc_count_next = 4'd0;
      shift_next     = 3'd0;
      hot_next       = 8'b0000_0001;
      keep_next      = 8'h00;
    end
    if (in_take) begin
      acc_count_next = pick_sr ? count_after_sr : count_after_pt;
      shift_next     = pick_sr ? shift_after_sr : shift_after_pt;
      hot_next       = pick_sr ? hot_after_sr : hot_after_pt;
      keep_next      = pick_sr ? keep_after_sr : keep_after_pt;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_low <= 3'b111;
      shift_hot <= 8'b0000_0001;
      acc_keep  <= 8'h00;
    end else begin
      shift_low <= ~shift_next;
      shift_hot <= hot_next;
      acc_keep  <= keep_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_count    <= 4'd0;
      room         <= 8'd0;
      frame_dw     <= 3'd0;
      first_beat   <= 1'b1;
      in_tlp       <= 1'b0;
      posted_count <= 8'd0;
      last_was_sr  <= 1'b0;
      fb_valid     <= 1'b0;
    end else begin
      if (advance) begin
        fb_valid <= 1'b0;
      end

      // close the open frame
      acc_count <= acc_count_next;

      if (close_frame) begin
        fb_valid   <= 1'b1;
        first_beat <= 1'b1;
        frame_dw   <= 3'd0;
      end

      // source bookkeeping
      if (start_tlp) begin
        last_was_sr <= pick_sr;
        if (pick_pt & pt_head_posted) begin
          posted_count <= posted_count + 8'd1;
        end
        if (~frame_open) begin
          room     <= room_fresh;
          frame_dw <= pick_short_dw;
        end else begin
          room     <= room_continued;
          frame_dw <= (frame_dw_sum > 4'd7) ? 3'd7 : frame_dw_sum[2:0];
        end
      end

      if (in_take) begin
        in_tlp <= ~in_last;
        if (overflow) begin
          fb_valid   <= 1'b1;
          first_beat <= 1'b0;
        end
      end

      if (restart_drop | (link_restart & ~fb_started)) begin
        fb_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Restart
  // ==========================================================================
  // At a link restart the frame in hand takes no further TLP and closes at
  // the next TLP boundary. A frame whose header has not left yet may hold
  // sub-requests of reads that the restart ended, and would go out in the
  // new session, so it is dropped whole, the rest of a TLP under way
  // included.
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_close <= 1'b0;
      restart_drop  <= 1'b0;
    end else if (link_restart) begin
      restart_close <= 1'b1;
      restart_drop  <= ~fb_started;
    end else if (~in_tlp & ~frame_open) begin
      restart_close <= 1'b0;
      restart_drop  <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (~reset & restart_drop) begin
      assert (~fb_started);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (acc_load) begin
      acc_data <= merged_beat;
    end
  end

  // The output registers load whenever they may, because their content
  // matters only with fb_valid. That keeps the pick and the fit off the
  // 256 load enables.
  logic [255:0] fb_beat;
  logic [7:0]   fb_pad;

  always_ff @(posedge clk) begin
    if (advance) begin
      fb_beat  <= output_beat;
      fb_pad   <= {8{close_frame}} & ~acc_keep;
      fb_sop   <= first_beat;
      fb_eop   <= close_frame;
      fb_empty <= close_frame ? closing_empty : 3'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      fb_data[32*lane +: 32] = fb_pad[lane] ? PadDw : fb_beat[32*lane +: 32];
    end
  end

  // pass-through framing
  always_ff @(posedge clk) begin
    if (~reset & pt_head_valid & pt_head_ready) begin
      assert (pt_head_sop == ~in_tlp);
    end
  end

endmodule
