// ============================================================================
// peb_frame_receiver.sv : frame checks, ACK and NAK state, TLP extraction
// ============================================================================
module peb_frame_receiver (
  input  logic         clk,
  input  logic         reset,
  input  logic [47:0]  cfg_mac_src,
  input  logic [15:0]  cfg_ethertype,
  input  logic [7:0]   cfg_ack_delay,

  input  logic         rxf_valid,
  output logic         rxf_ready,
  input  logic [255:0] rxf_data,
  input  logic         rxf_sop,
  input  logic         rxf_eop,
  input  logic [2:0]   rxf_empty,
  input  logic         rxf_bad_frame,

  input  logic         link_init,
  input  logic         link_answer,
  input  logic [3:0]   link_session,
  input  logic         link_restart,

  output logic         peer_valid,
  output logic [11:0]  peer_ack,
  output logic         peer_nak,
  output logic         peer_init,
  output logic         peer_init_ack,
  output logic [3:0]   peer_session,
  output logic [3:0]   peer_echo,
  output logic         peer_mac_low,

  output logic [11:0]  ack_value,
  output logic         ack_owed,
  output logic         nak_owed,
  output logic         ack_urgent,
  input  logic         hdr_sent,
  input  logic [11:0]  hdr_ack,
  input  logic         hdr_nak_sent,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [255:0] cpl_data,
  output logic         cpl_sop,
  output logic         cpl_eop,
  output logic [2:0]   cpl_empty,
  output logic [7:0]   cpl_stamp,

  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [255:0] ing_data,
  output logic         ing_sop,
  output logic         ing_eop,
  output logic [2:0]   ing_empty,
  output logic         ing_posted,

  output logic         ev_rx_frame,
  output logic         ev_rx_discard
);

  // ==========================================================================
  // Landing slots
  // ==========================================================================
  // Beats from the frame store land in two slots with no logic in front.
  // An empty slot loads every cycle, so its enable is a register (land_load,
  // a copy of ~land_valid).
  localparam int BeatBits = 261;

  logic [BeatBits-1:0] land_data [2];
  logic [1:0]          land_valid;
  logic [1:0]          land_valid_next;
  logic [1:0]          land_load;
  logic                land_any;
  logic                land_head;
  logic                land_tail;
  logic                land_take;
  logic                land_give;

  assign land_take = rxf_valid & rxf_ready;

  always_comb begin
    land_valid_next = land_valid;
    if (land_take) begin
      land_valid_next[land_tail] = 1'b1;
    end
    if (land_give) begin
      land_valid_next[land_head] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      land_valid <= 2'b00;
      land_load  <= 2'b11;
      land_any   <= 1'b0;
      land_head  <= 1'b0;
      land_tail  <= 1'b0;
      rxf_ready  <= 1'b0;
    end else begin
      land_valid <= land_valid_next;
      land_load  <= ~land_valid_next;
      land_any   <= |land_valid_next;
      rxf_ready  <= ~&land_valid_next;
      if (land_take) begin
        land_tail <= ~land_tail;
      end
      if (land_give) begin
        land_head <= ~land_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (land_load[slot]) begin
        land_data[slot] <= {rxf_empty, rxf_eop, rxf_sop, rxf_data};
      end
    end
  end

  // ==========================================================================
  // Lane decode
  // ==========================================================================
  // Every DW of a landed beat is decoded as if a TLP started there, and the
  // cut of that TLP's first beat is worked out in advance. The extractor
  // then only selects a lane, which keeps the decode out of its loop. Each
  // slot has its own decoder, so the head select comes after the decode.
  localparam int LaneBits   = 26;
  localparam int WindowBits = 8*LaneBits + BeatBits;

  logic [8*LaneBits-1:0] land_lanes [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_decode
    logic         slot_eop;
    logic [2:0]   slot_empty;
    logic [3:0]   push_dw;

    assign slot_eop   = land_data[slot][257];
    assign slot_empty = land_data[slot][260:258];
    assign push_dw    = slot_eop ? 4'd8 - {1'b0, slot_empty} : 4'd8;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane_decode
      logic [7:0]  lane_byte;
      logic        lane_digest;
      logic [9:0]  lane_length;
      logic [2:0]  lane_overhead;
      logic [10:0] lane_payload;
      logic [10:0] lane_tlp_dw;
      logic        lane_short;
      logic        lane_long_after_cut;
      logic [3:0]  lane_cut_length;
      logic [4:0]  lane_end;
      logic        lane_truncate;
      logic [3:0]  lane_cut_dw;

      assign lane_byte   = land_data[slot][32*lane +: 8];
      assign lane_digest = land_data[slot][32*lane+23];
      assign lane_length = {land_data[slot][32*lane+16 +: 2], land_data[slot][32*lane+24 +: 8]};

      // header and digest DWs, 3 to 5
      assign lane_overhead = (lane_byte[5] ? 3'd4 : 3'd3) + {2'd0, lane_digest};

      assign lane_payload = ~lane_byte[6] ? 11'd0 : (lane_length == 10'd0) ? 11'd1024 : {1'b0, lane_length};
      assign lane_tlp_dw  = lane_payload + {8'd0, lane_overhead};

      // The short tests work on Length directly to stay off the adder.
      assign lane_short          = ~lane_byte[6] | ((lane_length != 10'd0) & (lane_length <= 10'd8 - {7'd0, lane_overhead}));
      assign lane_long_after_cut = lane_byte[6] & ((lane_length == 10'd0) | (lane_length > 10'd16 - {7'd0, lane_overhead}));
      assign lane_cut_length     = lane_short ? (lane_length[3:0] & {4{lane_byte[6]}}) + {1'b0, lane_overhead} : 4'd8;
      assign lane_end            = 5'(lane) + {1'b0, lane_cut_length};
      assign lane_truncate       = slot_eop & (lane_end >= {1'b0, push_dw});
      assign lane_cut_dw         = lane_truncate ? push_dw - 4'(lane) : lane_cut_length;

      // end lane, short after the first cut, need next beat, pop, last, cut
      // DWs, pad, completion, posted, length
      assign land_lanes[slot][LaneBits*lane+23 +: 3]  = lane_end[2:0];
      assign land_lanes[slot][LaneBits*lane+22]       = ~lane_long_after_cut;
      assign land_lanes[slot][LaneBits*lane+21]       = ~lane_truncate & (lane_end > 5'd8);
      assign land_lanes[slot][LaneBits*lane+20]       = lane_truncate | (lane_end >= 5'd8);
      assign land_lanes[slot][LaneBits*lane+19]       = lane_short | lane_truncate;
      assign land_lanes[slot][LaneBits*lane+15 +: 4]  = lane_cut_dw;
      assign land_lanes[slot][LaneBits*lane+14]       = lane_truncate;
      assign land_lanes[slot][LaneBits*lane+13]       = (lane_byte[7:5] == 3'b111);
      assign land_lanes[slot][LaneBits*lane+12]       = (lane_byte[4:0] == 5'b01010);
      assign land_lanes[slot][LaneBits*lane+11]       = ~(~lane_byte[6] & (lane_byte[4:1] == 4'b0000));
      assign land_lanes[slot][LaneBits*lane +: 11]    = lane_tlp_dw;
    end
  end

  // ==========================================================================
  // Beat window
  // ==========================================================================
  // Three entries behind a registered room flag. A TLP beat is cut from the
  // first two, so the extractor sees the current beat and the next one.
  logic [WindowBits-1:0] window_data  [3];
  logic [2:0]   window_valid;
  logic         window_room;
  logic         window_pop;
  logic         window_push;
  logic [WindowBits-1:0] push_data;
  logic [2:0]   valid_kept;
  logic [2:0]   valid_shifted;

  assign window_push = land_any & window_room;
  assign land_give   = window_push;
  assign push_data   = land_head ? {land_lanes[1], land_data[1]} : {land_lanes[0], land_data[0]};

  // occupancy is contiguous from slot 0
  assign valid_kept    = {window_valid[2] | (window_push & window_valid[1]),
                          window_valid[1] | (window_push & window_valid[0]),
                          window_valid[0] | window_push};
  assign valid_shifted = {window_push & window_valid[2],
                          window_valid[2] | (window_push & window_valid[1]),
                          window_valid[1] | window_push};

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 3'b000;
      window_room  <= 1'b0;
    end else begin
      window_valid <= window_pop ? valid_shifted : valid_kept;
      window_room  <= window_pop ? ~valid_shifted[2] : ~valid_kept[2];
    end
  end

  // Both outcomes of the pop are formed first, so the pop decision only
  // drives the last select. An empty slot may take push_data freely.
  logic [WindowBits-1:0] data_kept    [3];
  logic [WindowBits-1:0] data_shifted [3];

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      data_kept[slot] = window_valid[slot] ? window_data[slot] : push_data;
      if (slot == 2) begin
        data_shifted[slot] = push_data;
      end else begin
        data_shifted[slot] = window_valid[slot+1] ? window_data[slot+1] : push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      window_data[slot] <= window_pop ? data_shifted[slot] : data_kept[slot];
    end
  end

  logic [255:0] cur_data;
  logic         cur_sop;
  logic         cur_eop;
  logic [2:0]   cur_empty;
  logic [8*LaneBits-1:0] cur_lanes;
  logic [255:0] next_data;
  logic         next_eop;
  logic [2:0]   next_empty;

  assign {cur_lanes, cur_empty, cur_eop, cur_sop, cur_data} = window_data[0];
  assign next_data  = window_data[1][255:0];
  assign next_eop   = window_data[1][257];
  assign next_empty = window_data[1][260:258];

  // ==========================================================================
  // Header checks
  // ==========================================================================
  typedef enum logic [1:0] {
    PhaseHeader  = 2'd0,
    PhaseExtract = 2'd1,
    PhaseDrop    = 2'd2
  } phase_t;

  phase_t      phase;
  logic [11:0] expected_seq;
  logic        ack_pending;
  logic        nak_gap_sent;
  logic [7:0]  owed_timer;

  logic [47:0] head_dst;
  logic [47:0] head_src;
  logic [15:0] head_ethertype;
  logic [3:0]  head_flags;
  logic [3:0]  head_session;
  logic [3:0]  head_echo;
  logic [11:0] head_seq;
  logic [11:0] head_ack;
  logic [11:0] seq_distance;
  logic        head_cycle;
  logic        head_match;
  logic        head_sequenced;
  logic        link_closed;
  logic        frame_accept;
  logic        frame_duplicate;
  logic        frame_ahead;
  logic        frame_discard;

  assign head_dst       = {cur_data[7:0], cur_data[15:8], cur_data[23:16], cur_data[31:24], cur_data[39:32], cur_data[47:40]};
  assign head_src       = {cur_data[55:48], cur_data[63:56], cur_data[71:64], cur_data[79:72], cur_data[87:80], cur_data[95:88]};
  assign head_ethertype = {cur_data[103:96], cur_data[111:104]};
  assign head_flags     = cur_data[115:112];
  assign head_session   = cur_data[123:120];
  assign head_echo      = cur_data[127:124];
  assign head_seq       = {cur_data[139:136], cur_data[135:128]};
  assign head_ack       = {cur_data[155:152], cur_data[151:144]};

  // A stray beat without sop in the header phase is dropped.
  assign head_cycle     = (phase == PhaseHeader) & window_valid[0] & cur_sop;
  assign head_match     = (head_dst == cfg_mac_src) & (head_ethertype == cfg_ethertype);
  assign head_sequenced = head_cycle & head_match & ~head_flags[0];
  assign seq_distance   = head_seq - expected_seq;

  // While answering, only frames of the new session count.
  assign link_closed = link_init | (link_answer & (head_session != link_session));

  // A later seq is up to half the sequence space ahead; the rest is earlier.
  assign frame_accept    = head_sequenced & ~link_closed & (seq_distance == 12'd0);
  assign frame_duplicate = head_sequenced & ~link_closed & seq_distance[11];
  assign frame_ahead     = head_sequenced & ~link_closed & ~seq_distance[11] & (seq_distance != 12'd0);
  assign frame_discard   = (head_cycle & ~head_match) | (head_sequenced & link_closed) | frame_duplicate | frame_ahead;

  // ==========================================================================
  // ACK and NAK owed
  // ==========================================================================
  logic       owed;
  logic [7:0] ack_delay;
  logic       bad_pending;

  assign owed       = ack_pending | nak_owed;
  assign ack_owed   = owed;
  assign ack_delay  = (cfg_ack_delay == 8'd0) ? 8'd1 : cfg_ack_delay;
  assign ack_value  = expected_seq;

  // The sent pulses arrive a cycle after the header was built. A header
  // settles the owed ACK or NAK only if its ack is still the expected seq,
  // because a frame accepted in between owes a new ACK. Every header
  // restarts the timer all the same, since such a frame made its ACK owed
  // no earlier than the pulse.
  logic header_current;

  assign header_current = hdr_sent & (hdr_ack == expected_seq);

  // Urgent flag
  // The flag is formed from the next owed state and the next timer value,
  // so that the timer compare has a cycle of its own and the replay buffer
  // sees a flop. Its timing is exactly that of the compare it replaces.
  logic       ack_pending_next;
  logic       nak_owed_next;
  logic [7:0] timer_threshold;
  logic       timer_due;

  assign timer_threshold = ack_delay - 8'd1;
  assign timer_due       = owed & ~hdr_sent & (owed_timer >= timer_threshold);

  always_comb begin
    ack_pending_next = ack_pending;
    nak_owed_next    = nak_owed;
    if (header_current) begin
      ack_pending_next = 1'b0;
    end
    if (hdr_nak_sent & header_current) begin
      nak_owed_next = 1'b0;
    end
    if (frame_accept) begin
      ack_pending_next = 1'b1;
      nak_owed_next    = 1'b0;
    end else if (frame_duplicate) begin
      ack_pending_next = 1'b1;
    end else if ((frame_ahead | (rxf_bad_frame & ~link_init)) & ~nak_gap_sent & ~(hdr_nak_sent & header_current)) begin
      nak_owed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | link_restart) begin
      ack_urgent <= 1'b0;
    end else begin
      ack_urgent <= (ack_pending_next | nak_owed_next) & timer_due;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | link_restart) begin
      expected_seq <= 12'd0;
      ack_pending  <= 1'b0;
      nak_owed     <= 1'b0;
      nak_gap_sent <= 1'b0;
      owed_timer   <= 8'd0;
    end else begin
      if (~owed | hdr_sent) begin
        owed_timer <= 8'd0;
      end else if (owed_timer != 8'hFF) begin
        owed_timer <= owed_timer + 8'd1;
      end

      if (header_current) begin
        ack_pending <= 1'b0;
      end
      if (hdr_nak_sent & header_current) begin
        nak_owed     <= 1'b0;
        nak_gap_sent <= 1'b1;
      end

      // one NAK per gap
      if (frame_accept) begin
        expected_seq <= expected_seq + 12'd1;
        ack_pending  <= 1'b1;
        nak_gap_sent <= 1'b0;
        nak_owed     <= 1'b0;
      end else if (frame_duplicate) begin
        ack_pending <= 1'b1;
      end else if ((frame_ahead | (rxf_bad_frame & ~link_init)) & ~nak_gap_sent & ~(hdr_nak_sent & header_current)) begin
        nak_owed <= 1'b1;
      end
    end
  end

  // peer fields and events
  always_ff @(posedge clk) begin
    if (reset) begin
      peer_valid    <= 1'b0;
      ev_rx_frame   <= 1'b0;
      ev_rx_discard <= 1'b0;
      bad_pending   <= 1'b0;
    end else begin
      peer_valid    <= head_cycle & head_match;
      ev_rx_frame   <= frame_accept;
      ev_rx_discard <= frame_discard | bad_pending | rxf_bad_frame;
      bad_pending   <= (frame_discard & (bad_pending | rxf_bad_frame)) | (bad_pending & rxf_bad_frame);
    end
  end

  always_ff @(posedge clk) begin
    if (head_cycle) begin
      peer_ack      <= head_ack;
      peer_nak      <= head_flags[1];
      peer_init     <= head_flags[2];
      peer_init_ack <= head_flags[3];
      peer_session  <= head_session;
      peer_echo     <= head_echo;
      peer_mac_low  <= (head_src < cfg_mac_src);
    end
  end

  // ==========================================================================
  // TLP extraction
  // ==========================================================================
  logic [2:0]   position;
  logic [2:0]   position_next;
  logic [2:0]   position_low;
  logic [7:0]   lane_from_next;
  logic         in_tlp;
  logic [10:0]  remaining;
  logic         tlp_to_cpl;
  logic         tlp_posted;
  logic [7:0]   posted_sent;

  logic         advance;

  // first DW of a TLP
  logic [LaneBits-1:0] lead_lane;
  logic [2:0]   lead_end;
  logic         lead_next_short;
  logic         lead_need_next;
  logic         lead_pop;
  logic         lead_last;
  logic [3:0]   lead_cut_dw;
  logic         lead_truncate;
  logic         lead_pad;
  logic         lead_cpl;
  logic         lead_posted;
  logic [10:0]  lead_tlp_dw;

  assign lead_lane = cur_lanes[LaneBits*position +: LaneBits];
  assign {lead_end, lead_next_short, lead_need_next, lead_pop, lead_last, lead_cut_dw, lead_truncate,
          lead_pad, lead_cpl, lead_posted, lead_tlp_dw} = lead_lane;

  // cut of a TLP already under way
  logic [3:0]   cur_dw;
  logic         remaining_short;
  logic [3:0]   more_length;
  logic [4:0]   more_end;
  logic         more_truncate;
  logic [3:0]   more_cut_dw;

  assign cur_dw        = cur_eop ? 4'd8 - {1'b0, cur_empty} : 4'd8;
  assign more_length   = remaining_short ? remaining[3:0] : 4'd8;
  assign more_end      = {2'b00, position} + {1'b0, more_length};
  assign more_truncate = cur_eop & (more_end >= {1'b0, cur_dw});
  assign more_cut_dw   = more_truncate ? cur_dw - {1'b0, position} : more_length;

  // A TLP that would run past the end of its frame is cut there. A good
  // frame from the far end never holds one.
  logic [10:0]  tlp_left;
  logic [3:0]   cut_dw;
  logic         cut_last;
  logic         cut_pop;
  logic         need_next;
  logic         frame_end;
  logic         extract_cycle;
  logic         pad_stop;
  logic         cut_fire;

  assign tlp_left      = in_tlp ? remaining : lead_tlp_dw;
  assign cut_dw        = in_tlp ? more_cut_dw : lead_cut_dw;
  assign cut_last      = in_tlp ? (remaining_short | more_truncate) : lead_last;
  assign cut_pop       = in_tlp ? (more_truncate | (more_end >= 5'd8)) : lead_pop;
  assign need_next     = in_tlp ? (~more_truncate & (more_end > 5'd8)) : lead_need_next;
  assign frame_end     = in_tlp ? more_truncate : lead_truncate;
  assign extract_cycle = (phase == PhaseExtract) & window_valid[0];
  assign pad_stop      = extract_cycle & ~in_tlp & lead_pad;
  assign cut_fire      = extract_cycle & ~pad_stop & advance & (~need_next | window_valid[1]);

  // A cut that spills into the last beat of the frame can reach its end.
  // That beat must then be dropped, not searched for another TLP, and a TLP
  // running past the end is cut there.
  logic [3:0]   next_dw;
  logic [2:0]   spill_end;
  logic         spill_stop;
  logic [3:0]   out_dw;

  assign next_dw    = next_eop ? 4'd8 - {1'b0, next_empty} : 4'd8;
  assign spill_end  = in_tlp ? more_end[2:0] : lead_end;
  assign spill_stop = need_next & next_eop & ({1'b0, spill_end} >= next_dw);
  assign out_dw     = spill_stop ? 4'd8 - {1'b0, position} + next_dw : cut_dw;

  logic [255:0] cur_rotated;
  logic [255:0] next_rotated;
  logic [255:0] cut_data;
  logic [1:0]   unused_side;

  peb_byte_realigner #(
    .SIDE_WIDTH (1),
    .REGISTERED (3'b000)
  ) u_cur_realigner (
    .clk      (clk),
    .advance  (1'b1),
    .in_data  (cur_data),
    .in_shift (~position_low),
    .in_side  (1'b0),
    .out_data (cur_rotated),
    .out_side (unused_side[0])
  );

  peb_byte_realigner #(
    .SIDE_WIDTH (1),
    .REGISTERED (3'b000)
  ) u_next_realigner (
    .clk      (clk),
    .advance  (1'b1),
    .in_data  (next_data),
    .in_shift (~position_low),
    .in_side  (1'b0),
    .out_data (next_rotated),
    .out_side (unused_side[1])
  );

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (~lane_from_next[lane]) begin
        cut_data[32*lane +: 32] = cur_rotated[32*lane +: 32];
      end else begin
        cut_data[32*lane +: 32] = next_rotated[32*lane +: 32];
      end
    end
  end

  // window pops
  always_comb begin
    window_pop = 1'b0;
    if ((phase != PhaseExtract) & window_valid[0]) begin
      window_pop = 1'b1;
    end else if (pad_stop) begin
      window_pop = 1'b1;
    end else if (cut_fire & cut_pop) begin
      window_pop = 1'b1;
    end
  end

  // Position copies
  // The realigners and the lane select take registered copies of position
  // in other forms (inverted, and a mask of the lanes filled from the next
  // beat), so that position itself drives only the extraction control.
  always_comb begin
    position_next = position;
    if (head_cycle) begin
      position_next = 3'd0;
    end else if (((phase == PhaseDrop) & window_valid[0] & cur_eop) | pad_stop) begin
      position_next = position;
    end else if (cut_fire) begin
      position_next = frame_end ? 3'd0 : position + cut_dw[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      position_low   <= 3'b111;
      lane_from_next <= 8'h00;
    end else begin
      position_low <= ~position_next;
      for (int lane = 0; lane < 8; lane++) begin
        lane_from_next[lane] <= lane + {29'd0, position_next} >= 8;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= PhaseHeader;
      position    <= 3'd0;
      in_tlp      <= 1'b0;
      posted_sent <= 8'd0;
    end else begin
      // frame phase
      if (head_cycle) begin
        if (cur_eop) begin
          phase <= PhaseHeader;
        end else if (frame_accept) begin
          phase <= PhaseExtract;
        end else begin
          phase <= PhaseDrop;
        end
        position <= 3'd0;
        in_tlp   <= 1'b0;
      end else if ((phase == PhaseDrop) & window_valid[0] & cur_eop) begin
        phase <= PhaseHeader;
      end else if (pad_stop) begin
        if (cur_eop) begin
          phase <= PhaseHeader;
        end else begin
          phase <= PhaseDrop;
        end
      end else if (cut_fire) begin
        // a TLP that goes on was cut at a full beat
        position        <= position + cut_dw[2:0];
        in_tlp          <= ~cut_last;
        remaining       <= tlp_left - 11'd8;
        remaining_short <= in_tlp ? (remaining <= 11'd16) : lead_next_short;
        if (~in_tlp) begin
          tlp_to_cpl <= lead_cpl;
          tlp_posted <= lead_posted;
          if (~lead_cpl & lead_posted) begin
            posted_sent <= posted_sent + 8'd1;
          end
        end
        if (frame_end) begin
          phase    <= PhaseHeader;
          position <= 3'd0;
          in_tlp   <= 1'b0;
        end
        if (spill_stop) begin
          phase  <= PhaseDrop;
          in_tlp <= 1'b0;
        end
      end
    end
  end

  // cut size
  always_ff @(posedge clk) begin
    if (~reset & cut_fire) begin
      assert ((cut_dw != 4'd0) & (cut_dw <= 4'd8));
      assert ((out_dw != 4'd0) & (out_dw <= 4'd8));
    end
  end

  // ==========================================================================
  // Output streams
  // ==========================================================================
  // Both streams share one skid. Its registered ready keeps cpl_ready and
  // ing_ready out of the window control.
  logic         out_valid;
  logic         out_to_cpl;
  logic [255:0] out_data;
  logic         out_sop;
  logic         out_eop;
  logic [2:0]   out_empty;
  logic         out_posted;
  logic [7:0]   out_stamp;
  logic         cut_to_cpl;
  logic         cut_posted;

  assign cut_to_cpl = in_tlp ? tlp_to_cpl : lead_cpl;
  assign cut_posted = in_tlp ? tlp_posted : lead_posted;

  peb_link_skid #(
    .WIDTH (271)
  ) u_out_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (cut_fire),
    .in_ready  (advance),
    .in_data   ({posted_sent, cut_posted, cut_to_cpl, 3'd0 - out_dw[2:0], cut_last | spill_stop, ~in_tlp, cut_data}),
    .out_valid (out_valid),
    .out_ready (out_to_cpl ? cpl_ready : ing_ready),
    .out_data  ({out_stamp, out_posted, out_to_cpl, out_empty, out_eop, out_sop, out_data})
  );

  assign cpl_valid  = out_valid & out_to_cpl;
  assign cpl_data   = out_data;
  assign cpl_sop    = out_sop;
  assign cpl_eop    = out_eop;
  assign cpl_empty  = out_empty;
  assign cpl_stamp  = out_stamp;

  assign ing_valid  = out_valid & ~out_to_cpl;
  assign ing_data   = out_data;
  assign ing_sop    = out_sop;
  assign ing_eop    = out_eop;
  assign ing_empty  = out_empty;
  assign ing_posted = out_posted;

endmodule
