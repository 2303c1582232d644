// ============================================================================
// peb_apb_regs.sv : APB slave, settings, counters and status
// ============================================================================
module peb_apb_regs (
  input  logic         apb_clk,
  input  logic         apb_reset,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_apb_reset,
  output logic [47:0]  cfg_mac_dst,
  output logic [47:0]  cfg_mac_src,
  output logic [15:0]  cfg_ethertype,
  output logic [1:0]   cfg_max_payload,
  output logic [4:0]   cfg_max_frame_beats,
  output logic [7:0]   cfg_ack_delay,
  output logic [15:0]  cfg_replay_timeout,
  output logic [15:0]  cfg_bridge_id,
  output logic         cfg_loaded,

  input  logic         ev_tx_frame,
  input  logic         ev_rx_frame,
  input  logic         ev_replay,
  input  logic         ev_nak_sent,
  input  logic         ev_rx_discard,
  input  logic         ev_unknown_tag,
  input  logic         ev_rx_error,
  input  logic         ev_read,
  input  logic         link_up,
  input  logic [3:0]   session,
  input  logic [7:0]   tags_in_use
);

  localparam logic [31:0] IdValue = 32'h7EB0_0100;

  localparam logic [47:0] MacDstReset        = 48'h0200_0000_0002;
  localparam logic [47:0] MacSrcReset        = 48'h0200_0000_0001;
  localparam logic [15:0] EthertypeReset     = 16'h88B5;
  localparam logic [1:0]  MaxPayloadReset    = 2'd1;
  localparam logic [4:0]  MaxFrameBeatsReset = 5'd18;
  localparam logic [7:0]  AckDelayReset      = 8'd24;
  localparam logic [15:0] ReplayTimeoutReset = 16'd2048;
  localparam logic [15:0] BridgeIdReset      = 16'h0100;

  localparam int SettingsWidth = 159;

  localparam logic [SettingsWidth-1:0] SettingsReset = {
    MacDstReset, MacSrcReset, EthertypeReset, MaxPayloadReset,
    MaxFrameBeatsReset, AckDelayReset, ReplayTimeoutReset, BridgeIdReset
  };

  // Word addresses
  localparam logic [9:0] AddrId            = 10'h000;
  localparam logic [9:0] AddrMacDstLo      = 10'h001;
  localparam logic [9:0] AddrMacDstHi      = 10'h002;
  localparam logic [9:0] AddrMacSrcLo      = 10'h003;
  localparam logic [9:0] AddrMacSrcHi      = 10'h004;
  localparam logic [9:0] AddrEthertype     = 10'h005;
  localparam logic [9:0] AddrMaxPayload    = 10'h006;
  localparam logic [9:0] AddrMaxFrameBeats = 10'h007;
  localparam logic [9:0] AddrAckDelay      = 10'h008;
  localparam logic [9:0] AddrReplayTimeout = 10'h009;
  localparam logic [9:0] AddrBridgeId      = 10'h00A;
  localparam logic [9:0] AddrSnapshot      = 10'h00C;
  localparam logic [9:0] AddrStatus        = 10'h00D;
  localparam logic [9:0] AddrCounterFirst  = 10'h010;
  localparam logic [9:0] AddrCounterLast   = 10'h017;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] paddr_pins;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  paddr_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [31:0] pwdata_q;

  assign paddr_pins = apb_paddr;

  always_ff @(posedge apb_clk) begin
    paddr_q   <= paddr_pins[11:2];
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    pwdata_q  <= apb_pwdata;
  end

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic [47:0]  mac_dst;
  logic [47:0]  mac_src;
  logic [15:0]  ethertype;
  logic [1:0]   max_payload;
  logic [4:0]   max_frame_beats;
  logic [7:0]   ack_delay;
  logic [15:0]  replay_timeout;
  logic [15:0]  bridge_id;
  logic [255:0] counter_copy;
  logic [13:0]  status_copy;
  logic         snapshot_wait;
  logic         snapshot_done;
  logic         answered;

  logic         access;
  logic         is_counter;
  logic         is_writable;
  logic         is_mapped;
  logic         settings_write;
  logic [31:0]  read_value;
  logic [1:0]   payload_written;
  logic [4:0]   frame_beats_written;

  // The registered setup phase marks the first access cycle, so every
  // access has one wait state. An access phase that is still open and was
  // never answered also starts an access, because its setup phase may have
  // been ignored while the APB domain was in reset.
  assign access = psel_q
                & ~apb_pready
                & ~snapshot_wait
                & ~(answered & penable_q);

  assign is_counter  = (paddr_q >= AddrCounterFirst) & (paddr_q <= AddrCounterLast);
  assign is_writable = ((paddr_q >= AddrMacDstLo) & (paddr_q <= AddrBridgeId))
                     | (paddr_q == AddrSnapshot);
  assign is_mapped   = is_writable
                     | is_counter
                     | (paddr_q == AddrId)
                     | (paddr_q == AddrStatus);

  assign settings_write = access & pwrite_q & is_writable & (paddr_q != AddrSnapshot);

  always_comb begin
    payload_written = pwdata_q[1:0];
    if (pwdata_q[1:0] == 2'd3) begin
      payload_written = 2'd2;
    end
    frame_beats_written = pwdata_q[4:0];
    if (pwdata_q[4:0] < 5'd4) begin
      frame_beats_written = 5'd4;
    end
    if (pwdata_q[4:0] > 5'd18) begin
      frame_beats_written = 5'd18;
    end
  end

  always_comb begin
    read_value = '0;
    case (paddr_q)
      AddrId            : read_value = IdValue;
      AddrMacDstLo      : read_value = mac_dst[31:0];
      AddrMacDstHi      : read_value = {16'd0, mac_dst[47:32]};
      AddrMacSrcLo      : read_value = mac_src[31:0];
      AddrMacSrcHi      : read_value = {16'd0, mac_src[47:32]};
      AddrEthertype     : read_value = {16'd0, ethertype};
      AddrMaxPayload    : read_value = {30'd0, max_payload};
      AddrMaxFrameBeats : read_value = {27'd0, max_frame_beats};
      AddrAckDelay      : read_value = {24'd0, ack_delay};
      AddrReplayTimeout : read_value = {16'd0, replay_timeout};
      AddrBridgeId      : read_value = {16'd0, bridge_id};
      AddrStatus        : read_value = {12'd0, status_copy[13:10], 4'd0, status_copy[9:2], 2'd0, status_copy[1:0]};
      default           : read_value = '0;
    endcase
    if (is_counter) begin
      read_value = counter_copy[32*paddr_q[2:0] +: 32];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      mac_dst         <= MacDstReset;
      mac_src         <= MacSrcReset;
      ethertype       <= EthertypeReset;
      max_payload     <= MaxPayloadReset;
      max_frame_beats <= MaxFrameBeatsReset;
      ack_delay       <= AckDelayReset;
      replay_timeout  <= ReplayTimeoutReset;
      bridge_id       <= BridgeIdReset;
    end else if (settings_write) begin
      case (paddr_q)
        AddrMacDstLo      : mac_dst[31:0]   <= pwdata_q;
        AddrMacDstHi      : mac_dst[47:32]  <= pwdata_q[15:0];
        AddrMacSrcLo      : mac_src[31:0]   <= pwdata_q;
        AddrMacSrcHi      : mac_src[47:32]  <= pwdata_q[15:0];
        AddrEthertype     : ethertype       <= pwdata_q[15:0];
        AddrMaxPayload    : max_payload     <= payload_written;
        AddrMaxFrameBeats : max_frame_beats <= frame_beats_written;
        AddrAckDelay      : ack_delay       <= pwdata_q[7:0];
        AddrReplayTimeout : replay_timeout  <= pwdata_q[15:0];
        AddrBridgeId      : bridge_id       <= pwdata_q[15:0];
        default           : ;
      endcase
    end
  end

  // ==========================================================================
  // APB response
  // ==========================================================================
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_pready    <= 1'b0;
      apb_pslverr   <= 1'b0;
      apb_prdata    <= '0;
      snapshot_wait <= 1'b0;
      answered      <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      if (apb_pready) begin
        answered <= 1'b1;
      end else if (~psel_q | ~penable_q) begin
        answered <= 1'b0;
      end
      if (access) begin
        apb_prdata  <= pwrite_q ? 32'd0 : read_value;
        apb_pslverr <= ~is_mapped | (pwrite_q & ~is_writable);
        if (pwrite_q & (paddr_q == AddrSnapshot)) begin
          snapshot_wait <= 1'b1;
        end else begin
          apb_pready <= 1'b1;
        end
      end
      if (snapshot_wait & snapshot_done) begin
        snapshot_wait <= 1'b0;
        apb_pready    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Settings to core
  // ==========================================================================
  logic [SettingsWidth-1:0] settings_core;

  peb_settings_sync #(
    .WIDTH       (SettingsWidth),
    .RESET_VALUE (SettingsReset)
  ) u_settings_sync (
    .apb_clk        (apb_clk),
    .apb_reset      (apb_reset),
    .update         (settings_write),
    .value          ({mac_dst, mac_src, ethertype, max_payload, max_frame_beats,
                      ack_delay, replay_timeout, bridge_id}),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_apb_reset (core_apb_reset),
    .cfg_value      (settings_core),
    .cfg_loaded     (cfg_loaded)
  );

  assign {cfg_mac_dst, cfg_mac_src, cfg_ethertype, cfg_max_payload, cfg_max_frame_beats,
          cfg_ack_delay, cfg_replay_timeout, cfg_bridge_id} = settings_core;

  // ==========================================================================
  // Counters and snapshot
  // ==========================================================================
  logic [255:0] counts;

  peb_counter_bank #(
    .COUNT (8)
  ) u_counters (
    .clk    (core_clk),
    .reset  (core_reset),
    .events ({ev_read, ev_rx_error, ev_unknown_tag, ev_rx_discard,
              ev_nak_sent, ev_replay, ev_rx_frame, ev_tx_frame}),
    .counts (counts)
  );

  peb_capture_sync #(
    .WIDTH (256)
  ) u_snapshot_sync (
    .src_clk   (core_clk),
    .src_reset (core_reset),
    .src_value (counts),
    .dst_clk   (apb_clk),
    .dst_reset (apb_reset),
    .capture   (snapshot_wait),
    .dst_value (counter_copy),
    .done      (snapshot_done)
  );

  // ==========================================================================
  // Live status
  // ==========================================================================
  logic [13:0] status_core;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        status_done;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_core <= '0;
    end else begin
      status_core <= {session, tags_in_use, cfg_loaded, link_up};
    end
  end

  // Link up, loaded and tags in use clear on a core reset
  peb_capture_sync #(
    .WIDTH               (14),
    .SOURCE_RESET_CLEARS (14'h03FF)
  ) u_status_sync (
    .src_clk   (core_clk),
    .src_reset (core_reset),
    .src_value (status_core),
    .dst_clk   (apb_clk),
    .dst_reset (apb_reset),
    .capture   (1'b1),
    .dst_value (status_copy),
    .done      (status_done)
  );

endmodule
