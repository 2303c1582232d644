// ============================================================================
// peb_read_splitter.sv : memory read splitting and fabric tag allocation
// ============================================================================
module peb_read_splitter #(
  parameter int NUM_TAGS = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         np_valid,
  output logic         np_ready,
  // Only memory reads arrive here, so Type and the upper Fmt bits go unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] np_header,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]   np_stamp,
  input  logic         posted_passed,

  output logic         sr_valid,
  input  logic         sr_ready,
  output logic [127:0] sr_header,
  output logic         sr_four_dw,
  output logic [7:0]   sr_stamp,

  input  logic [15:0]  cfg_bridge_id,
  input  logic [3:0]   link_session,
  input  logic         link_restart,

  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  input  logic         free_head_valid,
  input  logic [5:0]   free_head_slot,

  input  logic         tt_read_enable,
  input  logic [5:0]   tt_read_slot,
  output logic [27:0]  tt_read_data,

  output logic         init_valid,
  output logic [5:0]   init_slot,
  output logic [5:0]   init_head,
  output logic         init_first,
  output logic         init_last,
  output logic [5:0]   init_start_dw,
  output logic [6:0]   init_length_dw,
  output logic [12:0]  init_byte_count,
  output logic [1:0]   init_first_offset,
  output logic [2:0]   init_tc,

  output logic         link_valid,
  output logic [5:0]   link_slot,
  output logic [5:0]   link_next,
  output logic         link_last,

  output logic         ev_read,
  output logic [6:0]   tags_in_use
);

  // --------------------------------------------------------------------------
  // Original read held while it is split
  // --------------------------------------------------------------------------
  logic         busy;
  logic [3:0]   original_first_be;
  logic [3:0]   original_last_be;
  logic [2:0]   original_tc;
  logic [1:0]   original_flags;
  logic [4:0]   original_attributes;
  logic [1:0]   original_hint;
  logic [27:0]  original_table_entry;
  logic [7:0]   original_stamp;
  logic [51:0]  page_dw;
  logic [9:0]   current_dw;
  logic [10:0]  remaining_dw;
  logic [12:0]  remaining_bytes;
  logic [1:0]   lead_bytes;
  logic [6:0]   room_dw;
  logic [12:0]  room_bytes;
  logic         first_pending;
  logic [5:0]   head_slot;
  logic [5:0]   previous_slot;

  logic         accept;
  logic         np_four_dw;
  logic [10:0]  np_length;
  logic [3:0]   np_first_be;
  logic [3:0]   np_last_be;
  logic [61:0]  np_address_dw;
  logic [1:0]   np_lead;
  logic [1:0]   np_first_msb;
  logic [1:0]   np_last_msb;
  logic [12:0]  np_byte_count;

  assign np_ready = !busy && !reset;
  assign accept   = np_valid && np_ready;

  // Header decode
  assign np_four_dw  = np_header[5];
  assign np_length   = ({np_header[17:16], np_header[31:24]} == 10'd0) ? 11'd1024 : {1'b0, np_header[17:16], np_header[31:24]};
  assign np_first_be = np_header[59:56];
  assign np_last_be  = np_header[63:60];

  always_comb begin
    if (np_four_dw) begin
      np_address_dw = {np_header[71:64], np_header[79:72], np_header[87:80], np_header[95:88],
                       np_header[103:96], np_header[111:104], np_header[119:112], np_header[127:122]};
    end else begin
      np_address_dw = {32'd0, np_header[71:64], np_header[79:72], np_header[87:80], np_header[95:90]};
    end
  end

  always_comb begin
    np_lead = 2'd0;
    if (!np_first_be[0]) begin
      np_lead = 2'd1;
      if (!np_first_be[1]) begin
        np_lead = 2'd2;
        if (!np_first_be[2]) begin
          np_lead = 2'd3;
        end
      end
    end
    if (np_first_be == 4'd0) begin
      np_lead = 2'd0;
    end
  end

  always_comb begin
    np_first_msb = 2'd0;
    if (np_first_be[1]) begin
      np_first_msb = 2'd1;
    end
    if (np_first_be[2]) begin
      np_first_msb = 2'd2;
    end
    if (np_first_be[3]) begin
      np_first_msb = 2'd3;
    end
    np_last_msb = 2'd3;
    if (np_last_be != 4'd0) begin
      np_last_msb = 2'd0;
      if (np_last_be[1]) begin
        np_last_msb = 2'd1;
      end
      if (np_last_be[2]) begin
        np_last_msb = 2'd2;
      end
      if (np_last_be[3]) begin
        np_last_msb = 2'd3;
      end
    end
  end

  // Byte count of the whole read
  always_comb begin
    if (np_length == 11'd1) begin
      if (np_first_be == 4'd0) begin
        np_byte_count = 13'd1;
      end else begin
        np_byte_count = {11'd0, np_first_msb} - {11'd0, np_lead} + 13'd1;
      end
    end else begin
      np_byte_count = {np_length, 2'b00} - {11'd0, np_lead} - {11'd0, ~np_last_msb};
    end
  end

  // --------------------------------------------------------------------------
  // Free list of slots
  // --------------------------------------------------------------------------
  logic [5:0] free_list [NUM_TAGS];
  logic [5:0] free_head;
  logic [5:0] free_tail;
  logic [6:0] free_count;
  logic       allocate;
  logic [5:0] allocated_slot;

  assign allocated_slot = free_list[free_head];

  logic [5:0] free_tail_next;
  logic [5:0] free_tail_second;

  assign free_tail_next   = (free_tail == 6'(NUM_TAGS - 1)) ? 6'd0 : free_tail + 6'd1;
  assign free_tail_second = (free_tail_next == 6'(NUM_TAGS - 1)) ? 6'd0 : free_tail_next + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < NUM_TAGS; i++) begin
        free_list[i] <= 6'(i);
      end
      free_head  <= 6'd0;
      free_tail  <= 6'd0;
      free_count <= 7'(NUM_TAGS);
    end else begin
      if (free_valid) begin
        free_list[free_tail] <= free_slot;
      end
      if (free_head_valid) begin
        free_list[free_valid ? free_tail_next : free_tail] <= free_head_slot;
      end
      if (free_valid && free_head_valid) begin
        free_tail <= free_tail_second;
      end else if (free_valid || free_head_valid) begin
        free_tail <= free_tail_next;
      end
      if (allocate) begin
        free_head <= (free_head == 6'(NUM_TAGS - 1)) ? 6'd0 : free_head + 6'd1;
      end
      free_count <= free_count + {6'd0, free_valid} + {6'd0, free_head_valid} - {6'd0, allocate};
    end
  end

  assign tags_in_use = 7'(NUM_TAGS) - free_count;

  // --------------------------------------------------------------------------
  // Next sub-request
  // --------------------------------------------------------------------------
  logic [6:0]   sub_length;
  logic         sub_last;
  logic [3:0]   sub_first_be;
  logic [3:0]   sub_last_be;
  logic [61:0]  sub_address_dw;
  logic         sub_four_dw;
  logic [9:0]   sub_tag;
  logic [127:0] sub_header;
  logic [6:0]   np_room_dw;
  logic         output_free;

  assign sub_last    = remaining_dw <= {4'd0, room_dw};
  assign sub_length  = sub_last ? remaining_dw[6:0] : room_dw;
  assign output_free = !sr_valid || sr_ready;

  // The tag table has one port and the builder's reads take it first.
  assign allocate = busy && output_free && (free_count != 7'd0) && !link_restart && !(first_pending && tt_read_enable);

  always_comb begin
    sub_first_be = first_pending ? original_first_be : 4'hF;
    sub_last_be  = sub_last ? original_last_be : 4'hF;
    if (sub_length == 7'd1) begin
      sub_first_be = first_pending ? original_first_be : original_last_be;
      sub_last_be  = 4'h0;
    end
  end

  assign sub_address_dw = {page_dw, current_dw};
  assign sub_four_dw    = sub_address_dw[61:30] != 32'd0;
  assign sub_tag        = {link_session, allocated_slot};

  // TD and LN stay clear, because no digest follows a sub-request and the
  // bridge is not an LN requester.
  always_comb begin
    sub_header          = 128'd0;
    sub_header[7:0]     = {2'b00, sub_four_dw, 5'b00000};
    sub_header[15:8]    = {sub_tag[9], original_tc, sub_tag[8], original_flags[1], 1'b0, original_flags[0]};
    sub_header[23:16]   = {1'b0, original_attributes, 2'b00};
    sub_header[31:24]   = {1'b0, sub_length};
    sub_header[39:32]   = cfg_bridge_id[15:8];
    sub_header[47:40]   = cfg_bridge_id[7:0];
    sub_header[55:48]   = sub_tag[7:0];
    sub_header[63:56]   = {sub_last_be, sub_first_be};
    if (sub_four_dw) begin
      sub_header[71:64]   = sub_address_dw[61:54];
      sub_header[79:72]   = sub_address_dw[53:46];
      sub_header[87:80]   = sub_address_dw[45:38];
      sub_header[95:88]   = sub_address_dw[37:30];
      sub_header[103:96]  = sub_address_dw[29:22];
      sub_header[111:104] = sub_address_dw[21:14];
      sub_header[119:112] = sub_address_dw[13:6];
      sub_header[127:120] = {sub_address_dw[5:0], original_hint};
    end else begin
      sub_header[71:64] = sub_address_dw[29:22];
      sub_header[79:72] = sub_address_dw[21:14];
      sub_header[87:80] = sub_address_dw[13:6];
      sub_header[95:88] = {sub_address_dw[5:0], original_hint};
    end
  end

  // --------------------------------------------------------------------------
  // Split state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= 1'b0;
      first_pending <= 1'b0;
    end else if (accept) begin
      busy          <= 1'b1;
      first_pending <= 1'b1;
    end else if (link_restart && busy && !first_pending) begin
      busy <= 1'b0;
    end else if (allocate) begin
      busy          <= !sub_last;
      first_pending <= 1'b0;
    end
  end

  assign np_room_dw = 7'd64 - {1'b0, np_address_dw[5:0]};

  // Wrap at 4 KB: a read never crosses a 4 KB boundary, so the page stays fixed.
  // The steps use the room to the next boundary, precomputed, because only the
  // last sub-request is shorter and nothing is updated after it.
  always_ff @(posedge clk) begin
    if (accept) begin
      original_first_be    <= np_first_be;
      original_last_be     <= np_last_be;
      original_tc          <= np_header[14:12];
      original_flags       <= {np_header[10], np_header[8]};
      original_attributes  <= np_header[22:18];
      original_hint        <= np_four_dw ? np_header[121:120] : np_header[89:88];
      original_table_entry <= {np_header[39:32], np_header[47:40], np_header[15], np_header[11], np_header[55:48], np_header[21:20]};
      original_stamp  <= np_stamp;
      page_dw         <= np_address_dw[61:10];
      current_dw      <= np_address_dw[9:0];
      remaining_dw    <= np_length;
      remaining_bytes <= np_byte_count;
      lead_bytes      <= np_lead;
      room_dw         <= np_room_dw;
      room_bytes      <= {4'd0, np_room_dw, 2'b00} - {11'd0, np_lead};
    end else if (allocate) begin
      current_dw      <= current_dw + {3'd0, room_dw};
      remaining_dw    <= remaining_dw - {4'd0, room_dw};
      remaining_bytes <= remaining_bytes - room_bytes;
      room_dw         <= 7'd64;
      room_bytes      <= 13'd256;
      previous_slot   <= allocated_slot;
      if (first_pending) begin
        head_slot <= allocated_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Posted stamp of the sub-requests
  // --------------------------------------------------------------------------
  // A read can wait for tags, in the queue or here, while hundreds of posted
  // TLPs pass it, and an 8-bit stamp that old looks to the frame builder like
  // one still ahead of its count. Once a read is 64 posted TLPs old its
  // sub-requests carry the count less 64 instead, which still follows every
  // posted TLP that arrived before the read.
  logic [7:0] posted_count;
  logic [7:0] np_age;
  logic [6:0] read_age;
  logic       read_old;
  logic [7:0] sub_stamp;

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_count <= 8'd0;
    end else if (posted_passed) begin
      posted_count <= posted_count + 8'd1;
    end
  end

  // The classifier counts a posted TLP in its output register, one ahead of
  // this count, so an age of 255 is a young read.
  assign np_age = posted_count - np_stamp;

  always_ff @(posedge clk) begin
    if (accept) begin
      if (np_age == 8'hFF) begin
        read_age <= 7'd0;
      end else if (np_age >= 8'd64) begin
        read_age <= 7'd64;
      end else begin
        read_age <= np_age[6:0];
      end
    end else if (posted_passed && !read_old) begin
      read_age <= read_age + 7'd1;
    end
  end

  assign read_old  = read_age[6];
  assign sub_stamp = read_old ? posted_count - 8'd64 : original_stamp;

  // --------------------------------------------------------------------------
  // Sub-request output
  // --------------------------------------------------------------------------
  // A restart aborts the read of a sub-request held here and frees its
  // slot, so the sub-request is dropped rather than sent in the new session.
  always_ff @(posedge clk) begin
    if (reset || link_restart) begin
      sr_valid <= 1'b0;
    end else if (allocate) begin
      sr_valid <= 1'b1;
    end else if (sr_ready) begin
      sr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      sr_header  <= sub_header;
      sr_four_dw <= sub_four_dw;
      sr_stamp   <= sub_stamp;
    end
  end

  // --------------------------------------------------------------------------
  // Per-tag state initialisation and links
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid <= 1'b0;
      link_valid <= 1'b0;
      ev_read    <= 1'b0;
    end else begin
      init_valid <= allocate;
      link_valid <= (allocate && !first_pending) || (link_restart && busy && !first_pending);
      ev_read    <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      init_slot         <= allocated_slot;
      init_head         <= first_pending ? allocated_slot : head_slot;
      init_first        <= first_pending;
      init_last         <= sub_last;
      init_start_dw     <= current_dw[5:0];
      init_length_dw    <= sub_length;
      init_byte_count   <= remaining_bytes;
      init_first_offset <= first_pending ? lead_bytes : 2'd0;
      init_tc           <= original_tc;
    end
    if (link_restart) begin
      link_slot <= previous_slot;
      link_next <= previous_slot;
      link_last <= 1'b1;
    end else if (allocate) begin
      link_slot <= previous_slot;
      link_next <= allocated_slot;
      link_last <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tag table
  // --------------------------------------------------------------------------
  logic        table_write;
  logic        table_enable;
  logic [5:0]  table_address;
  logic [27:0] table_write_data;
  logic [27:0] table_read_data;
  logic        table_clock;
  logic        table_read_pending;

  assign table_write      = allocate && first_pending;
  assign table_enable     = tt_read_enable || table_write;
  assign table_address    = tt_read_enable ? tt_read_slot : allocated_slot;
  assign table_write_data = original_table_entry;

  peb_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .clk_gated   (table_clock)
  );

  peb_sram_64x28 u_tag_table (
    .clk   (table_clock),
    .ce    (table_enable),
    .we    (table_write),
    .addr  (table_address),
    .wdata (table_write_data),
    .rdata (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read_pending <= 1'b0;
    end else begin
      table_read_pending <= tt_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_pending) begin
      tt_read_data <= table_read_data;
    end
  end

endmodule
