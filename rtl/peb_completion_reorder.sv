// ============================================================================
// peb_completion_reorder.sv : per-tag completion state and reorder buffer
// ============================================================================
module peb_completion_reorder #(
  parameter int NUM_TAGS = 64
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    cpl_valid,
  output logic                    cpl_ready,
  input  logic [255:0]            cpl_data,
  input  logic                    cpl_sop,
  input  logic                    cpl_eop,
  // Lengths come from the TLP headers, so the empty count is not needed.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]              cpl_empty,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]              cpl_stamp,
  input  logic [7:0]              tx_posted_sent,

  input  logic [3:0]              link_session,
  input  logic                    link_restart,

  input  logic                    init_valid,
  input  logic [5:0]              init_slot,
  input  logic [5:0]              init_head,
  input  logic                    init_last,
  input  logic [5:0]              init_start_dw,
  input  logic [6:0]              init_length_dw,
  input  logic [12:0]             init_byte_count,
  input  logic [1:0]              init_first_offset,
  input  logic [2:0]              init_tc,

  input  logic                    link_valid,
  input  logic [5:0]              link_slot,
  input  logic [5:0]              link_next,
  input  logic                    link_last,

  input  logic                    free_valid,
  input  logic [5:0]              free_slot,
  input  logic                    free_head_valid,
  input  logic [5:0]              free_head_slot,

  input  logic                    rd_valid,
  input  logic [5:0]              rd_slot,
  input  logic [2:0]              rd_beat,
  output logic [255:0]            rd_data,

  output logic [NUM_TAGS-1:0]     tag_outstanding,
  output logic [NUM_TAGS-1:0]     tag_aborted,
  output logic [NUM_TAGS-1:0]     tag_final,
  output logic [NUM_TAGS-1:0]     tag_error,
  output logic [3*NUM_TAGS-1:0]   tag_status,
  output logic [NUM_TAGS-1:0]     tag_ep,
  output logic [3*NUM_TAGS-1:0]   tag_tc,
  output logic [8*NUM_TAGS-1:0]   tag_stamp,
  output logic [NUM_TAGS-1:0]     tag_stamp_valid,
  output logic [7*NUM_TAGS-1:0]   tag_received_dw,
  output logic [4*NUM_TAGS-1:0]   tag_written_beats,
  output logic [6*NUM_TAGS-1:0]   tag_head,
  output logic [6*NUM_TAGS-1:0]   tag_next,
  output logic [NUM_TAGS-1:0]     tag_last,
  output logic [NUM_TAGS-1:0]     tag_linked,
  output logic [6*NUM_TAGS-1:0]   tag_start_dw,
  output logic [7*NUM_TAGS-1:0]   tag_length_dw,
  output logic [13*NUM_TAGS-1:0]  tag_byte_count,
  output logic [2*NUM_TAGS-1:0]   tag_first_offset,

  output logic                    ev_unknown_tag
);

  // --------------------------------------------------------------------------
  // Per-tag state
  // --------------------------------------------------------------------------
  logic        outstanding   [NUM_TAGS];
  logic        aborted       [NUM_TAGS];
  logic        final_seen    [NUM_TAGS];
  logic        error_seen    [NUM_TAGS];
  logic [2:0]  status        [NUM_TAGS];
  logic        poisoned      [NUM_TAGS];
  logic [2:0]  traffic_class [NUM_TAGS];
  logic [7:0]  stamp         [NUM_TAGS];
  logic        stamp_valid   [NUM_TAGS];
  logic [6:0]  received_dw   [NUM_TAGS];
  logic [3:0]  written_beats [NUM_TAGS];
  logic [5:0]  head_slot     [NUM_TAGS];
  logic [5:0]  next_slot     [NUM_TAGS];
  logic        last_sub      [NUM_TAGS];
  logic        linked        [NUM_TAGS];
  logic [5:0]  start_dw      [NUM_TAGS];
  logic [6:0]  length_dw     [NUM_TAGS];
  logic [12:0] byte_count    [NUM_TAGS];
  logic [1:0]  first_offset  [NUM_TAGS];

  for (genvar i = 0; i < NUM_TAGS; i++) begin : g_export
    assign tag_outstanding[i]          = outstanding[i];
    assign tag_aborted[i]              = aborted[i];
    assign tag_final[i]                = final_seen[i];
    assign tag_error[i]                = error_seen[i];
    assign tag_status[3*i +: 3]        = status[i];
    assign tag_ep[i]                   = poisoned[i];
    assign tag_tc[3*i +: 3]            = traffic_class[i];
    assign tag_stamp[8*i +: 8]         = stamp[i];
    assign tag_stamp_valid[i]          = stamp_valid[i];
    assign tag_received_dw[7*i +: 7]   = received_dw[i];
    assign tag_written_beats[4*i +: 4] = written_beats[i];
    assign tag_head[6*i +: 6]          = head_slot[i];
    assign tag_next[6*i +: 6]          = next_slot[i];
    assign tag_last[i]                 = last_sub[i];
    assign tag_linked[i]               = linked[i];
    assign tag_start_dw[6*i +: 6]      = start_dw[i];
    assign tag_length_dw[7*i +: 7]     = length_dw[i];
    assign tag_byte_count[13*i +: 13]  = byte_count[i];
    assign tag_first_offset[2*i +: 2]  = first_offset[i];
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------
  logic pipe_advance;
  logic tail_cycle;
  logic entry_valid;
  logic entry_leaves;

  logic skid_room;
  logic advance_next;
  logic ready_q;

  // The stall is registered. An entry always leaves when a skid slot is free
  // at the start of the cycle, so the stall is worked out a cycle ahead from
  // the next state, and neither rd_valid nor the core reset tree reaches
  // cpl_ready or the pipeline enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_advance <= 1'b1;
      ready_q      <= 1'b0;
    end else begin
      pipe_advance <= advance_next;
      ready_q      <= advance_next;
    end
  end

  assign cpl_ready = ready_q;

  // --------------------------------------------------------------------------
  // Stage 1: input register and state read
  // --------------------------------------------------------------------------
  logic         s1_valid;
  logic [255:0] s1_data;
  logic         s1_sop;
  logic         s1_eop;
  logic [7:0]   s1_stamp;
  logic [5:0]   s1_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (pipe_advance) begin
      s1_valid <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance && cpl_valid) begin
      s1_data  <= cpl_data;
      s1_sop   <= cpl_sop;
      s1_eop   <= cpl_eop;
      s1_stamp <= cpl_stamp;
    end
  end

  assign s1_slot = s1_data[85:80];

  // Slot decode and the wide read stay a stage ahead of the update loop.
  logic       s1_in_range;
  logic       s1_outstanding;
  logic       s1_aborted;
  logic       s1_final;
  logic [6:0] s1_received;
  logic [5:0] s1_start;
  logic [6:0] s1_length;

  assign s1_in_range = {1'b0, s1_slot} < 7'(NUM_TAGS);

  // Header checks outside the loop
  logic       s1_has_data;
  logic [9:0] s1_length_field;
  logic       s1_short;
  logic       s1_failed;
  logic [6:0] s1_payload_dw;
  logic       s1_shape_ok;

  assign s1_has_data     = s1_data[6];
  assign s1_length_field = {s1_data[17:16], s1_data[31:24]};
  assign s1_short        = (s1_length_field <= 10'd64) && (s1_length_field != 10'd0);
  assign s1_failed       = s1_data[55:53] != 3'd0;
  assign s1_payload_dw   = (s1_has_data && s1_short) ? s1_length_field[6:0] : 7'd0;
  assign s1_shape_ok     = s1_failed || (s1_has_data && s1_short);

  logic [NUM_TAGS-1:0] s1_select;

  always_comb begin
    for (int i = 0; i < NUM_TAGS; i++) begin
      s1_select[i] = s1_slot == 6'(i);
    end
  end

  always_comb begin
    s1_outstanding = 1'b0;
    s1_aborted     = 1'b0;
    s1_final       = 1'b0;
    s1_received    = 7'd0;
    s1_start       = 6'd0;
    s1_length      = 7'd0;
    for (int i = 0; i < NUM_TAGS; i++) begin
      s1_outstanding = s1_outstanding | (s1_select[i] & outstanding[i]);
      s1_aborted     = s1_aborted | (s1_select[i] & aborted[i]);
      s1_final       = s1_final | (s1_select[i] & final_seen[i]);
      s1_received    = s1_received | ({7{s1_select[i]}} & received_dw[i]);
      s1_start       = s1_start | ({6{s1_select[i]}} & start_dw[i]);
      s1_length      = s1_length | ({7{s1_select[i]}} & length_dw[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: completion state update (the one-cycle loop)
  // --------------------------------------------------------------------------
  logic         s2_valid;
  logic [255:0] s2_data;
  logic         s2_sop;
  logic         s2_eop;
  logic [7:0]   s2_stamp;
  logic [5:0]   s2_slot;
  logic         s2_in_range;
  logic         s2_outstanding;
  logic         s2_aborted;
  logic         s2_final_read;
  logic [6:0]   s2_received_read;
  logic [5:0]   s2_start;
  logic [6:0]   s2_length;
  logic         s2_bypass;
  logic         s2_restart_seen;
  logic         s2_failed;
  logic [6:0]   s2_payload_dw;
  logic         s2_shape_ok;
  logic [NUM_TAGS-1:0] s2_select;

  logic [6:0]   loop_received;
  logic         loop_final;

  logic         s2_accept;
  logic [6:0]   s2_received_new;
  logic         s2_final_new;
  logic         s2_error_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid        <= 1'b0;
      s2_restart_seen <= 1'b0;
    end else if (pipe_advance) begin
      s2_valid        <= s1_valid;
      s2_restart_seen <= link_restart;
    end else begin
      s2_restart_seen <= s2_restart_seen || link_restart;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance) begin
      s2_data          <= s1_data;
      s2_sop           <= s1_sop;
      s2_eop           <= s1_eop;
      s2_stamp         <= s1_stamp;
      s2_slot          <= s1_slot;
      s2_in_range      <= s1_in_range;
      s2_outstanding   <= s1_outstanding;
      s2_aborted       <= s1_aborted;
      s2_final_read    <= s1_final;
      s2_received_read <= s1_received;
      s2_start         <= s1_start;
      s2_length        <= s1_length;
      s2_bypass        <= s1_valid && s1_sop && s2_valid && s2_sop && s2_accept && (s1_slot == s2_slot);
      s2_failed        <= s1_failed;
      s2_payload_dw    <= s1_payload_dw;
      s2_shape_ok      <= s1_shape_ok;
      s2_select        <= s1_select;
    end
  end

  // Completion header fields
  logic [3:0] s2_session;
  logic [2:0] s2_status;
  logic       s2_ep;
  logic [2:0] s2_tc;
  logic       s2_ro;

  assign s2_session      = {s2_data[15], s2_data[11], s2_data[87:86]};
  assign s2_status       = s2_data[55:53];
  assign s2_ep           = s2_data[22];
  assign s2_tc           = s2_data[14:12];
  assign s2_ro           = s2_data[21];

  // Update loop: the bypass forwards the previous update to the same slot.
  logic [7:0] s2_sum;
  logic       s2_fits;
  logic       s2_clean;

  logic [6:0] s2_received_new_q;
  logic       s2_final_new_q;

  assign loop_received = s2_bypass ? s2_received_new_q : s2_received_read;
  assign loop_final    = s2_bypass ? s2_final_new_q : s2_final_read;

  assign s2_sum    = {1'b0, loop_received} + {1'b0, s2_payload_dw};
  assign s2_fits   = s2_shape_ok && (s2_failed || (s2_sum <= {1'b0, s2_length}));
  assign s2_clean  = s2_in_range && s2_outstanding && !s2_aborted && !s2_restart_seen && (s2_session == link_session);
  assign s2_accept = s2_valid && s2_sop && s2_clean && !loop_final && s2_fits;

  assign s2_received_new = s2_failed ? loop_received : s2_sum[6:0];
  assign s2_final_new    = s2_failed || (s2_sum[6:0] == s2_length);
  assign s2_error_new    = s2_failed;

  always_ff @(posedge clk) begin
    if (pipe_advance && s2_accept) begin
      s2_received_new_q <= s2_received_new;
      s2_final_new_q    <= s2_final_new;
    end
  end

  // Write context of the completion
  logic [5:0] s2_next_dw;
  logic [2:0] s2_lane;
  logic [2:0] s2_shift;
  logic       s2_prefix;
  logic [3:0] s2_outputs;

  assign s2_next_dw = s2_start + loop_received[5:0];
  assign s2_lane    = s2_next_dw[2:0];
  assign s2_shift   = 3'd3 - s2_lane;
  assign s2_prefix  = s2_lane >= 3'd3;
  assign s2_outputs = 4'(({4'd0, s2_lane} + s2_payload_dw + 7'd7) >> 3);

  logic       context_drop;
  logic [5:0] context_slot;
  logic [2:0] context_beat;
  logic [2:0] context_shift;
  logic       context_prefix;
  logic [3:0] context_outputs;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_drop <= 1'b1;
    end else if (pipe_advance && s2_valid && s2_sop) begin
      context_drop <= !s2_accept || s2_failed || (s2_payload_dw == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance && s2_valid && s2_sop) begin
      context_slot    <= s2_slot;
      context_beat    <= s2_next_dw[5:3];
      context_shift   <= s2_shift;
      context_prefix  <= s2_prefix;
      context_outputs <= s2_outputs;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: realign to buffer lanes
  // --------------------------------------------------------------------------
  logic         s3_valid;
  logic [255:0] s3_data;
  logic         s3_sop;
  logic         s3_eop;
  logic         s3_drop;
  logic [5:0]   s3_slot;
  logic [2:0]   s3_beat;
  logic [2:0]   s3_shift;
  logic         s3_prefix;
  logic [3:0]   s3_outputs;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else if (pipe_advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance) begin
      s3_data <= s2_data;
      s3_sop  <= s2_sop;
      s3_eop  <= s2_eop;
      if (s2_sop) begin
        s3_drop    <= !s2_accept || s2_failed || (s2_payload_dw == 7'd0);
        s3_slot    <= s2_slot;
        s3_beat    <= s2_next_dw[5:3];
        s3_shift   <= s2_shift;
        s3_prefix  <= s2_prefix;
        s3_outputs <= s2_outputs;
      end else begin
        s3_drop    <= context_drop;
        s3_slot    <= context_slot;
        s3_beat    <= context_beat;
        s3_shift   <= context_shift;
        s3_prefix  <= context_prefix;
        s3_outputs <= context_outputs;
      end
    end
  end

  logic [255:0] s3_rotated;
  logic [255:0] held_rotated;
  logic [5:0]   held_slot;
  logic [3:0]   emitted;
  logic         emit_room;
  logic [2:0]   out_beat;
  logic [2:0]   threshold;
  logic         s3_emit;
  logic         s3_tail_needed;
  logic [255:0] merged;
  logic [255:0] merge_low;
  logic [255:0] merge_high;

  peb_byte_realigner #(
    .SIDE_WIDTH (1),
    .REGISTERED (3'b000)
  ) u_write_realigner (
    .clk      (clk),
    .advance  (1'b1),
    .in_data  (s3_data),
    .in_shift (s3_shift),
    .in_side  (1'b0),
    .out_data (s3_rotated),
    // verilator lint_off PINCONNECTEMPTY
    .out_side ()
    // verilator lint_on PINCONNECTEMPTY
  );

  assign threshold = 3'd0 - s3_shift;

  // Lanes below the threshold come from the earlier beat. The tail beat
  // carries only earlier lanes, so its upper lanes are left as don't-care.
  assign merge_low  = held_rotated;
  assign merge_high = tail_cycle ? held_rotated : s3_rotated;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if ((s3_shift != 3'd0) && (3'(lane) < threshold)) begin
        merged[32*lane +: 32] = merge_low[32*lane +: 32];
      end else begin
        merged[32*lane +: 32] = merge_high[32*lane +: 32];
      end
    end
  end

  // Once every output beat of a completion is written, a further input beat
  // holds only its digest and is not written, because it would land in a
  // later beat of the slot, or wrap to its first beat.
  assign s3_emit        = s3_valid && !s3_drop && (s3_sop ? s3_prefix : emit_room);
  assign s3_tail_needed = s3_valid && !s3_drop && s3_eop && ((s3_sop ? 4'd0 : emitted) + {3'd0, s3_emit} < s3_outputs);

  logic tail_next;

  always_comb begin
    tail_next = tail_cycle;
    if (tail_cycle) begin
      tail_next = !(!entry_valid || skid_room);
    end else if (pipe_advance) begin
      tail_next = s3_tail_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_cycle <= 1'b0;
    end else begin
      tail_cycle <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance && s3_valid) begin
      held_rotated <= s3_rotated;
      held_slot    <= s3_slot;
      if (s3_sop) begin
        emitted   <= {3'd0, s3_emit};
        emit_room <= {3'd0, s3_emit} < s3_outputs;
        out_beat  <= s3_beat + {2'd0, s3_emit};
      end else begin
        emitted   <= emitted + {3'd0, s3_emit};
        emit_room <= emitted + {3'd0, s3_emit} < s3_outputs;
        out_beat  <= out_beat + {2'd0, s3_emit};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: write entry, two-entry skid, bank arbitration
  // --------------------------------------------------------------------------
  logic         entry_load;
  logic [5:0]   entry_slot;
  logic [2:0]   entry_beat;
  logic [255:0] entry_data;
  logic [2:0]   load_beat;
  logic [5:0]   load_slot;

  assign load_beat  = (s3_sop && !tail_cycle) ? s3_beat : out_beat;
  assign load_slot  = tail_cycle ? held_slot : s3_slot;
  assign entry_load = tail_cycle ? (!entry_valid || skid_room) : (pipe_advance && s3_emit);

  logic entry_next;

  assign entry_next = entry_load || (entry_valid && !entry_leaves);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_slot <= load_slot;
      entry_beat <= load_beat;
      entry_data <= merged;
    end
  end

  logic         skid_valid [2];
  logic [5:0]   skid_slot  [2];
  logic [2:0]   skid_beat  [2];
  logic [255:0] skid_data  [2];
  logic         skid_older;

  logic         read_bank  [2];
  logic         write_skid [2];
  logic         write_entry;
  logic         entry_to_skid;
  logic         entry_target;
  logic         old_slot;
  logic         young_slot;

  assign read_bank[0] = rd_valid && !rd_beat[0];
  assign read_bank[1] = rd_valid && rd_beat[0];

  // Bank arbitration, oldest write first
  assign old_slot   = skid_older;
  assign young_slot = !skid_older;

  for (genvar k = 0; k < 2; k++) begin : g_skid_write
    assign write_skid[k] = skid_valid[k] && !read_bank[skid_beat[k][0]]
                           && !((skid_older != 1'(k)) && skid_valid[1-k] && (skid_beat[1-k][0] == skid_beat[k][0]));
  end

  assign write_entry = entry_valid && !read_bank[entry_beat[0]]
                       && !(skid_valid[0] && (skid_beat[0][0] == entry_beat[0]))
                       && !(skid_valid[1] && (skid_beat[1][0] == entry_beat[0]));

  assign skid_room     = !skid_valid[0] || !skid_valid[1];
  assign entry_target  = skid_valid[0];
  assign entry_to_skid = entry_valid && !write_entry && skid_room;
  assign entry_leaves  = write_entry || entry_to_skid;

  // Slot state
  logic skid_next [2];

  for (genvar k = 0; k < 2; k++) begin : g_skid_next
    assign skid_next[k] = (skid_valid[k] && !write_skid[k]) || (entry_to_skid && (entry_target == 1'(k)));
  end

  assign advance_next = (!entry_next || !skid_next[0] || !skid_next[1]) && !tail_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      skid_older    <= 1'b0;
    end else begin
      skid_valid[0] <= skid_next[0];
      skid_valid[1] <= skid_next[1];
      if (entry_to_skid) begin
        skid_older <= (skid_valid[!entry_target] && !write_skid[!entry_target]) ? !entry_target : entry_target;
      end else if (write_skid[old_slot]) begin
        skid_older <= young_slot;
      end
    end
  end

  // An empty slot copies the write entry every cycle, whether or not the
  // entry moves, so the data enables depend on flops only.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!skid_valid[k]) begin
        skid_slot[k] <= entry_slot;
        skid_beat[k] <= entry_beat;
        skid_data[k] <= entry_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reorder buffer banks
  // --------------------------------------------------------------------------
  logic         bank_enable  [2];
  logic         bank_write   [2];
  logic [7:0]   bank_address [2];
  logic [255:0] bank_wdata   [2];
  logic [255:0] bank_rdata   [2];
  logic         bank_any;
  logic         ram_clock;

  // The write source of a bank is chosen from flops. A read of the bank
  // only clears the write, so rd_valid stays off the wide data multiplexer.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       old_here;
    logic       young_here;
    logic       entry_here;
    logic [7:0] write_address;

    assign old_here   = skid_valid[old_slot] && (skid_beat[old_slot][0] == 1'(b));
    assign young_here = skid_valid[young_slot] && (skid_beat[young_slot][0] == 1'(b));
    assign entry_here = entry_valid && (entry_beat[0] == 1'(b));

    always_comb begin
      if (old_here) begin
        write_address = {skid_slot[old_slot], skid_beat[old_slot][2:1]};
        bank_wdata[b] = skid_data[old_slot];
      end else if (young_here) begin
        write_address = {skid_slot[young_slot], skid_beat[young_slot][2:1]};
        bank_wdata[b] = skid_data[young_slot];
      end else begin
        write_address = {entry_slot, entry_beat[2:1]};
        bank_wdata[b] = entry_data;
      end
    end

    assign bank_write[b]   = !read_bank[b] && (old_here || young_here || entry_here);
    assign bank_address[b] = read_bank[b] ? {rd_slot, rd_beat[2:1]} : write_address;
    assign bank_enable[b]  = read_bank[b] || bank_write[b];
  end

  assign bank_any = bank_enable[0] || bank_enable[1];

  peb_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (bank_any),
    .test_enable (scan_en),
    .clk_gated   (ram_clock)
  );

  peb_sram_256x128 u_reorder_ram0 (
    .clk   (ram_clock),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0][127:0]),
    .rdata (bank_rdata[0][127:0])
  );

  peb_sram_256x128 u_reorder_ram1 (
    .clk   (ram_clock),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0][255:128]),
    .rdata (bank_rdata[0][255:128])
  );

  peb_sram_256x128 u_reorder_ram2 (
    .clk   (ram_clock),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1][127:0]),
    .rdata (bank_rdata[1][127:0])
  );

  peb_sram_256x128 u_reorder_ram3 (
    .clk   (ram_clock),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1][255:128]),
    .rdata (bank_rdata[1][255:128])
  );

  // --------------------------------------------------------------------------
  // Read return, with forwarding from the write skid
  // --------------------------------------------------------------------------
  logic         forward_hit;
  logic [255:0] forward_data;
  logic         read_pending;
  logic         read_bank_pending;
  logic         forward_hit_1;
  logic [255:0] forward_data_1;
  logic [2:0]   return_select;
  logic [2:0]   return_select_free;
  logic [2:0]   return_select_low;
  logic [2:0]   return_select_free_low;
  logic [2:0]   return_choice;
  logic [255:0] forward_data_2;
  logic [255:0] read_data_q [2];

  always_comb begin
    forward_hit  = 1'b0;
    forward_data = entry_data;
    if (entry_valid && (entry_slot == rd_slot) && (entry_beat == rd_beat)) begin
      forward_hit  = 1'b1;
      forward_data = entry_data;
    end
    if (skid_valid[1] && (skid_slot[1] == rd_slot) && (skid_beat[1] == rd_beat)) begin
      forward_hit  = 1'b1;
      forward_data = skid_data[1];
    end
    if (skid_valid[0] && (skid_slot[0] == rd_slot) && (skid_beat[0] == rd_beat)) begin
      forward_hit  = 1'b1;
      forward_data = skid_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_bank_pending <= rd_beat[0];
      forward_hit_1     <= forward_hit;
      forward_data_1    <= forward_data;
    end
  end

  assign return_choice = {forward_hit_1, !forward_hit_1 && read_bank_pending, !forward_hit_1 && !read_bank_pending};

  // Macro outputs are registered before any logic.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data_q[0]    <= bank_rdata[0];
      read_data_q[1]    <= bank_rdata[1];
      return_select     <= return_choice;
      return_select_low <= ~return_choice;
      forward_data_2    <= forward_data_1;
    end
  end

  // Return select copies
  // The one-hot select is kept in four copies, one per quarter of the beat,
  // so that no select net drives more than 64 AND-OR inputs. Synthesis
  // merges equal registers, so the copies differ in form: two load without
  // an enable and two hold the inverse. Loading freely gives the same value,
  // because the select inputs change only in the cycle before read_pending.
  always_ff @(posedge clk) begin
    return_select_free     <= return_choice;
    return_select_free_low <= ~return_choice;
  end

  // One AND-OR level to the builder
  logic [2:0] quarter_select [4];

  assign quarter_select[0] = return_select;
  assign quarter_select[1] = return_select_free;
  assign quarter_select[2] = ~return_select_low;
  assign quarter_select[3] = ~return_select_free_low;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      rd_data[64*quarter +: 64] = ({64{quarter_select[quarter][0]}} & read_data_q[0][64*quarter +: 64])
                                  | ({64{quarter_select[quarter][1]}} & read_data_q[1][64*quarter +: 64])
                                  | ({64{quarter_select[quarter][2]}} & forward_data_2[64*quarter +: 64]);
    end
  end

  // --------------------------------------------------------------------------
  // State writes
  // --------------------------------------------------------------------------
  logic s2_update;

  assign s2_update = pipe_advance && s2_accept;

  // Posted stamp ageing
  // A stamp is dropped once the count of posted TLPs sent has reached it.
  // A valid stamp then leads the count by at most the posted TLPs between
  // the receiver and pcie_tx, so the builder's 8-bit compare never wraps,
  // however many posted TLPs pass a waiting completion.
  logic [NUM_TAGS-1:0] stamp_met;

  always_comb begin
    for (int i = 0; i < NUM_TAGS; i++) begin
      logic [7:0] stamp_distance;

      stamp_distance = tx_posted_sent - stamp[i];
      stamp_met[i]   = !stamp_distance[7];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        outstanding[i]   <= 1'b0;
        aborted[i]       <= 1'b0;
        final_seen[i]    <= 1'b0;
        error_seen[i]    <= 1'b0;
        stamp_valid[i]   <= 1'b0;
        poisoned[i]      <= 1'b0;
        received_dw[i]   <= 7'd0;
        written_beats[i] <= 4'd0;
        last_sub[i]      <= 1'b0;
        linked[i]        <= 1'b0;
      end
    end else begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        if (link_restart && outstanding[i]) begin
          aborted[i] <= 1'b1;
        end
        if (stamp_valid[i] && stamp_met[i]) begin
          stamp_valid[i] <= 1'b0;
        end
        if ((free_valid && (free_slot == 6'(i))) || (free_head_valid && (free_head_slot == 6'(i)))) begin
          outstanding[i] <= 1'b0;
          aborted[i]     <= 1'b0;
        end
        if (init_valid && (init_slot == 6'(i))) begin
          outstanding[i]   <= 1'b1;
          aborted[i]       <= link_restart;
          final_seen[i]    <= 1'b0;
          error_seen[i]    <= 1'b0;
          stamp_valid[i]   <= 1'b0;
          poisoned[i]      <= 1'b0;
          received_dw[i]   <= 7'd0;
          written_beats[i] <= 4'd0;
          last_sub[i]      <= init_last;
          linked[i]        <= 1'b0;
        end
        if (link_valid && (link_slot == 6'(i))) begin
          if (link_last) begin
            last_sub[i] <= 1'b1;
          end else begin
            linked[i] <= 1'b1;
          end
        end
        if (s2_update && s2_select[i]) begin
          received_dw[i] <= s2_received_new;
          final_seen[i]  <= s2_final_new;
          error_seen[i]  <= s2_error_new;
          if (s2_ep) begin
            poisoned[i] <= 1'b1;
          end
          if (!s2_ro) begin
            stamp_valid[i] <= 1'b1;
          end
        end
        if (entry_load && (load_slot == 6'(i))) begin
          written_beats[i] <= {1'b0, load_beat} + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_TAGS; i++) begin
      if (init_valid && (init_slot == 6'(i))) begin
        head_slot[i]     <= init_head;
        start_dw[i]      <= init_start_dw;
        length_dw[i]     <= init_length_dw;
        byte_count[i]    <= init_byte_count;
        first_offset[i]  <= init_first_offset;
        traffic_class[i] <= init_tc;
        status[i]        <= 3'd0;
      end
      if (link_valid && !link_last && (link_slot == 6'(i))) begin
        next_slot[i] <= link_next;
      end
      if (s2_update && s2_select[i]) begin
        traffic_class[i] <= s2_tc;
        if (s2_failed) begin
          status[i] <= s2_status;
        end
        if (!s2_ro) begin
          stamp[i] <= s2_stamp;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_unknown_tag <= 1'b0;
    end else begin
      ev_unknown_tag <= pipe_advance && s2_valid && s2_sop && !s2_accept;
    end
  end

endmodule
