// ============================================================================
// peb_frame_store_check.sv : formal harness of the frame store clear
// ============================================================================
module peb_frame_store_check #(
  parameter int DEPTH     = 4,
  parameter int MAX_BEATS = 2,
  parameter int MIN_RESET = 16
) (
  input logic       clock,
  input logic       eth_reset_request,
  input logic       wr_valid,
  input logic       wr_sop,
  input logic       wr_eop,
  input logic [4:0] wr_empty,
  input logic       wr_error,
  input logic       rd_ready
);

  localparam int AddrWidth  = $clog2(DEPTH);
  localparam int CountWidth = AddrWidth + 1;
  localparam int PowerOn    = 12;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Both sides run on one clock. The crossings keep their own timing in the
  // synchronizer model, which delays each one independently.
  logic       wr_clk;
  logic       rd_clk;
  logic [4:0] power_on_cycles = '0;
  logic [4:0] reset_cycles;
  logic       power_on;
  logic       wr_reset;
  logic       rd_reset;

  assign wr_clk = clock;
  assign rd_clk = clock;

  always_ff @(posedge clock) begin
    if (power_on) begin
      power_on_cycles <= power_on_cycles + 1'b1;
    end
  end

  assign power_on = power_on_cycles < 5'(PowerOn);

  // After power-on the eth reset alone is asserted whenever the solver
  // chooses, for at least the minimum length of eth_rst_n.
  always_ff @(posedge wr_clk) begin
    wr_reset <= power_on | eth_reset_request | (wr_reset & (reset_cycles < 5'(MIN_RESET - 1)));
    if (~wr_reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != '1) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_reset <= power_on;
  end

  // ==========================================================================
  // Frame store
  // ==========================================================================
  logic wr_ready;
  logic wr_in_reset;
  logic rd_valid;
  logic rd_bad_frame;

  peb_frame_store #(
    .DEPTH     (DEPTH),
    .MAX_BEATS (MAX_BEATS)
  ) u_store (
    .wr_clk       (wr_clk),
    .wr_reset     (wr_reset),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      ('0),
    .wr_sop       (wr_sop),
    .wr_eop       (wr_eop),
    .wr_empty     (wr_empty),
    .wr_error     (wr_error),
    .wr_in_reset  (wr_in_reset),
    .rd_clk       (rd_clk),
    .rd_reset     (rd_reset),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (),
    .rd_sop       (),
    .rd_eop       (),
    .rd_empty     (),
    .rd_bad_frame (rd_bad_frame)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [CountWidth-1:0] frames_ahead;
  logic [AddrWidth:0]    beats_ahead;
  logic                  bad_since_clear = 1'b0;

  // Bad frames since the write side last cleared its counts
  always_ff @(posedge wr_clk) begin
    if (u_store.wr_clear) begin
      bad_since_clear <= 1'b0;
    end else if (u_store.frame_bad_end | u_store.frame_abandoned) begin
      bad_since_clear <= 1'b1;
    end
  end

  assign frames_ahead = u_store.frames_bin - u_store.frames_read;
  assign beats_ahead  = u_store.start_bin - u_store.rd_bin;

  always_comb begin
    if (~power_on) begin
      // Fetch only from a committed frame not yet read
      if (u_store.fetch) begin
        assert (frames_ahead != '0 && frames_ahead <= CountWidth'(DEPTH));
      end

      // Frames read never pass frames committed
      if (~u_store.rd_blocked) begin
        assert (frames_ahead <= CountWidth'(DEPTH));
      end

      // Read pointer never passes the committed write pointer
      if (~u_store.rd_blocked & ~u_store.wr_blocked) begin
        assert (beats_ahead <= (AddrWidth + 1)'(DEPTH));
      end

      // No bad-frame pulse without a bad frame
      if (~u_store.rd_blocked & ~bad_since_clear) begin
        assert (u_store.bad_seen_bin == '0 && ~rd_bad_frame);
      end
    end
  end

  // ==========================================================================
  // Reachability
  // ==========================================================================
  // The covers count only clears of an eth reset that starts after power-on
  logic eth_reset_after_power_on = 1'b0;
  logic clear_done_before        = 1'b0;
  logic clear_finished           = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (~power_on & ~wr_reset & eth_reset_request) begin
      eth_reset_after_power_on <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    clear_done_before <= u_store.clear_done;
    if (eth_reset_after_power_on & clear_done_before & ~u_store.clear_done) begin
      clear_finished <= 1'b1;
    end
  end

  always_comb begin
    cover (~power_on & u_store.rd_in_frame & wr_reset);
    cover (clear_finished & u_store.fetch & u_store.fetch_eop);
    cover (clear_finished & rd_bad_frame);
  end

endmodule
