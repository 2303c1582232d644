// ============================================================================
// peb_frame_store.sv : dual-clock receive store releasing whole good frames
// ============================================================================
module peb_frame_store #(
  parameter int DEPTH      = 32,
  parameter int MAX_BEATS  = 18
) (
  input  logic         wr_clk,
  input  logic         wr_reset,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic         wr_sop,
  input  logic         wr_eop,
  input  logic [4:0]   wr_empty,
  input  logic         wr_error,
  output logic         wr_in_reset,

  input  logic         rd_clk,
  input  logic         rd_reset,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic         rd_sop,
  output logic         rd_eop,
  output logic [2:0]   rd_empty,
  output logic         rd_bad_frame
);

  localparam int AddrWidth  = $clog2(DEPTH);
  localparam int CountWidth = AddrWidth + 1;
  localparam int BeatWidth  = $clog2(MAX_BEATS + 1);

  logic [260:0] storage [DEPTH];
  logic [AddrWidth:0] rd_bin;
  logic [AddrWidth:0] rd_gray;
  logic               clear_done;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic                  rd_reset_seen;
  logic                  clear_request;
  logic                  clear_done_seen;
  logic                  wr_clear;
  logic                  wr_blocked;
  logic [AddrWidth:0]    wr_bin;
  logic [AddrWidth:0]    start_bin;
  logic [AddrWidth:0]    rd_gray_at_wr;
  logic [AddrWidth:0]    rd_bin_at_wr;
  logic [AddrWidth:0]    wr_fill;
  logic                  wr_full;
  logic                  wr_accept;
  logic                  in_frame;
  logic [BeatWidth-1:0]  frame_beats;
  logic                  beat_bad;
  logic                  frame_good_end;
  logic                  frame_bad_end;
  logic                  frame_abandoned;
  logic                  beat_store;
  logic                  slot_write;
  logic [AddrWidth:0]    store_bin;
  logic [CountWidth-1:0] frames_bin;
  logic [CountWidth-1:0] frames_gray;
  logic [2:0]            bad_bin;
  logic [2:0]            bad_gray;

  peb_sync u_rd_reset_sync (
    .clk (wr_clk),
    .d   (rd_reset),
    .q   (rd_reset_seen)
  );

  // Clear request to the read side
  // The published counts are cleared only once the read side is held. The
  // read side first finishes the frame it has started, so the request is
  // held until its answer arrives, however short the eth reset was.
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      clear_request <= 1'b1;
    end else if (clear_done_seen) begin
      clear_request <= 1'b0;
    end
  end

  peb_sync u_clear_done_sync (
    .clk (wr_clk),
    .d   (clear_done),
    .q   (clear_done_seen)
  );

  assign wr_clear    = rd_reset_seen | clear_done_seen;
  assign wr_blocked  = wr_reset | clear_request | wr_clear;
  assign wr_in_reset = wr_blocked;

  peb_sync #(
    .WIDTH (AddrWidth + 1)
  ) u_rd_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  always_comb begin
    rd_bin_at_wr[AddrWidth] = rd_gray_at_wr[AddrWidth];
    for (int i = AddrWidth - 1; i >= 0; i--) begin
      rd_bin_at_wr[i] = rd_bin_at_wr[i+1] ^ rd_gray_at_wr[i];
    end
  end

  assign wr_fill   = wr_bin - rd_bin_at_wr;
  assign wr_full   = wr_fill[AddrWidth];
  assign wr_ready  = ~wr_blocked & ~wr_full;
  assign wr_accept = wr_valid & wr_ready;

  // Frame checks
  assign beat_bad = (wr_eop & wr_error)
                  | (wr_eop & (wr_empty[1:0] != 2'd0))
                  | (~wr_sop & (frame_beats == BeatWidth'(MAX_BEATS)));

  assign frame_good_end  = wr_accept & (wr_sop | in_frame) & wr_eop & ~beat_bad;
  assign frame_bad_end   = wr_accept & (wr_sop | in_frame) & beat_bad;
  assign frame_abandoned = wr_accept & wr_sop & in_frame;
  assign beat_store      = wr_accept & (wr_sop | in_frame) & ~beat_bad;

  // A start of frame always writes at the committed position, which also
  // rewinds a frame that never reached its end.
  assign store_bin = wr_sop ? start_bin : wr_bin;

  always_ff @(posedge wr_clk) begin
    if (wr_blocked) begin
      wr_bin      <= '0;
      start_bin   <= '0;
      in_frame    <= 1'b0;
      frame_beats <= '0;
    end else if (wr_accept) begin
      if (frame_good_end) begin
        wr_bin      <= store_bin + 1'b1;
        start_bin   <= store_bin + 1'b1;
        in_frame    <= 1'b0;
        frame_beats <= '0;
      end else if (frame_bad_end) begin
        wr_bin      <= start_bin;
        in_frame    <= 1'b0;
        frame_beats <= '0;
      end else if (beat_store) begin
        wr_bin      <= store_bin + 1'b1;
        in_frame    <= 1'b1;
        frame_beats <= wr_sop ? BeatWidth'(1) : frame_beats + 1'b1;
      end
    end
  end

  // Committed and bad frame counts, Gray coded for the read side
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      frames_bin  <= '0;
      frames_gray <= '0;
    end else if (frame_good_end) begin
      frames_bin  <= frames_bin + 1'b1;
      frames_gray <= (frames_bin + 1'b1) ^ ((frames_bin + 1'b1) >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      bad_bin  <= '0;
      bad_gray <= '0;
    end else if (frame_bad_end | frame_abandoned) begin
      bad_bin  <= bad_bin + 1'b1;
      bad_gray <= (bad_bin + 1'b1) ^ ((bad_bin + 1'b1) >> 1);
    end
  end

  // Storage write
  // The enable leaves out wr_reset to keep the reset tree off the storage.
  // In the first reset cycle the pointers are still valid, so the write
  // lands in the open frame. From the next cycle clear_request or wr_clear
  // holds the storage while the read side finishes its frame.
  assign slot_write = wr_valid & ~wr_full & ~clear_request & ~wr_clear
                    & (wr_sop | in_frame) & ~beat_bad;

  always_ff @(posedge wr_clk) begin
    if (slot_write) begin
      storage[store_bin[AddrWidth-1:0]] <= {wr_data, wr_sop, wr_eop, wr_empty[4:2]};
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  localparam int BeatBits     = 261;
  localparam int SelectCopies = 4;
  localparam int SliceBits    = (BeatBits + SelectCopies - 1) / SelectCopies;

  logic                  clear_request_seen;
  logic                  rd_reset_echo;
  logic                  rd_clear;
  logic                  rd_blocked;
  logic                  rd_in_frame;
  logic [CountWidth-1:0] frames_gray_at_rd;
  logic [CountWidth-1:0] frames_read;
  logic [CountWidth-1:0] frames_read_gray;
  logic [2:0]            bad_gray_at_rd;
  logic [2:0]            bad_seen_bin;
  logic [2:0]            bad_seen_gray;
  logic [DEPTH-1:0]      rd_select [SelectCopies];
  logic [BeatBits-1:0]   fetch_beat;
  logic                  fetch_valid;
  logic                  fetch_eop;
  logic                  output_free;
  logic                  fetch;

  peb_sync u_clear_request_sync (
    .clk (rd_clk),
    .d   (clear_request),
    .q   (clear_request_seen)
  );

  peb_sync u_rd_reset_echo (
    .clk (rd_clk),
    .d   (rd_reset_seen),
    .q   (rd_reset_echo)
  );

  // Local read reset
  // The core reset is registered once here, so its deep tree ends at one
  // flop instead of the read select and output enables. The read side
  // enters and leaves reset a cycle after the core, while the frame
  // receiver, held by the same reset, takes no beat.
  logic rd_reset_local;

  always_ff @(posedge rd_clk) begin
    rd_reset_local <= rd_reset;
  end

  // Clear answer to the write side
  // A frame already started on the core side is read to its eop before the
  // clear, because the frame receiver cannot recover from a frame cut short.
  // Its beats stay in storage, since the write side is held until the answer.
  // The answer also waits for the output register, which may hold the eop.
  // Once the request falls, the answer and so the read clear are held until
  // both counts read 0. The counts cross in synchronizers of their own and
  // can arrive later than the request, and the write side keeps them at 0
  // until it sees the answer fall.
  logic counts_cleared;

  assign counts_cleared = (frames_gray_at_rd == '0) & (bad_gray_at_rd == '0);

  always_ff @(posedge rd_clk) begin
    if (rd_reset_local) begin
      clear_done <= clear_request_seen;
    end else if (clear_request_seen) begin
      clear_done <= clear_done | (~rd_in_frame & ~rd_valid);
    end else begin
      clear_done <= clear_done & ~counts_cleared;
    end
  end

  assign rd_clear   = clear_done | rd_reset_echo;
  assign rd_blocked = rd_reset_local | rd_clear;

  peb_sync #(
    .WIDTH (CountWidth)
  ) u_frames_sync (
    .clk (rd_clk),
    .d   (frames_gray),
    .q   (frames_gray_at_rd)
  );

  peb_sync #(
    .WIDTH (3)
  ) u_bad_sync (
    .clk (rd_clk),
    .d   (bad_gray),
    .q   (bad_gray_at_rd)
  );

  // The committed frame count moves by one per frame, so its Gray code
  // crosses safely. Every beat of a counted frame was written before it.
  assign frames_read_gray = frames_read ^ (frames_read >> 1);
  assign fetch_valid      = ~rd_blocked
                          & (frames_gray_at_rd != frames_read_gray)
                          & (rd_in_frame | ~clear_request_seen);
  assign output_free      = ~rd_valid | rd_ready;
  assign fetch            = fetch_valid & output_free;

  // Storage read mux
  // The read select is one-hot and kept in four copies, one per quarter of
  // the beat, so that no select net drives more than 66 AND-OR inputs.
  always_comb begin
    fetch_beat = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int c = 0; c < SelectCopies; c++) begin
        fetch_beat = fetch_beat | (storage[e] & (BeatBits'({SliceBits{1'b1}}) << (c * SliceBits)) & {BeatBits{rd_select[c][e]}});
      end
    end
  end

  assign fetch_eop = fetch_beat[3];

  // Read pointers
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      frames_read <= '0;
    end else if (fetch) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
      if (fetch_eop) begin
        frames_read <= frames_read + 1'b1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    for (int c = 0; c < SelectCopies; c++) begin
      if (rd_clear) begin
        rd_select[c] <= DEPTH'(1);
      end else if (fetch) begin
        rd_select[c] <= {rd_select[c][DEPTH-2:0], rd_select[c][DEPTH-1]};
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_blocked) begin
      rd_in_frame <= 1'b0;
    end else if (fetch) begin
      rd_in_frame <= ~fetch_eop;
    end
  end

  // Output register
  // The data register loads whenever it is free, with or without a beat, to
  // keep the reset and the frame count off its 261 load enables.
  always_ff @(posedge rd_clk) begin
    if (rd_blocked) begin
      rd_valid <= 1'b0;
    end else if (output_free) begin
      rd_valid <= fetch_valid;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (output_free) begin
      {rd_data, rd_sop, rd_eop, rd_empty} <= fetch_beat;
    end
  end

  // One pulse per bad frame
  assign bad_seen_gray = bad_seen_bin ^ (bad_seen_bin >> 1);

  always_ff @(posedge rd_clk) begin
    if (rd_blocked) begin
      bad_seen_bin <= '0;
      rd_bad_frame <= 1'b0;
    end else begin
      rd_bad_frame <= bad_seen_gray != bad_gray_at_rd;
      if (bad_seen_gray != bad_gray_at_rd) begin
        bad_seen_bin <= bad_seen_bin + 1'b1;
      end
    end
  end

endmodule
