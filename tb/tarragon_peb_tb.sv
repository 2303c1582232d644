// ============================================================================
// tarragon_peb_tb.sv : self-checking top-level testbench of the bridge
// ============================================================================
`timescale 1ns/1ps

module tarragon_peb_tb;

  import peb_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real core_half_ns = 0.44445;
  real eth_half_ns  = 0.58825;
  real apb_half_ns  = 5.0;

  logic core_clk = 0;
  logic eth_clk  = 0;
  logic apb_clk  = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic eth_rst_n  = 0;
  logic apb_rst_n  = 0;
  logic test_mode  = 0;
  logic scan_en    = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  bit   functional_clocks = 1;
  bit   scan_clock = 0;
  logic apb_master_clk;

  // ==========================================================================
  // Ports of the bridge
  // ==========================================================================
  logic         pcie_rx_valid;
  logic         pcie_rx_ready;
  logic [255:0] pcie_rx_data;
  logic         pcie_rx_sop;
  logic         pcie_rx_eop;
  logic [2:0]   pcie_rx_empty;
  logic         pcie_rx_error;
  logic         pcie_rx_np_stop;
  logic         pcie_tx_valid;
  logic         pcie_tx_ready;
  logic [255:0] pcie_tx_data;
  logic         pcie_tx_sop;
  logic         pcie_tx_eop;
  logic [2:0]   pcie_tx_empty;
  logic         mac_tx_valid;
  logic         mac_tx_ready;
  logic [255:0] mac_tx_data;
  logic         mac_tx_sop;
  logic         mac_tx_eop;
  logic [4:0]   mac_tx_empty;
  logic         mac_rx_valid;
  logic         mac_rx_ready;
  logic [255:0] mac_rx_data;
  logic         mac_rx_sop;
  logic         mac_rx_eop;
  logic [4:0]   mac_rx_empty;
  logic         mac_rx_error;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  tarragon_peb dut (
    .core_clk        (core_clk),
    .eth_clk         (eth_clk),
    .apb_clk         (apb_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .eth_rst_n       (eth_rst_n),
    .apb_rst_n       (apb_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .pcie_rx_valid   (pcie_rx_valid),
    .pcie_rx_ready   (pcie_rx_ready),
    .pcie_rx_data    (pcie_rx_data),
    .pcie_rx_sop     (pcie_rx_sop),
    .pcie_rx_eop     (pcie_rx_eop),
    .pcie_rx_empty   (pcie_rx_empty),
    .pcie_rx_error   (pcie_rx_error),
    .pcie_rx_np_stop (pcie_rx_np_stop),
    .pcie_tx_valid   (pcie_tx_valid),
    .pcie_tx_ready   (pcie_tx_ready),
    .pcie_tx_data    (pcie_tx_data),
    .pcie_tx_sop     (pcie_tx_sop),
    .pcie_tx_eop     (pcie_tx_eop),
    .pcie_tx_empty   (pcie_tx_empty),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_ready    (mac_tx_ready),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_sop      (mac_tx_sop),
    .mac_tx_eop      (mac_tx_eop),
    .mac_tx_empty    (mac_tx_empty),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_ready    (mac_rx_ready),
    .mac_rx_data     (mac_rx_data),
    .mac_rx_sop      (mac_rx_sop),
    .mac_rx_eop      (mac_rx_eop),
    .mac_rx_empty    (mac_rx_empty),
    .mac_rx_error    (mac_rx_error),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  peb_host u_host (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pcie_rx_valid   (pcie_rx_valid),
    .pcie_rx_ready   (pcie_rx_ready),
    .pcie_rx_data    (pcie_rx_data),
    .pcie_rx_sop     (pcie_rx_sop),
    .pcie_rx_eop     (pcie_rx_eop),
    .pcie_rx_empty   (pcie_rx_empty),
    .pcie_rx_error   (pcie_rx_error),
    .pcie_rx_np_stop (pcie_rx_np_stop),
    .pcie_tx_valid   (pcie_tx_valid),
    .pcie_tx_ready   (pcie_tx_ready),
    .pcie_tx_data    (pcie_tx_data),
    .pcie_tx_sop     (pcie_tx_sop),
    .pcie_tx_eop     (pcie_tx_eop),
    .pcie_tx_empty   (pcie_tx_empty)
  );

  peb_far_end u_far (
    .eth_clk      (eth_clk),
    .eth_rst_n    (eth_rst_n),
    .core_rst_n   (core_rst_n),
    .mac_tx_valid (mac_tx_valid),
    .mac_tx_ready (mac_tx_ready),
    .mac_tx_data  (mac_tx_data),
    .mac_tx_sop   (mac_tx_sop),
    .mac_tx_eop   (mac_tx_eop),
    .mac_tx_empty (mac_tx_empty),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_ready (mac_rx_ready),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_sop   (mac_rx_sop),
    .mac_rx_eop   (mac_rx_eop),
    .mac_rx_empty (mac_rx_empty),
    .mac_rx_error (mac_rx_error)
  );

  // In test mode the APB domain runs on scan_clk, and so does the master
  assign apb_master_clk = test_mode ? scan_clk : apb_clk;

  peb_apb_master u_apb (
    .apb_clk     (apb_master_clk),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_MAC_DST_LO      = 12'h004;
  localparam logic [11:0] REG_MAC_DST_HI      = 12'h008;
  localparam logic [11:0] REG_MAC_SRC_LO      = 12'h00C;
  localparam logic [11:0] REG_MAC_SRC_HI      = 12'h010;
  localparam logic [11:0] REG_ETHERTYPE       = 12'h014;
  localparam logic [11:0] REG_MAX_PAYLOAD     = 12'h018;
  localparam logic [11:0] REG_MAX_FRAME_BEATS = 12'h01C;
  localparam logic [11:0] REG_ACK_DELAY       = 12'h020;
  localparam logic [11:0] REG_REPLAY_TIMEOUT  = 12'h024;
  localparam logic [11:0] REG_BRIDGE_ID       = 12'h028;
  localparam logic [11:0] REG_SNAPSHOT        = 12'h030;
  localparam logic [11:0] REG_STATUS          = 12'h034;
  localparam logic [11:0] REG_CNT_TX_FRAMES   = 12'h040;
  localparam logic [11:0] REG_CNT_RX_FRAMES   = 12'h044;
  localparam logic [11:0] REG_CNT_REPLAYS     = 12'h048;
  localparam logic [11:0] REG_CNT_NAKS_SENT   = 12'h04C;
  localparam logic [11:0] REG_CNT_RX_DISCARDS = 12'h050;
  localparam logic [11:0] REG_CNT_UNKNOWN_TAG = 12'h054;
  localparam logic [11:0] REG_CNT_RX_ERRORS   = 12'h058;
  localparam logic [11:0] REG_CNT_READS       = 12'h05C;

  string test_name;
  int    seed;
  real   watchdog_ns;
  int    apb_release_cycles;

  // Functional clocks stop low, so that test_mode can change between edges
  always #(core_half_ns) core_clk = functional_clocks ? ~core_clk : 1'b0;
  always #(eth_half_ns) eth_clk = functional_clocks ? ~eth_clk : 1'b0;
  always #(apb_half_ns) apb_clk = functional_clocks ? ~apb_clk : 1'b0;
  always #(5.0) scan_clk = scan_clock ? ~scan_clk : 1'b0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // Write a setting and follow it in the bench's own copy
  task automatic set_reg(logic [11:0] address, logic [31:0] value);
    u_apb.write(address, value);
    case (address)
      REG_MAC_DST_LO:      cfg_mac_dst[31:0] = value;
      REG_MAC_DST_HI:      cfg_mac_dst[47:32] = value[15:0];
      REG_MAC_SRC_LO:      cfg_mac_src[31:0] = value;
      REG_MAC_SRC_HI:      cfg_mac_src[47:32] = value[15:0];
      REG_ETHERTYPE:       cfg_ethertype = value[15:0];
      REG_MAX_PAYLOAD:     cfg_max_payload = (value[1:0] == 3) ? 2 : int'(value[1:0]);
      REG_MAX_FRAME_BEATS: cfg_max_frame_beats = (value[4:0] < 4) ? 4
                                               : (value[4:0] > 18) ? 18 : int'(value[4:0]);
      REG_ACK_DELAY:       cfg_ack_delay = (value[7:0] == 0) ? 1 : int'(value[7:0]);
      REG_REPLAY_TIMEOUT:  cfg_replay_timeout = int'(value[15:0]);
      REG_BRIDGE_ID:       cfg_bridge_id = value[15:0];
      default: ;
    endcase
  endtask

  // Bookkeeping when a reset starts
  function automatic void reset_starts(bit core, bit eth, bit apb);
    if (core) begin
      u_far.dut_core_reset();
      if (apb) begin
        u_far.dut_session = 0;
        u_far.dut_session_cleared = 1;
      end
      u_host.core_reset();
      clear_counters();
      u_far.naks_seen = 0;
      last_core_reset_ns = $realtime;
    end
    if (eth && !core) begin
      u_far.dut_eth_reset();
      counters_exact = 0;
      u_far.replay_allowed = 1;
    end
    if (core || eth) begin
      mark_lossy();
      egress_posted_lost = posted_accepted_total - egress_posted_seen;
      host_posted_seen = u_far.ingress_posted_released;
      last_disturb_ns = $realtime;
    end
  endfunction

  // Reset any set of domains at the minimum lengths
  task automatic pulse_resets(bit core, bit eth, bit apb, int eth_cycles = 16, int apb_cycles = 4);
    @(negedge eth_clk);
    reset_starts(core, eth, apb);
    if (core) begin
      core_rst_n = 0;
    end
    if (eth) begin
      eth_rst_n = 0;
    end
    if (apb) begin
      apb_rst_n = 0;
    end
    if (apb) begin
      apb_release_cycles = apb_cycles;
    end
    if (core || eth) begin
      repeat (eth_cycles) @(negedge eth_clk);
      core_rst_n = 1;
      eth_rst_n = 1;
      if (eth && !core) begin
        u_far.control_queue.push_back(u_far.control_frame(8'h00));
      end
    end
    wait (apb_release_cycles == 0);
    last_disturb_ns = $realtime;
  endtask

  // APB reset release, counted apart from the core and eth resets because
  // the two run on different clocks
  always @(negedge apb_clk) begin
    if (apb_release_cycles > 0) begin
      apb_release_cycles--;
      if (apb_release_cycles == 0) begin
        apb_rst_n = 1;
        set_defaults();
        u_apb.allow_waits = 8;
      end
    end
  end

  task automatic wait_link(real limit_ns = 5000.0);
    real start;
    start = $realtime;
    while (!link_up && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if (!link_up) begin
      fail("link did not come up");
    end
  endtask

  function automatic bit both_up();
    return u_far.far_up() && link_up && !u_far.dut_wait_non_init;
  endfunction

  task automatic wait_both_up(real limit_ns, output bit up);
    real start;
    start = $realtime;
    up = both_up();
    while (!up && $realtime - start < limit_ns) begin
      wait_ns(10.0);
      up = both_up();
    end
  endtask

  function automatic bit idle();
    bit host_busy;
    bit far_busy;
    host_busy = u_host.current != null;
    far_busy = u_far.out_frame != null;
    return u_host.sendq.size() == 0 && !host_busy && u_host.answerq.size() == 0
        && open_reads.size() == 0 && egress_subs.size() == 0
        && egress_passthrough.size() == 0 && ingress_passthrough.size() == 0
        && u_far.queue.size() == 0 && u_far.held.size() == 0 && u_far.ring.size() == 0
        && u_far.ring_frames_outside == 0 && u_far.arrivals.size() == 0
        && !far_busy && !u_far.dut_unsure;
  endfunction

  function automatic void drop_lossy();
    tlp_c kept[$];
    sub_c kept_subs[$];
    foreach (egress_passthrough[i]) begin
      if (!egress_passthrough[i].lossy) begin
        kept.push_back(egress_passthrough[i]);
      end
    end
    egress_passthrough = kept;
    kept.delete();
    foreach (ingress_passthrough[i]) begin
      if (!ingress_passthrough[i].lossy) begin
        kept.push_back(ingress_passthrough[i]);
      end
    end
    ingress_passthrough = kept;
    foreach (egress_subs[i]) begin
      if (!egress_subs[i].lossy) begin
        kept_subs.push_back(egress_subs[i]);
      end
    end
    egress_subs = kept_subs;
  endfunction

  // Wait for every expectation of a directed phase to be met
  task automatic settle(string name, real limit_ns = 5000.0);
    real start;
    start = $realtime;
    while (!idle() && $realtime - start < limit_ns) begin
      wait_ns(20.0);
    end
    if (!idle()) begin
      fail($sformatf("%s: expectations still open after %0.0f ns (egress TLPs %0d, egress subs %0d, ingress TLPs %0d, open reads %0d)",
                     name, limit_ns, egress_passthrough.size(), egress_subs.size(),
                     ingress_passthrough.size(), open_reads.size()));
    end
  endtask

  // Stop new work and wait for every expectation to be met
  task automatic drain(real limit_ns = 20000.0);
    real start;
    u_host.write_backlog = 0;
    u_host.read_backlog = 0;
    u_far.write_backlog = 0;
    u_far.release_held();
    u_far.pause_new = 0;
    start = $realtime;
    while ($realtime - start < limit_ns) begin
      wait_ns(100.0);
      if ($realtime - start > 3000.0) begin
        drop_lossy();
      end
      if (idle()) begin
        break;
      end
    end
    if (!idle()) begin
      fail($sformatf("drain incomplete: sendq %0d, open reads %0d, egress subs %0d, egress TLPs %0d, ingress TLPs %0d, far queue %0d, far ring %0d, bridge unacked %0d, unsure %0d",
                     u_host.sendq.size(), open_reads.size(), egress_subs.size(),
                     egress_passthrough.size(), ingress_passthrough.size(), u_far.queue.size(),
                     u_far.ring.size(), u_far.ring_frames_outside, u_far.dut_unsure));
      foreach (open_reads[key]) begin
        read_c rd;
        rd = open_reads[key];
        fail($sformatf("read %0d (requester %04h tag %03h, %0h + %0d DW) open, cursor %0h of %0h",
                       rd.id, rd.requester, rd.tag, rd.address, rd.length, rd.cursor,
                       rd.end_byte));
        break;
      end
    end
    wait_ns(1500.0);
  endtask

  // Counters against the bench's own count
  task automatic check_counters();
    logic [31:0] value;
    u_apb.write(REG_SNAPSHOT, 32'h1);
    u_apb.read(REG_SNAPSHOT, value);
    if (value != 0) begin
      fail($sformatf("SNAPSHOT reads %08h", value));
    end
    check_counter(REG_CNT_TX_FRAMES, exp_tx_frames, "CNT_TX_FRAMES", counters_exact);
    check_counter(REG_CNT_RX_FRAMES, exp_rx_frames, "CNT_RX_FRAMES", counters_exact);
    check_counter(REG_CNT_REPLAYS, exp_replays, "CNT_REPLAYS", counters_exact);
    check_counter(REG_CNT_NAKS_SENT, u_far.naks_seen, "CNT_NAKS_SENT", counters_exact);
    check_counter(REG_CNT_RX_DISCARDS, exp_discards, "CNT_RX_DISCARDS", counters_exact);
    check_counter(REG_CNT_UNKNOWN_TAG, exp_unknown_tag, "CNT_UNKNOWN_TAG", counters_exact);
    check_counter(REG_CNT_RX_ERRORS, exp_rx_errors, "CNT_RX_ERRORS", 1);
    check_counter(REG_CNT_READS, exp_reads, "CNT_READS", 1);
    u_apb.read(REG_STATUS, value);
    if (value[0] != 1 || value[1] != 1) begin
      fail($sformatf("STATUS %08h: link up and settings loaded expected", value));
    end
    if (value[11:4] != 0) begin
      fail($sformatf("STATUS shows %0d tags in use when idle", value[11:4]));
    end
    if (int'(value[19:16]) != session) begin
      fail($sformatf("STATUS session %0d, expected %0d", value[19:16], session));
    end
  endtask

  task automatic check_counter(logic [11:0] address, longint expected, string name, bit exact);
    logic [31:0] value;
    u_apb.read(address, value);
    if (exact ? (value != 32'(expected)) : (value < 32'(expected) && expected > 0)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end else begin
      note($sformatf("%s = %0d", name, value));
    end
  endtask

  task automatic traffic_mix(int writes, int write_dw, int reads, int read_dw, int read_dw_max,
                             int far_writes);
    u_host.write_backlog = writes;
    u_host.write_dw = write_dw;
    u_host.read_backlog = reads;
    u_host.read_dw = read_dw;
    u_host.read_dw_max = read_dw_max;
    u_far.write_backlog = far_writes;
  endtask

  task automatic quiet_settings(logic [11:0] address, logic [31:0] value);
    drain();
    u_far.pause_new = 1;
    wait_ns(300.0);
    set_reg(address, value);
    wait_ns(500.0);
    u_far.pause_new = 0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload();
    real egress;
    real ingress;
    real window;
    window = 10000.0;
    void'($value$plusargs("window_ns=%f", window));
    u_far.split_mode = 2;
    u_far.garbage_pct = 5;
    u_far.ack_bound_ns = 300.0;
    u_host.max_open_reads = 64;
    u_host.read_be_pct = 10;
    traffic_mix(4, 64, 3, 64, 1024, 6);
    wait_ns(3000.0);
    u_far.window_on = 1;
    wait_ns(window);
    u_far.window_on = 0;
    egress = 100.0 * u_far.stat_tx_beats / u_far.stat_tx_ready_cycles;
    ingress = 100.0 * u_far.stat_rx_beats / u_far.stat_rx_valid_cycles;
    $display("FIGURE egress_util_pct %0.2f", egress);
    $display("FIGURE ingress_util_pct %0.2f", ingress);
    $display("FIGURE replay_high_water_beats %0d", u_far.high_water_beats);
    $display("FIGURE cycles %0d", longint'($realtime / core_period_ns));
    note($sformatf("window: %0d mac_tx beats, %0d mac_rx beats, %0d reads done",
                   u_far.stat_tx_beats, u_far.stat_rx_beats, reads_done));
    if (egress < 99.0) begin
      fail($sformatf("egress utilization %0.2f%% below 99%%", egress));
    end
    if (ingress < 99.0) begin
      fail($sformatf("ingress utilization %0.2f%% below 99%%", ingress));
    end
    if (reads_done < 20) begin
      fail($sformatf("only %0d reads completed in the window", reads_done));
    end
    drain();
    check_counters();
  endtask

  // Far-end INIT at several points while four 4 KB reads are split. No
  // sub-request of a read that the restart ended may leave after it.
  task automatic restart_during_split();
    bit up;
    u_far.loop_ns = 100.0;
    for (int position = 0; position < 5; position++) begin
      read_c reads [4];
      real start;
      note($sformatf("far-end INIT %0d ns into the split of four 4 KB reads", 5 + 20 * position));
      foreach (reads[i]) begin
        reads[i] = u_host.new_read(64'h0070_0000 + 4096 * (4 * position + i), 1024, 4'hF, 4'hF);
        u_host.queue_read(reads[i], 0);
      end
      start = $realtime;
      while (reads[0].subs.size() == 0 && $realtime - start < 2000.0) begin
        @(negedge core_clk);
      end
      wait_ns(5.0 + 20.0 * position);
      u_far.send_init();
      foreach (reads[i]) begin
        wait_read(reads[i], 5000.0, "read split across a far-end INIT");
      end
      wait_both_up(5000.0, up);
      if (!up) begin
        fail("link not up 5 us after a far-end INIT during a split");
      end
      wait_ns(150.0);
    end
    u_far.loop_ns = 600.0;
  endtask

  task automatic run_replay();
    u_far.replay_allowed = 1;
    u_far.timeout_is_error = 0;
    u_far.garbage_pct = 10;
    u_far.split_mode = 2;
    traffic_mix(2, 32, 2, 16, 256, 3);
    wait_ns(1500.0);

    note("egress frame lost");
    u_far.drop_dut_frames = 1;
    wait_ns(2000.0);
    note("egress frame with a bad FCS");
    u_far.bad_dut_frames = 1;
    wait_ns(2000.0);
    note("ingress frame lost");
    u_far.drop_next_frames = 1;
    wait_ns(2000.0);
    note("ingress frame with mac_rx_error");
    u_far.error_next_frames = 1;
    wait_ns(2000.0);
    note("ingress malformed frame");
    u_far.malform_next = 1;
    wait_ns(2000.0);
    note("ingress duplicate and wrong address");
    u_far.duplicate_next = 2;
    u_far.bad_address_next = 1;
    wait_ns(2000.0);
    note("two bad frames in one gap");
    u_far.error_next_frames = 2;
    wait_ns(2000.0);

    note("acks lost");
    u_far.timeout_is_error = 0;
    u_far.withhold_acks = 1;
    wait_ns(cfg_replay_timeout * core_period_ns + 1200.0);
    u_far.withhold_acks = 0;
    wait_ns(3000.0);
    drain();
    restart_during_split();
    settle("reads split across a far-end INIT");

    // The far end answers a bad control frame with a NAK while every frame
    // of the bridge is acknowledged, which must not start a replay.
    note("NAK with nothing unacknowledged");
    u_far.bad_dut_controls = 1;
    u_far.write_backlog = 1;
    wait_ns(100.0);
    u_far.write_backlog = 0;
    wait_ns(2000.0);
    if (u_far.bad_dut_controls != 0) begin
      fail("no control frame of the bridge to corrupt");
    end
    drain();
    if (exp_replays < 3) begin
      fail($sformatf("only %0d replays seen", exp_replays));
    end
    if (u_far.naks_seen < 4) begin
      fail($sformatf("only %0d NAKs seen", u_far.naks_seen));
    end
    check_counters();
  endtask

  // Far-end frames acknowledged by the bridge, so that holding mac_tx
  // delays no owed ACK
  task automatic wait_acked();
    real start;
    start = $realtime;
    while (u_far.accepted_seq.size() > 0 && $realtime - start < 1000.0) begin
      wait_ns(10.0);
    end
  endtask

  // With mac_tx held the writes queue inside the bridge, so each frame is
  // closed only by a TLP that does not fit. Both pairs fill a frame of
  // MAX_FRAME_BEATS exactly, and the second pair starts with an odd length.
  task automatic exact_fit();
    tlp_c writes [5];
    longint addresses [5] = '{64'h1_0044_0000, 64'h1_0044_1000, 64'h0044_2000, 64'h0044_3000,
                              64'h1_0044_4000};
    int lengths [5] = '{64, 64, 64, 66, 64};
    note("two frames filled exactly, mac_tx held while the writes queue");
    if (cfg_max_frame_beats != 18) begin
      fail($sformatf("exact fit needs MAX_FRAME_BEATS 18, not %0d", cfg_max_frame_beats));
    end
    wait_acked();
    u_far.tx_ready_rate = 0.0;
    foreach (writes[i]) begin
      writes[i] = make_write(addresses[i], lengths[i], 16'h0000, 8'(i), 700 + i);
      u_host.sendq.push_back(writes[i]);
    end
    wait_ns(300.0);
    u_far.tx_ready_rate = 0.919;
    drain();
    if (writes[0].wire_seq != writes[1].wire_seq || writes[2].wire_seq != writes[3].wire_seq
        || writes[1].wire_seq == writes[2].wire_seq || writes[3].wire_seq == writes[4].wire_seq) begin
      fail($sformatf("writes of 68, 68, 67, 69 and 68 DW sent in frames %0d, %0d, %0d, %0d and %0d, expected two full frames",
                     writes[0].wire_seq, writes[1].wire_seq, writes[2].wire_seq,
                     writes[3].wire_seq, writes[4].wire_seq));
    end
  endtask

  task automatic wait_read(read_c rd, real limit_ns, string name);
    real start;
    start = $realtime;
    while (!rd.done && $realtime - start < limit_ns) begin
      wait_ns(20.0);
    end
    if (!rd.done) begin
      fail($sformatf("%s: read %0d not completed within %0.0f ns", name, rd.id, limit_ns));
    end
  endtask

  // Sub-requests of reads with TD or LN set
  task automatic reads_with_td_and_ln();
    read_c digest_read;
    read_c lightweight_read;
    note("read with TD and its digest, and a read with LN set");
    digest_read = u_host.new_read(64'h0024_0000, 8, 4'hF, 4'hF);
    u_host.queue_read(digest_read, 0, 1, 0);
    lightweight_read = u_host.new_read(64'h0024_1000, 8, 4'hF, 4'hF);
    u_host.queue_read(lightweight_read, 0, 0, 1);
    wait_read(digest_read, 3000.0, "read with TD");
    wait_read(lightweight_read, 3000.0, "read with LN");
  endtask

  // The digest counts toward MAX_FRAME_BEATS. With mac_tx held, the four
  // short writes and the long one with TD take 548 body bytes, one beat
  // more than 18 allows, so the long one needs a frame of its own.
  task automatic frame_fit_with_digest();
    tlp_c writes [5];
    int lengths [5] = '{7, 3, 5, 2, 104};
    note("writes of 548 body bytes with one digest, mac_tx held");
    wait_acked();
    u_far.tx_ready_rate = 0.0;
    foreach (writes[i]) begin
      writes[i] = make_write(64'h0044_8000 + 1024 * i, lengths[i], 16'h0000, 8'(i), 720 + i);
      u_host.sendq.push_back(writes[i]);
    end
    add_digest(writes[4], 32'h2D1E_0F3C);
    wait_ns(300.0);
    u_far.tx_ready_rate = 0.919;
    settle("writes with a digest");
    if (writes[3].wire_seq == writes[4].wire_seq) begin
      fail($sformatf("write of 432 bytes with its digest sent in frame %0d with four others of 116 bytes",
                     writes[4].wire_seq));
    end
  endtask

  // Two TLPs of 16 bytes with their digests in one short frame: 64 bytes,
  // the last DW being the second digest
  task automatic short_frame_with_digests();
    tlp_c io_read;
    tlp_c config_read;
    note("IORd and CfgRd with digests back to back on an idle link");
    io_read = new();
    io_read.kind = KIND_MSG;
    io_read.dw.push_back(make_dw0(3'b000, 5'b00010, 1, 3'b000, 2'b00, 10'h051, 1'b0));
    io_read.dw.push_back({4'h0, 4'hF, 8'h51, 16'h0001});
    io_read.dw.push_back(swap32(32'h0000_1234));
    add_digest(io_read, 32'h1E0F_3C2D);
    config_read = new();
    config_read.kind = KIND_MSG;
    config_read.dw.push_back(make_dw0(3'b000, 5'b00100, 1, 3'b000, 2'b00, 10'h052, 1'b0));
    config_read.dw.push_back({4'h0, 4'hF, 8'h52, 16'h0001});
    config_read.dw.push_back(swap32(32'h0310_0010));
    add_digest(config_read, 32'h0F3C_2D1E);
    u_host.sendq.push_back(io_read);
    u_host.sendq.push_back(config_read);
    settle("IORd and CfgRd with digests");
    note($sformatf("IORd and CfgRd sent in frames %0d and %0d", io_read.wire_seq,
                   config_read.wire_seq));
  endtask

  // Ingress TLPs with TD: a write followed by a plain write in one frame,
  // and a fabric completion with its digest followed by a write
  task automatic ingress_digests();
    tlp_c digest_write;
    tlp_c plain_write;
    tlp_c behind;
    read_c rd;
    real start;
    note("far-end frame with a write with TD, then a write without");
    digest_write = make_write(64'h0034_0000, 4, 16'h0200, 8'h61, 731);
    add_digest(digest_write, 32'h1E0F_3C2D);
    plain_write = make_write(64'h0034_0100, 4, 16'h0200, 8'h62, 732);
    digest_write.t_ready = $realtime;
    plain_write.t_ready = $realtime;
    u_far.insert_tlp(digest_write);
    u_far.insert_tlp(plain_write);
    settle("far-end writes with and without TD");

    note("fabric completion with TD, a far-end write behind it in one frame");
    u_far.digest_completions = 1;
    u_far.hold_completions = 1;
    rd = u_host.new_read(64'h0036_0000, 16, 4'hF, 4'hF);
    u_host.queue_read(rd, 0);
    start = $realtime;
    while (!(rd.subs.size() == 1 && rd.subs[0].seen) && $realtime - start < 3000.0) begin
      wait_ns(20.0);
    end
    u_far.digest_completions = 0;
    u_far.hold_completions = 0;
    if (rd.subs.size() != 1 || !rd.subs[0].seen) begin
      fail("read of 64 bytes not sent to the far end");
    end else begin
      behind = make_write(64'h0036_1000, 4, 16'h0200, 8'h63, 733);
      u_far.release_sub(rd.subs[0]);
      behind.t_ready = $realtime;
      u_far.insert_tlp(behind);
    end
    wait_read(rd, 3000.0, "fabric completion with TD");
    settle("fabric completion with TD");
  endtask

  task automatic run_oneway();
    real phase;
    phase = 10000.0;
    void'($value$plusargs("phase_ns=%f", phase));
    u_far.timeout_ns = cfg_replay_timeout * core_period_ns;
    u_far.timeout_is_error = 1;
    u_far.replay_allowed = 0;
    note("posted writes only");
    traffic_mix(4, 64, 0, 0, 0, 0);
    wait_ns(phase);
    drain();
    note("16 KB reads with egress otherwise idle");
    u_far.split_mode = 0;
    u_host.read_backlog = 0;
    u_host.write_backlog = 0;
    begin
      real start;
      start = $realtime;
      while ($realtime - start < phase) begin
        for (int i = 0; i < 4; i++) begin
          u_host.queue_read(u_host.new_read(64'h0020_0000 + 4096 * i, 1024, 4'hF, 4'hF), 0);
        end
        while (u_host.queued_reads > 0 || open_reads.size() > 0) begin
          wait_ns(50.0);
          if ($realtime - start > 4.0 * phase) begin
            break;
          end
        end
      end
    end
    drain();
    reads_with_td_and_ln();
    frame_fit_with_digest();
    short_frame_with_digests();
    ingress_digests();
    exact_fit();
    if (exp_replays != 0) begin
      fail("bridge replayed during one-way traffic");
    end
    check_counters();
  endtask

  task automatic run_wrap();
    real start;
    quiet_settings(REG_MAX_FRAME_BEATS, 4);
    u_far.loop_ns = 100.0;
    u_far.tx_ready_rate = 1.0;
    u_far.rx_rate = 1.0;
    u_far.small_frames = 1;
    u_far.ack_bound_ns = 200.0;
    traffic_mix(4, 20, 0, 0, 0, 4);
    start = $realtime;
    while ((exp_tx_frames < 4200 || exp_rx_frames < 4200)
           && $realtime - start < 40000.0) begin
      wait_ns(500.0);
    end
    note($sformatf("frames: %0d sent by the bridge, %0d accepted by it",
                   exp_tx_frames, exp_rx_frames));
    if (exp_tx_frames < 4200 || exp_rx_frames < 4200) begin
      fail("sequence numbers did not wrap in both directions");
    end
    drain();
    check_counters();
  endtask

  task automatic read_phase(int mps, int split, int read_dw, int read_dw_max, real length_ns);
    quiet_settings(REG_MAX_PAYLOAD, mps);
    u_far.split_mode = split;
    u_host.read_dw = read_dw;
    u_host.read_dw_max = read_dw_max;
    u_host.read_backlog = 4;
    u_host.write_backlog = 1;
    u_host.write_dw = 16;
    u_far.write_backlog = 1;
    wait_ns(length_ns);
    drain();
  endtask

  function automatic read_c read_waiting_for_tag();
    foreach (open_reads[key]) begin
      read_c rd;
      rd = open_reads[key];
      if (rd.subs.size() == 2 && rd.subs[0].seen && !rd.subs[1].seen) begin
        return rd;
      end
    end
    return null;
  endfunction

  // With every tag held, a read of two sub-requests has a tag for its first
  // only. The data of that first sub-request must still go out at once.
  //
  // The first slot of a read stays taken until the read ends, so a read of
  // one sub-request is answered when exactly one slot must be freed.
  task automatic first_sub_alone(read_c lone);
    read_c waiting;
    note("first sub-request answered while the second waits for a tag");
    waiting = read_waiting_for_tag();
    if (waiting == null && lone.subs.size() == 1 && lone.subs[0].seen) begin
      u_far.release_sub(lone.subs[0]);
      wait_ns(1500.0);
      waiting = read_waiting_for_tag();
    end
    if (waiting == null) begin
      fail("no read found with a tag for its first sub-request only");
      return;
    end
    u_far.release_sub(waiting.subs[0]);
    wait_ns(1500.0);
    if (waiting.subs[1].seen) begin
      fail($sformatf("read %0d: second sub-request got a tag with every tag held", waiting.id));
    end else if (waiting.cursor != waiting.subs[0].end_byte) begin
      fail($sformatf("read %0d: data up to %0h delivered, the first sub-request ends at %0h",
                     waiting.id, waiting.cursor, waiting.subs[0].end_byte));
    end

    // First sub-requests of the other reads, each released alone
    note("first sub-requests of every read answered, second ones held");
    foreach (open_reads[key]) begin
      read_c rd;
      rd = open_reads[key];
      if (rd != waiting && rd.subs.size() == 2 && rd.subs[0].seen) begin
        u_far.release_sub(rd.subs[0]);
      end
    end
    wait_ns(1500.0);
    foreach (open_reads[key]) begin
      read_c rd;
      rd = open_reads[key];
      if (rd.subs.size() == 2 && rd.subs[0].seen && rd.cursor != rd.subs[0].end_byte) begin
        fail($sformatf("read %0d: data up to %0h delivered, its first sub-request ends at %0h",
                       rd.id, rd.cursor, rd.subs[0].end_byte));
      end
    end

    // A link restart now ends every read at its second sub-request
    note("far end INIT while the second sub-request waits for a tag");
    u_far.send_init();
    wait_ns(3000.0);
    if (!waiting.done) begin
      fail($sformatf("read %0d not ended after the far end's INIT", waiting.id));
    end
  endtask

  // The bridge may give a read any free slot, so the far end learns each slot
  // from the tag of its sub-request. With completions held, reads of one
  // sub-request fill every slot, and every one of them is failed with UR.
  task automatic fail_every_slot();
    int held;
    int last_held;
    note("reads of one sub-request in every slot, each failed with UR");
    u_far.hold_completions = 1;
    u_far.fail_single_reads = 1;
    for (int i = 0; i < 80; i++) begin
      u_host.queue_read(u_host.new_read(64'h0070_0000 + 256 * i, 16, 4'hF, 4'hF), 0);
    end
    last_held = -1;
    held = 0;
    for (int i = 0; i < 20; i++) begin
      wait_ns(500.0);
      held = u_far.tags_held();
      if (held > 0 && held == last_held) begin
        break;
      end
      last_held = held;
    end
    u_far.fail_single_reads = 0;
    note($sformatf("%0d reads failed, %0d fabric tags outstanding",
                   u_far.single_failed_reads.size(), held));
    if (held < 48 || u_far.single_failed_reads.size() != held) begin
      fail($sformatf("%0d reads of one sub-request failed with %0d fabric tags outstanding",
                     u_far.single_failed_reads.size(), held));
    end
    u_far.hold_completions = 0;
    u_far.release_held();
    drain();
    foreach (u_far.single_failed_reads[i]) begin
      read_c rd;
      rd = u_far.single_failed_reads[i];
      if (!rd.done || rd.completions != 1) begin
        fail($sformatf("read %0d failed with UR: %0d completions, ended %0d", rd.id,
                       rd.completions, rd.done));
      end
    end
  endtask

  task automatic run_completions();
    read_c lone;
    int busy;
    int last_busy;
    logic [31:0] status;
    u_far.delay_min_ns = 10;
    u_far.delay_max_ns = 600;
    u_far.ep_pct = 5;
    u_far.ur_pct = 3;
    u_far.ro_pct = 20;
    u_host.read_be_pct = 30;
    u_host.max_open_reads = 80;
    note("4 KB reads, max payload 256, every RCB split");
    read_phase(1, 1, 1024, 0, 4000.0);
    note("4 KB reads, max payload 512, whole sub-requests");
    read_phase(2, 0, 1024, 0, 4000.0);
    note("mixed reads, max payload 128, random splits");
    read_phase(0, 2, 1, 1024, 4000.0);
    note("mixed reads, max payload 512, random splits");
    read_phase(2, 2, 1, 300, 3000.0);

    note("all tags outstanding");
    u_far.ur_pct = 0;
    u_far.hold_completions = 1;
    lone = u_host.new_read(64'h0060_0100, 64, 4'hF, 4'hF);
    u_host.queue_read(lone, 1);
    u_host.read_dw = 64;
    u_host.read_dw_max = 0;
    u_host.read_backlog = 4;
    u_host.max_open_reads = 200;
    last_busy = -1;
    busy = 0;
    for (int i = 0; i < 40; i++) begin
      wait_ns(500.0);
      busy = 0;
      for (int slot = 0; slot < 64; slot++) begin
        busy += u_far.tag_busy[slot];
      end
      if (busy == last_busy) begin
        break;
      end
      last_busy = busy;
    end
    note($sformatf("%0d fabric tags outstanding", busy));
    if (busy < 48 || busy > 64) begin
      fail($sformatf("%0d fabric tags outstanding, expected 48 to 64", busy));
    end
    u_apb.read(REG_STATUS, status);
    if (int'(status[11:4]) != busy) begin
      fail($sformatf("STATUS tags in use %0d, far end holds %0d", status[11:4], busy));
    end
    u_host.read_backlog = 0;
    first_sub_alone(lone);
    note("completion of an older session");
    u_far.send_stale_completion(1);
    wait_ns(300.0);
    u_far.hold_completions = 0;
    u_far.release_held();
    drain();

    // Sent only once no read is open, so that the bridge cannot have handed
    // the slot to a new read before the completion arrives.
    note("completion to a slot not outstanding");
    u_far.send_stale_completion(0);
    drain();

    fail_every_slot();

    // Pieces of 32 bytes reach the reorder buffer back to back on one tag
    note("reads of 32 to 96 bytes, fabric completions of 32 bytes");
    u_host.max_open_reads = 80;
    read_phase(1, 3, 8, 24, 1500.0);
    check_counters();
  endtask

  // Latency from the last mac_rx beat of a frame to the last pcie_tx beat
  task automatic measure(int bytes, output real posted_cycles, output real completion_cycles);
    tlp_c write;
    read_c rd;
    real start;
    posted_cycles = 1.0e9;
    completion_cycles = 1.0e9;
    for (int sample = 0; sample < 4; sample++) begin
      wait_ns(150.0 + 1.3 * sample);
      write = make_write(64'h0030_0000 + 256 * sample, bytes / 4, 16'h0200, 8'(sample), sample);
      write.t_ready = $realtime;
      u_far.insert_tlp(write);
      start = $realtime;
      while ((write.t_release < 0.0 || u_host.last_tx_eop_ns < write.t_release)
             && $realtime - start < 3000.0) begin
        @(negedge core_clk);
      end
      if ((u_host.last_tx_eop_ns - write.t_release) / core_period_ns < posted_cycles) begin
        posted_cycles = (u_host.last_tx_eop_ns - write.t_release) / core_period_ns;
      end

      u_far.hold_completions = 1;
      rd = u_host.new_read(64'h0040_0000 + 4096 * sample, bytes / 4, 4'hF, 4'hF);
      u_host.queue_read(rd, 0);
      start = $realtime;
      while (u_far.held.size() == 0 && $realtime - start < 3000.0) begin
        @(negedge core_clk);
      end
      wait_ns(300.0 + 0.7 * sample);
      u_far.hold_completions = 0;
      u_far.release_held();
      while (!rd.done && $realtime - start < 6000.0) begin
        @(negedge core_clk);
      end
      if (!rd.done || rd.pieces.size() != 1) begin
        fail($sformatf("latency read of %0d bytes did not complete", bytes));
      end else if ((rd.t_done - rd.pieces[0].t_release) / core_period_ns < completion_cycles) begin
        completion_cycles = (rd.t_done - rd.pieces[0].t_release) / core_period_ns;
      end
    end
  endtask

  // Held pieces of a read, in address order
  function automatic void take_held(read_c rd, int count, ref tlp_c group [$]);
    foreach (rd.pieces[i]) begin
      if (count > 0 && u_far.is_held(rd.pieces[i])) begin
        group.push_back(rd.pieces[i]);
        count--;
      end
    end
  endfunction

  function automatic int held_count(read_c rd);
    int count;
    count = 0;
    foreach (rd.pieces[i]) begin
      count += u_far.is_held(rd.pieces[i]);
    end
    return count;
  endfunction

  // End of the data accepted without a gap from the read's first byte
  function automatic longint accepted_end(read_c rd);
    longint stop;
    stop = rd.first_byte;
    foreach (rd.pieces[i]) begin
      if (rd.pieces[i].t_release >= 0.0 && rd.pieces[i].first_byte == stop) begin
        stop = rd.pieces[i].end_byte;
      end
    end
    return stop;
  endfunction

  task automatic wait_accepted(tlp_c group [$], real settle_ns);
    real start;
    bit complete;
    start = $realtime;
    complete = 0;
    while (!complete && $realtime - start < 3000.0) begin
      wait_ns(10.0);
      complete = 1;
      foreach (group[i]) begin
        if (group[i].t_release < 0.0) begin
          complete = 0;
        end
      end
    end
    if (!complete) begin
      fail("fabric completions of a block of four not accepted within 3 us");
    end
    wait_ns(settle_ns);
  endtask

  // With pcie_tx held, a higher slot's 256 bytes fill the builder's output
  // and a second higher slot waits behind them. The four slots of a block
  // then receive different amounts of data, so once pcie_tx runs again the
  // builder wraps and finds all four ready at once.
  task automatic block_of_four_together();
    logic [3:0] firsts [4] = '{4'hF, 4'hE, 4'hC, 4'h8};
    logic [3:0] lasts [4] = '{4'hF, 4'h7, 4'h3, 4'h1};
    read_c reads [$];
    read_c by_slot [int];
    real start;
    int seen;
    int loaded;
    note("completions of the four slots of a block ready together");
    u_far.small_frames = 0;
    u_far.split_mode = 1;
    u_far.hold_completions = 1;

    // 256-byte reads of one sub-request, answered in pieces of 64 bytes
    for (int i = 0; i < 48; i++) begin
      read_c rd;
      rd = u_host.new_read(64'h0058_0000 + 256 * i, 64, firsts[$urandom_range(3, 0)],
                           lasts[$urandom_range(3, 0)]);
      u_host.queue_read(rd, 0);
      reads.push_back(rd);
    end
    start = $realtime;
    seen = 0;
    while (seen < reads.size() && $realtime - start < 5000.0) begin
      wait_ns(100.0);
      seen = 0;
      foreach (reads[i]) begin
        seen += reads[i].subs.size() == 1 && reads[i].subs[0].seen;
      end
    end
    foreach (reads[i]) begin
      if (reads[i].subs.size() == 1 && reads[i].subs[0].seen) begin
        by_slot[int'(reads[i].subs[0].fabric_tag[5:0])] = reads[i];
      end
    end
    if (seen < reads.size() || by_slot.size() != reads.size()) begin
      fail($sformatf("%0d of %0d reads sent with %0d distinct slots", seen, reads.size(),
                     by_slot.size()));
    end

    loaded = 0;
    for (int block = 0; block < 16; block++) begin
      read_c members [$];
      read_c touched [$];
      read_c filler;
      read_c follower;
      tlp_c group [$];
      bit complete;

      for (int j = 0; j < 4; j++) begin
        if (by_slot.exists(4 * block + j) && held_count(by_slot[4 * block + j]) > 0) begin
          members.insert($urandom_range(members.size(), 0), by_slot[4 * block + j]);
        end
      end
      filler = null;
      follower = null;
      for (int slot = 63; slot > 4 * block + 3; slot--) begin
        if (by_slot.exists(slot)) begin
          if (filler == null && held_count(by_slot[slot]) >= 3) begin
            filler = by_slot[slot];
          end else if (follower == null && held_count(by_slot[slot]) > 0) begin
            follower = by_slot[slot];
          end
        end
      end
      if (members.size() < 4 || filler == null || follower == null) begin
        continue;
      end
      loaded++;

      // Higher slots first, then the block
      u_host.tx_hold = 1;
      wait_ns(5.0);
      take_held(filler, 4, group);
      take_held(follower, 1, group);
      u_far.release_pieces(group);
      wait_accepted(group, 100.0);
      group.delete();
      foreach (members[m]) begin
        take_held(members[m], $urandom_range(held_count(members[m]), 1), group);
      end
      u_far.release_pieces(group);
      wait_accepted(group, 60.0);
      u_host.tx_hold = 0;

      // Every accepted byte reaches pcie_tx, and nothing more
      touched = members;
      touched.push_back(filler);
      touched.push_back(follower);
      start = $realtime;
      complete = 0;
      while (!complete && $realtime - start < 2000.0) begin
        wait_ns(10.0);
        complete = 1;
        foreach (touched[i]) begin
          if (touched[i].cursor != accepted_end(touched[i])) begin
            complete = 0;
          end
        end
      end
      foreach (touched[i]) begin
        if (touched[i].cursor != accepted_end(touched[i])) begin
          fail($sformatf("read %0d in slot %0d: data up to %0h delivered, accepted up to %0h",
                         touched[i].id, touched[i].subs[0].fabric_tag[5:0], touched[i].cursor,
                         accepted_end(touched[i])));
        end
      end
      wait_ns(100.0);
    end
    note($sformatf("%0d blocks of four loaded together", loaded));
    if (loaded < 4) begin
      fail($sformatf("only %0d blocks of four could be loaded together", loaded));
    end
    u_far.hold_completions = 0;
    u_far.release_held();
  endtask

  // Two one-TLP frames from the far end about ACK_DELAY apart, egress idle.
  // The gap is stepped across the cycle in which the control frame for the
  // first frame is built.
  task automatic ack_delay_race();
    note("two far-end frames 22 to 28 core cycles apart, egress idle");
    u_far.ack_timing_check = 1;
    for (int step = 0; step < 25; step++) begin
      tlp_c first;
      tlp_c second;
      first = make_write(64'h0038_0000 + 128 * step, 1, 16'h0200, 8'(2 * step), 740 + 2 * step);
      second = make_write(64'h0038_0040 + 128 * step, 1, 16'h0200, 8'(2 * step + 1),
                          741 + 2 * step);
      first.t_ready = $realtime;
      second.t_ready = $realtime + (22.0 + 0.25 * step) * core_period_ns;
      u_far.insert_tlp(first);
      u_far.insert_tlp(second);
      wait_ns(160.0 + 0.37 * step);
    end
    u_far.ack_timing_check = 0;
  endtask

  task automatic run_latency();
    int sizes [3] = '{32, 64, 256};
    int payloads [2] = '{1, 2};
    u_far.small_frames = 1;
    u_far.split_mode = 0;
    u_far.delay_min_ns = 0;
    u_far.delay_max_ns = 0;
    note("single short read: padded frame");
    u_host.queue_read(u_host.new_read(64'h0050_0000, 1, 4'h6, 4'h0), 0);
    wait_ns(2000.0);
    note("zero-length read");
    u_host.queue_read(u_host.new_read(64'h0050_0044, 1, 4'h0, 4'h0), 0);
    wait_ns(2000.0);
    foreach (payloads[p]) begin
      quiet_settings(REG_MAX_PAYLOAD, payloads[p]);
      foreach (sizes[s]) begin
        real posted;
        real completion;
        measure(sizes[s], posted, completion);
        $display("FIGURE latency_posted_%0dB_mps%0d_cycles %0.1f", sizes[s],
                 max_payload_bytes(payloads[p]), posted);
        $display("FIGURE latency_completion_%0dB_mps%0d_cycles %0.1f", sizes[s],
                 max_payload_bytes(payloads[p]), completion);
        $display("FIGURE latency_reorder_%0dB_mps%0d_cycles %0.1f", sizes[s],
                 max_payload_bytes(payloads[p]), completion - posted);
        if (completion - posted > 10.0) begin
          fail($sformatf("%0d-byte completion at max payload %0d: %0.1f core cycles behind a posted TLP of the same size, limit 10",
                         sizes[s], max_payload_bytes(payloads[p]), completion - posted));
        end
      end
    end
    ack_delay_race();
    block_of_four_together();
    drain();
    check_counters();
  endtask

  task automatic run_stalls();
    u_host.tx_drop_pct = 12;
    u_host.tx_drop_on_eop = 1;
    u_far.tx_drop_pct = 12;
    u_far.tx_drop_on_eop = 1;
    u_far.split_mode = 2;
    u_far.ack_bound_ns = 400.0;
    u_host.read_be_pct = 20;
    u_host.gap_pct = 5;
    u_far.read_pct = 10;
    u_far.message_pct = 5;
    traffic_mix(2, 1, 2, 1, 512, 3);
    u_host.write_dw_max = 128;
    u_far.write_dw = 40;
    wait_ns(8000.0);
    drain();
    check_counters();
  endtask

  // A completion of the host is not a posted TLP. After one has passed, reads
  // that queue behind posted writes while mac_tx is held must still follow
  // every write accepted before them.
  task automatic reads_behind_writes();
    real start;
    note("host completion, then reads behind posted writes with mac_tx held");
    u_far.send_read(64'h0009_0000, 4);
    start = $realtime;
    while (u_host.answerq.size() == 0 && $realtime - start < 3000.0) begin
      wait_ns(20.0);
    end
    wait_ns(200.0);
    u_far.tx_ready_rate = 0.0;
    u_host.sendq.push_back(make_write(64'h1_0048_0000, 128, 16'h0000, 8'h40, 800));
    for (int group = 0; group < 8; group++) begin
      for (int i = 0; i < 3; i++) begin
        u_host.sendq.push_back(make_write(64'h0048_1000 + 64 * (4 * group + i), 1, 16'h0000,
                                          8'(group), 801 + 4 * group + i));
      end
      u_host.queue_read(u_host.new_read(64'h0048_8000 + 256 * group, 1, 4'hF, 4'h0), 0);
    end
    wait_ns(400.0);
    u_far.tx_ready_rate = 0.919;
    drain();
  endtask

  // Every fabric completion of a sub-request accepted by the bridge
  function automatic bit sub_accepted(sub_c sub);
    bit any;
    any = 0;
    foreach (sub.rd.pieces[i]) begin
      if (sub.rd.pieces[i].sub == sub) begin
        any = 1;
        if (sub.rd.pieces[i].t_release < 0.0) begin
          return 0;
        end
      end
    end
    return any;
  endfunction

  task automatic wait_sub_accepted(sub_c sub);
    real start;
    start = $realtime;
    while (!sub_accepted(sub) && $realtime - start < 3000.0) begin
      wait_ns(5.0);
    end
    if (!sub_accepted(sub)) begin
      fail($sformatf("fabric completions of read %0d, sub-request %0d, not accepted within 3 us",
                     sub.rd.id, sub.index));
    end
  endtask

  // Posted TLPs that pass a waiting completion are counted however many
  // there are. The second sub-request of a 512-byte read is answered at once
  // and the first after 190 far-end writes have been sent on pcie_tx.
  task automatic completion_after_posted_flood();
    read_c rd;
    real start;
    longint posted_start;
    note("512-byte read, 190 far-end writes pass while its first sub-request is held");
    u_far.split_mode = 0;
    u_far.hold_completions = 1;
    rd = u_host.new_read(64'h0066_0000, 128, 4'hF, 4'hF);
    rd.attr = 2'b00;
    u_host.queue_read(rd, 0);
    start = $realtime;
    while (!(rd.subs.size() == 2 && rd.subs[0].seen && rd.subs[1].seen)
           && $realtime - start < 3000.0) begin
      wait_ns(20.0);
    end
    if (!(rd.subs.size() == 2 && rd.subs[0].seen && rd.subs[1].seen)) begin
      fail("sub-requests of the 512-byte read not sent");
      u_far.hold_completions = 0;
      u_far.release_held();
      return;
    end
    u_far.release_sub(rd.subs[1]);
    wait_sub_accepted(rd.subs[1]);
    posted_start = host_posted_seen;
    for (int i = 0; i < 190; i++) begin
      tlp_c write;
      write = make_write(64'h0068_0000 + 64 * i, 1, 16'h0200, 8'(i), 760 + i);
      write.t_ready = $realtime;
      u_far.insert_tlp(write);
    end
    start = $realtime;
    while (host_posted_seen - posted_start < 190 && $realtime - start < 5000.0) begin
      wait_ns(50.0);
    end
    u_far.hold_completions = 0;
    u_far.release_held();
    wait_sub_accepted(rd.subs[0]);
    start = $realtime;
    while (!rd.done && $realtime - start < 1000.0) begin
      wait_ns(10.0);
    end
    if (!rd.done) begin
      fail($sformatf("read %0d not completed 1 us after its last data, %0d posted TLPs sent while it waited",
                     rd.id, host_posted_seen - posted_start));
      // More posted traffic lets the run go on
      for (int i = 0; i < 80; i++) begin
        tlp_c write;
        write = make_write(64'h0069_0000 + 64 * i, 1, 16'h0200, 8'(i), 960 + i);
        write.t_ready = $realtime;
        u_far.insert_tlp(write);
      end
    end
    settle("completion after 190 posted TLPs");
  endtask

  task automatic run_ordering();
    real start;
    reads_behind_writes();
    completion_after_posted_flood();
    u_far.ro_pct = 30;
    u_far.split_mode = 2;
    u_far.read_pct = 20;
    u_far.message_pct = 10;
    u_far.write_dw = 8;
    u_far.ack_check = 0;
    traffic_mix(2, 8, 2, 16, 256, 4);
    note("pcie_tx held in bursts");
    for (int i = 0; i < 20; i++) begin
      u_host.tx_hold = 1;
      wait_ns(40.0 + 3 * i);
      u_host.tx_hold = 0;
      wait_ns(150.0);
    end

    // Long enough for an owed ACK to wait past every ACK_DELAY
    note("mac_tx held");
    for (int i = 0; i < 3; i++) begin
      u_far.tx_ready_rate = 0.0;
      wait_ns(400.0);
      u_far.tx_ready_rate = 0.919;
      wait_ns(600.0);
    end

    note("every tag in use, host keeps reading, completions and writes must pass");
    u_far.hold_completions = 1;
    u_host.read_dw = 64;
    u_host.read_dw_max = 0;
    u_host.read_backlog = 12;
    u_host.max_open_reads = 400;
    u_host.np_allowance = 8;
    u_far.read_pct = 50;
    u_far.write_backlog = 2;
    u_host.wait_limit_ns = 4000.0;
    start = $realtime;
    while (!u_host.np_stop_view && $realtime - start < 8000.0) begin
      wait_ns(100.0);
    end
    if (!u_host.np_stop_view) begin
      fail("pcie_rx_np_stop never rose with every tag in use");
    end
    begin
      longint passed_before;
      passed_before = u_far.egress_passthrough_seen;
      wait_ns(4000.0);
      if (u_far.egress_passthrough_seen - passed_before < 20) begin
        fail("posted TLPs and completions stopped behind blocked reads");
      end
    end
    u_far.hold_completions = 0;
    u_far.release_held();
    u_host.read_backlog = 2;
    wait_ns(3000.0);
    drain();
    check_counters();
  endtask

  task automatic non_default_settings();
    drain();
    u_far.pause_new = 1;
    wait_ns(300.0);
    set_reg(REG_MAC_DST_LO, 32'h5566_7788);
    set_reg(REG_MAC_DST_HI, 32'h0000_0A22);
    set_reg(REG_MAC_SRC_LO, 32'h1122_3344);
    set_reg(REG_MAC_SRC_HI, 32'h0000_0A11);
    set_reg(REG_ETHERTYPE, 32'h0000_88A6);
    set_reg(REG_BRIDGE_ID, 32'h0000_0ABC);
    set_reg(REG_MAX_PAYLOAD, 0);
    set_reg(REG_MAX_FRAME_BEATS, 11);
    set_reg(REG_ACK_DELAY, 30);
    wait_ns(600.0);
    u_far.pause_new = 0;
  endtask

  // STATUS in the first APB access after a minimum core reset, taken with
  // reads outstanding
  task automatic status_after_core_reset();
    logic [31:0] status;
    u_apb.read(REG_STATUS, status);
    if (status[11:4] == 0) begin
      fail($sformatf("STATUS %08h shows no tags in use before the core reset", status));
    end
    pulse_resets(1, 0, 0);
    u_apb.read(REG_STATUS, status);
    note($sformatf("STATUS %08h in the first access after the core reset", status));
    if (status[1:0] != 2'b00 || status[11:4] != 0) begin
      fail($sformatf("STATUS %08h in the first access after a core reset: link up %0d, settings loaded %0d, %0d tags in use, expected 0, 0, 0",
                     status, status[0], status[1], status[11:4]));
    end
  endtask

  // Far-end restart whose INIT_ACK is lost, then a minimum core reset of
  // the bridge 0 to 200 ns later. Both ends are then in INIT with different
  // sessions, and the bridge as the higher end must answer.
  task automatic reset_during_start();
    real offsets [4] = '{0.0, 70.0, 140.0, 200.0};
    real start;
    bit up;
    settle("before the link-start phase");
    note("bridge MAC_SRC raised above the far end's");
    u_far.pause_new = 1;
    wait_ns(100.0);
    set_reg(REG_MAC_SRC_HI, 32'h0000_0A33);
    wait_ns(200.0);
    u_far.pause_new = 0;
    u_far.loop_ns = 100.0;
    foreach (offsets[i]) begin
      note($sformatf("far-end restart, INIT_ACK lost, core reset %0.0f ns later", offsets[i]));
      u_far.lose_init_acks = 1;
      u_far.init_ack_lost_ns = -1.0;
      u_far.send_init();
      start = $realtime;
      while (u_far.init_ack_lost_ns < 0.0 && $realtime - start < 3000.0) begin
        @(negedge eth_clk);
      end
      if (u_far.init_ack_lost_ns < 0.0) begin
        fail("no INIT_ACK from the bridge after the far end's INIT");
        u_far.lose_init_acks = 0;
        break;
      end
      wait_ns(offsets[i]);
      pulse_resets(1, 0, 0);
      wait_both_up(5000.0, up);
      if (!up) begin
        fail($sformatf("link not up 5 us after a core reset %0.0f ns after the lost INIT_ACK: bridge sends INIT of session %0d, far end of %0d",
                       offsets[i], u_far.last_init_session, session));
        // A power-on of both ends lets the run go on
        u_far.far_power_on();
        pulse_resets(1, 1, 1);
        wait_link(5000.0);
        break;
      end
      wait_ns(300.0);
    end
    u_far.loop_ns = 600.0;
  endtask

  task automatic wait_far_up(real limit_ns, output bit up);
    real start;
    start = $realtime;
    while (!u_far.far_up() && $realtime - start < limit_ns) begin
      @(negedge eth_clk);
    end
    up = u_far.far_up();
  endtask

  // Three core resets of the far end within one link start, with the far
  // end's posted writes offered throughout. Its frames without INIT flags
  // are lost while the bridge answers its first INIT, so its second INIT,
  // of the bridge's own session, reaches the bridge in ANSWER about 450 ns
  // before the bridge's second INIT_ACK repeat is due. The third reset falls
  // before that repeat would reach the far end, and the INIT after it is
  // lost. Every posted TLP that the far end frames after its last start
  // must then reach pcie_tx once and in order. The far end's record of what
  // it framed is compared with pcie_tx directly, because the model of the
  // bridge would count frames lost to a one-sided restart as duplicates.
  task automatic far_resets_in_one_start(string order);
    real repeat_ns;
    real arrival_ns;
    int  starts;
    int  checked;
    int  missing;
    int  doubled;
    int  reordered;
    int  first_missing_seq;
    int  last_at;
    int  write_dw;
    bit  up;
    settle("before the three far-end resets");
    note($sformatf("three far-end core resets in one link start, bridge the %s end", order));
    write_dw = u_far.write_dw;
    u_far.write_dw = 32;
    u_far.write_backlog = 4;
    wait_ns(500.0);

    // first reset, its plain frames lost while the bridge answers
    u_far.plain_dropped = 0;
    u_far.drop_plain_frames = 1;
    u_far.far_core_reset();
    wait_far_up(3000.0, up);
    if (!up || !u_far.dut_wait_non_init) begin
      fail($sformatf("far end up %0d and bridge answering %0d after the far end's first reset, both expected",
                     up, u_far.dut_wait_non_init));
    end

    // second reset, INIT of the bridge's session to the answering bridge
    repeat_ns = u_far.adopted_ack_ns + 2048.0 * core_period_ns;
    arrival_ns = repeat_ns + u_far.loop_ns;
    note($sformatf("bridge answered at %0.1f ns, its second INIT_ACK repeat is due at %0.1f ns",
                   u_far.adopted_ack_ns, repeat_ns));
    if ($realtime < repeat_ns - 450.0) begin
      wait_ns(repeat_ns - 450.0 - $realtime);
    end
    note($sformatf("%0d far-end frames without INIT flags lost while the bridge answered",
                   u_far.plain_dropped));
    u_far.drop_plain_frames = 0;
    u_far.far_core_reset();
    wait_far_up(3000.0, up);
    if (!up) begin
      fail("far end not up 3 us after its second reset");
    end

    // third reset ahead of the INIT_ACK repeat, its INIT lost
    if ($realtime > arrival_ns - 110.0) begin
      fail($sformatf("far end up again %0.1f ns before the INIT_ACK repeat could arrive, too late for the case",
                     arrival_ns - $realtime));
    end else begin
      wait_ns(arrival_ns - 80.0 - $realtime);
    end
    note($sformatf("far end reset a third time, the bridge expects its seq %0d",
                   u_far.dut_expected));
    if (u_far.dut_wait_non_init || u_far.dut_expected == 0) begin
      fail("bridge not up with far-end frames accepted before the far end's third reset");
    end
    u_far.sent_log.delete();
    u_far.sent_log_start.delete();
    u_far.sent_log_seq.delete();
    u_far.log_sent = 1;
    u_host.tx_log.delete();
    u_host.tx_logging = 1;
    starts = u_far.far_starts;
    u_far.drop_inits = 1;
    u_far.far_core_reset();
    wait_both_up(5000.0, up);
    if (!up) begin
      fail("link not up 5 us after the far end's third reset");
    end
    wait_ns(800.0);
    drain();
    u_far.log_sent = 0;
    u_host.tx_logging = 0;
    u_far.write_dw = write_dw;

    // far-end record against pcie_tx
    if (u_far.far_starts != starts + 1) begin
      fail($sformatf("far end started %0d times after its third reset, once expected",
                     u_far.far_starts - starts));
    end
    checked = 0;
    missing = 0;
    doubled = 0;
    reordered = 0;
    first_missing_seq = -1;
    last_at = -1;
    foreach (u_far.sent_log[i]) begin
      int hits;
      int at;
      if (u_far.sent_log_start[i] != u_far.far_starts) begin
        continue;
      end
      checked++;
      hits = 0;
      at = -1;
      foreach (u_host.tx_log[j]) begin
        if (same_dw(u_far.sent_log[i], u_host.tx_log[j])) begin
          hits++;
          if (at < 0) begin
            at = j;
          end
        end
      end
      if (hits == 0) begin
        missing++;
        if (first_missing_seq < 0) begin
          first_missing_seq = u_far.sent_log_seq[i];
        end
        continue;
      end
      if (hits > 1) begin
        doubled++;
      end
      if (at < last_at) begin
        reordered++;
      end
      last_at = at;
    end
    note($sformatf("%0d posted TLPs framed by the far end after its last start, session %0d",
                   checked, session));
    if (checked == 0) begin
      fail("far end framed no posted TLP after its last start");
    end
    if (missing > 0) begin
      fail($sformatf("%0d of %0d posted TLPs framed by the far end after its last start never reached pcie_tx, the first in frame %0d",
                     missing, checked, first_missing_seq));
    end
    if (doubled > 0 || reordered > 0) begin
      fail($sformatf("of %0d posted TLPs framed by the far end after its last start, %0d reached pcie_tx twice and %0d out of order",
                     checked, doubled, reordered));
    end
  endtask

  task automatic run_reset_core();
    int old_slots[$];
    int new_slots[$];
    u_far.timeout_is_error = 0;
    non_default_settings();
    u_far.replay_allowed = 1;
    u_far.split_mode = 2;

    // ACK lost after the link start
    note("core reset on an idle link, first ACK after the start lost");
    u_far.drop_dut_controls = 1;
    pulse_resets(1, 0, 0);
    wait_link(5000.0);
    wait_ns(2500.0);
    if (u_far.drop_dut_controls != 0) begin
      fail("no control frame from the bridge after it adopted the INIT_ACK");
    end
    if (!u_far.far_up()) begin
      fail("repeated INIT_ACK drew no ACK from the bridge");
    end
    traffic_mix(0, 32, 0, 16, 512, 2);
    wait_ns(1000.0);
    drain();

    // INIT_ACK repeated to an up bridge
    note("repeat of the INIT_ACK to an up bridge");
    u_far.write_backlog = 1;
    u_host.write_backlog = 1;
    wait_ns(1000.0);
    u_far.repeat_init_ack();
    wait_ns(1500.0);

    note("core reset alone in mid-traffic, far end misses the first INIT");
    traffic_mix(2, 32, 2, 16, 512, 3);
    wait_ns(1500.0);
    u_far.ignore_inits = 1;
    pulse_resets(1, 0, 0);
    wait_link(5000.0);
    wait_ns(3000.0);

    // Stale INIT_ACK after a second reset
    note("core reset, far end answers the first of two INITs and holds the second answer");
    u_far.park_answers = 1;
    pulse_resets(1, 0, 0);
    wait_link(5000.0);
    wait_ns(2000.0);
    if (u_far.stale_ack == null) begin
      fail("far end holds no INIT_ACK for the second INIT");
    end
    note("core reset again, held INIT_ACK delivered at the first INIT");
    u_far.ignore_inits = 1;
    pulse_resets(1, 0, 0);
    wait_link(5000.0);
    wait_ns(2500.0);

    // Completion of a read from before a core reset
    note("completion of a read issued before a core reset");
    drain();
    u_far.hold_completions = 1;
    u_host.max_open_reads = 2;
    u_host.read_dw = 16;
    u_host.read_dw_max = 0;
    u_host.read_backlog = 2;
    wait_ns(1500.0);
    u_host.read_backlog = 0;
    foreach (u_far.tag_busy[slot]) begin
      if (u_far.tag_busy[slot]) begin
        old_slots.push_back(slot);
      end
    end
    if (old_slots.size() == 0) begin
      fail("no read outstanding before the core reset");
    end
    status_after_core_reset();
    wait_link(5000.0);
    wait_ns(500.0);

    // new reads until an old slot is taken again
    u_host.max_open_reads = 64;
    u_host.read_backlog = 2;
    for (int i = 0; i < 40; i++) begin
      bit taken;
      wait_ns(100.0);
      taken = 0;
      foreach (old_slots[j]) begin
        taken |= u_far.tag_busy[old_slots[j]];
      end
      if (taken) begin
        break;
      end
    end
    u_host.read_backlog = 0;
    wait_ns(500.0);
    foreach (old_slots[i]) begin
      if (u_far.tag_busy[old_slots[i]]) begin
        new_slots.push_back(old_slots[i]);
      end
    end
    note($sformatf("slots %p held before the reset, %p of them taken again", old_slots,
                   new_slots));
    u_far.hold_completions = 0;
    u_far.release_held();
    drain();
    u_apb.write(REG_SNAPSHOT, 32'h1);
    check_counter(REG_CNT_UNKNOWN_TAG, exp_unknown_tag, "CNT_UNKNOWN_TAG", 1);
    if (exp_unknown_tag == 0) begin
      fail("no completion of the old session reached the bridge");
    end
    u_host.max_open_reads = 512;

    // Far-end INIT, repeated while the bridge answers. Reads of one
    // sub-request follow the mixed reads, so that every slot is taken when
    // the INIT arrives and each must be ended and freed.
    note("INIT from the far end with every slot outstanding, repeated once");
    u_far.hold_completions = 1;
    u_host.read_dw = 16;
    u_host.read_dw_max = 512;
    u_host.read_backlog = 3;
    wait_ns(1500.0);
    u_host.read_backlog = 0;
    for (int i = 0; i < 48; i++) begin
      u_host.queue_read(u_host.new_read(64'h0074_0000 + 256 * i, 16, 4'hF, 4'hF), 0);
    end
    begin
      int held;
      int last_held;
      last_held = -1;
      for (int i = 0; i < 10; i++) begin
        wait_ns(500.0);
        held = u_far.tags_held();
        if (held == last_held) begin
          break;
        end
        last_held = held;
      end
      if (held < 48) begin
        fail($sformatf("%0d fabric tags outstanding before the far-end INIT, expected 48 or more",
                       held));
      end
    end
    u_far.send_init();
    wait_ns(200.0);
    u_far.control_queue.push_back(u_far.init_frame());
    wait_ns(3000.0);
    if (reads_aborted == 0) begin
      fail("no read ended with Completer Abort after INIT");
    end
    note($sformatf("%0d reads aborted", reads_aborted));
    u_far.hold_completions = 0;
    u_far.release_held();
    drain();
    begin
      logic [31:0] status;
      u_apb.read(REG_STATUS, status);
      if (status[11:4] != 0) begin
        fail($sformatf("STATUS shows %0d tags in use after the aborted reads drained",
                       status[11:4]));
      end
    end

    // The far end times its INIT_ACK from the bridge's first INIT and its own
    // measured reply delay. An INIT repeat after the answer shows that the
    // adoption came after the repeat started, so the offset steps back and
    // forth across that cycle.
    note("INIT_ACK adopted in the cycle in which the bridge repeats INIT");
    begin
      real offset;
      int late;
      offset = -1.0;
      late = 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        u_far.timed_answer = 1;
        u_far.answer_offset_ns = offset;
        u_far.timed_sent_ns = -1.0;
        u_far.inits_after_timed = 0;
        pulse_resets(1, 0, 0);
        wait_link(5000.0);
        wait_ns(800.0);
        note($sformatf("answer offset %0.2f ns: %0d INIT after the INIT_ACK", offset,
                       u_far.inits_after_timed));
        if (u_far.inits_after_timed > 0) begin
          late++;
          offset -= 0.3;
        end else begin
          offset += 0.3;
        end
      end
      if (late == 0 || late == 8) begin
        fail($sformatf("INIT_ACK timing never crossed the INIT repeat (%0d of 8 late)", late));
      end
    end
    far_resets_in_one_start("lower");
    reset_during_start();
    far_resets_in_one_start("higher");

    traffic_mix(2, 32, 2, 16, 512, 3);
    wait_ns(2000.0);
    drain();
    counters_exact = 0;
    check_counters();
  endtask

  task automatic run_reset_eth_apb();
    logic [31:0] value;
    u_far.timeout_is_error = 0;
    non_default_settings();
    u_far.split_mode = 2;
    u_far.ack_check = 0;
    traffic_mix(2, 32, 2, 16, 512, 3);
    wait_ns(2500.0);
    for (int offset = 0; offset < 3; offset++) begin
      note($sformatf("eth reset alone, %0d eth cycles after a mac_tx frame start", offset));
      while (!(mac_tx_valid && mac_tx_sop)) begin
        @(negedge eth_clk);
      end
      repeat (offset) @(negedge eth_clk);
      pulse_resets(0, 1, 0);
      wait_ns(4000.0);
    end

    // With mac_tx held the transmit FIFO fills, so the reset cuts a frame
    // that the core is still writing and whose rest must not follow.
    note("eth reset with mac_tx held and the transmit FIFO full");
    u_far.tx_ready_rate = 0.0;
    wait_ns(200.0);
    pulse_resets(0, 1, 0);
    u_far.tx_ready_rate = 0.919;
    wait_ns(4000.0);
    drain();
    check_counters();

    note("APB reset alone in mid-traffic");
    quiet_settings(REG_MAX_FRAME_BEATS, 8);
    set_reg(REG_BRIDGE_ID, 32'h0000_0100);
    set_reg(REG_MAC_DST_LO, 32'h0000_0002);
    set_reg(REG_MAC_DST_HI, 32'h0000_0200);
    set_reg(REG_MAC_SRC_LO, 32'h0000_0001);
    set_reg(REG_MAC_SRC_HI, 32'h0000_0200);
    set_reg(REG_ETHERTYPE, 32'h0000_88B5);
    wait_ns(500.0);
    traffic_mix(2, 32, 2, 256, 1024, 3);
    u_far.split_mode = 0;
    wait_ns(2000.0);
    pulse_resets(0, 0, 1);
    u_apb.read(REG_MAX_PAYLOAD, value);
    if (value != 1) begin
      fail($sformatf("MAX_PAYLOAD %0d after APB reset, expected 1", value));
    end
    u_apb.read(REG_MAX_FRAME_BEATS, value);
    if (value != 18) begin
      fail($sformatf("MAX_FRAME_BEATS %0d after APB reset, expected 18", value));
    end
    u_apb.read(REG_ACK_DELAY, value);
    if (value != 24) begin
      fail($sformatf("ACK_DELAY %0d after APB reset, expected 24", value));
    end
    wait_ns(4000.0);
    if (u_host.largest_completion < 256) begin
      fail($sformatf("largest completion %0d bytes after APB reset, max payload 256 expected back",
                     u_host.largest_completion));
    end
    drain();
    check_counters();
  endtask

  // Far-end INIT while six 512-byte writes arrive back to back on pcie_rx,
  // stepped across the first write
  task automatic restart_during_tlp();
    bit up;
    u_far.loop_ns = 100.0;
    for (int position = 0; position < 6; position++) begin
      real lead;
      lead = 4.5 - 1.5 * position;
      note($sformatf("far-end INIT %0.1f ns after six 512-byte writes are queued on pcie_rx", lead));
      if (lead < 0.0) begin
        u_far.send_init();
        wait_ns(-lead);
      end
      for (int i = 0; i < 6; i++) begin
        u_host.sendq.push_back(make_write(64'h0064_0000 + 1024 * (6 * position + i), 128,
                                          16'h0000, 8'(i), 980 + 6 * position + i));
      end
      if (lead >= 0.0) begin
        wait_ns(lead);
        u_far.send_init();
      end
      wait_both_up(5000.0, up);
      if (!up) begin
        fail($sformatf("link not up 5 us after a far-end INIT %0.1f ns after 512-byte writes were queued",
                       lead));
        pulse_resets(1, 0, 0);
        wait_link(5000.0);
        break;
      end
      while (u_host.sendq.size() > 0 || u_host.current != null) begin
        wait_ns(20.0);
      end
      wait_ns(100.0);
    end
    u_far.loop_ns = 600.0;
  endtask

  // Power-on of the bridge alone, the far end running, with its MAC_DST
  // written again after the release. Far-end frames queued during the
  // power-on are lost, as on the wire.
  task automatic power_on_bridge(real length_ns, logic [47:0] far_mac);
    @(negedge eth_clk);
    reset_starts(1, 1, 1);
    core_rst_n = 0;
    eth_rst_n = 0;
    apb_rst_n = 0;
    cfg_mac_dst = far_mac;
    wait_ns(length_ns);
    @(negedge apb_clk);
    core_rst_n = 1;
    eth_rst_n = 1;
    apb_rst_n = 1;
    u_far.control_queue.delete();
    set_defaults();
    cfg_mac_dst = far_mac;
    u_apb.allow_waits = 8;
    u_far.default_address_until_ns = $realtime + 300.0;
    set_reg(REG_MAC_DST_LO, far_mac[31:0]);
    set_reg(REG_MAC_DST_HI, {16'h0000, far_mac[47:32]});
    counters_exact = 1;
    last_disturb_ns = $realtime;
  endtask

  function automatic bit first_sub_seen(read_c rd);
    return rd.subs.size() > 0 && rd.subs[0].seen;
  endfunction

  task automatic wait_first_sub(read_c rd, string name, output bit seen);
    real start;
    start = $realtime;
    seen = first_sub_seen(rd);
    while (!seen && $realtime - start < 3000.0) begin
      wait_ns(10.0);
      seen = first_sub_seen(rd);
    end
    if (!seen) begin
      fail($sformatf("%s: sub-request of read %0d not seen on mac_tx within 3 us", name, rd.id));
    end
  endtask

  // The far host holds the completion of a read of session 1 across three
  // far-end restarts. The bridge, as the higher end, is then powered on
  // while the far end waits in INIT with session 3, and a new read takes the
  // same slot. The held completion must be dropped as stale.
  // The far end's address is placed below the bridge's reset MAC_SRC, so
  // that the bridge is the higher end from its first frame and its frames to
  // the reset MAC_DST are discarded before the settings arrive.
  task automatic power_on_reuses_session();
    real offsets [3] = '{0.0, 40.0, 100.0};
    logic [47:0] far_mac = 48'h0200_0000_0000;
    bit up;
    bit seen;
    u_far.split_mode = 0;
    foreach (offsets[i]) begin
      read_c first;
      read_c second;
      tlp_c stale [$];
      int slot;
      longint unknown_before;
      real start;
      real stale_ns;
      logic [9:0] stale_tag;
      logic [31:0] count;
      stale.delete();

      // both ends powered on, the bridge answers
      note($sformatf("power-on case, offset %0.0f ns: both ends powered on", offsets[i]));
      u_far.far_power_on();
      power_on_bridge(1000.0, far_mac);
      wait_ns(200.0);
      u_far.send_init();
      wait_both_up(5000.0, up);
      if (!up || session != 1) begin
        fail($sformatf("power-on of both ends: link up %0d in session %0d, expected session 1",
                       up, session));
        continue;
      end

      // first read, its completion held by the far host
      u_far.hold_completions = 1;
      first = u_host.new_read(64'h0076_0000 + 64'(4096 * i), 64, 4'hF, 4'hF);
      first.tc = 3'd2;
      u_host.queue_read(first, 0);
      wait_first_sub(first, "power-on case", seen);
      if (!seen) begin
        continue;
      end
      slot = int'(first.subs[0].fabric_tag[5:0]);
      stale_tag = first.subs[0].fabric_tag;

      // two far-end restarts, each answered by the bridge
      for (int restart = 0; restart < 2; restart++) begin
        u_far.send_init();
        wait_both_up(5000.0, up);
        if (!up) begin
          fail($sformatf("link not up 5 us after far-end restart %0d", restart + 1));
        end
      end
      if (!first.done || first.cursor == first.end_byte) begin
        fail($sformatf("read %0d not ended with Completer Abort by the far-end restart",
                       first.id));
      end
      if (session != 3) begin
        fail($sformatf("session %0d after two far-end restarts, expected 3", session));
      end

      // third restart, INIT_ACK lost, bridge powered on
      u_far.lose_init_acks = 1;
      u_far.init_ack_lost_ns = -1.0;
      u_far.send_init();
      start = $realtime;
      while (u_far.init_ack_lost_ns < 0.0 && $realtime - start < 3000.0) begin
        @(negedge eth_clk);
      end
      if (u_far.init_ack_lost_ns < 0.0) begin
        fail("no INIT_ACK from the bridge after the far end's third restart");
        u_far.lose_init_acks = 0;
      end
      wait_ns(offsets[i]);
      note($sformatf("bridge powered on %0.1f ns after its INIT_ACK was lost",
                     $realtime - u_far.init_ack_lost_ns));
      power_on_bridge(1000.0, far_mac);
      wait_both_up(6000.0, up);
      if (!up) begin
        fail($sformatf("link not up 6 us after the bridge's power-on %0.0f ns after the lost INIT_ACK",
                       offsets[i]));
        continue;
      end
      note($sformatf("link up again in session %0d", session));

      // new read in the same slot
      second = u_host.new_read(64'h0077_0000 + 64'(4096 * i), 64, 4'hF, 4'hF);
      second.tc = 3'd5;
      u_host.queue_read(second, 0);
      wait_first_sub(second, "power-on case", seen);
      if (!seen) begin
        continue;
      end
      if (int'(second.subs[0].fabric_tag[5:0]) != slot) begin
        fail($sformatf("new read took slot %0d, the held completion is for slot %0d, so the case does not apply",
                       second.subs[0].fabric_tag[5:0], slot));
      end

      // held completion of the first read, in the next frame
      take_held(first, first.pieces.size(), stale);
      if (stale.size() == 0) begin
        fail("far host holds no completion of the first read");
        continue;
      end
      unknown_before = exp_unknown_tag;
      u_far.release_pieces(stale);
      start = $realtime;
      while (exp_unknown_tag < unknown_before + stale.size() && $realtime - start < 3000.0) begin
        wait_ns(1.0);
      end
      if (exp_unknown_tag < unknown_before + stale.size()) begin
        fail($sformatf("held completion of read %0d not delivered within 3 us", first.id));
      end
      stale_ns = $realtime;
      note($sformatf("completion with tag %03h (session %0d, slot %0d) of read %0d delivered",
                     stale_tag, stale_tag[9:6], slot, first.id));
      wait_ns(300.0);
      if (second.completions > 0) begin
        fail($sformatf("read %0d (TC %0d) completed on pcie_tx %0.1f ns after the frame with the stale completion of tag %03h, before its own completion was sent",
                       second.id, second.tc, second.t_done - stale_ns, stale_tag));
      end
      u_apb.write(REG_SNAPSHOT, 32'h1);
      u_apb.read(REG_CNT_UNKNOWN_TAG, count);
      if (count != 32'(exp_unknown_tag)) begin
        fail($sformatf("stale completion with tag %03h not dropped: CNT_UNKNOWN_TAG reads %0d, expected %0d",
                       stale_tag, count, exp_unknown_tag));
      end

      // completion of the new read
      u_far.release_sub(second.subs[0]);
      wait_read(second, 3000.0, "power-on case");
      if (second.cursor != second.end_byte) begin
        fail($sformatf("read %0d ended without its data", second.id));
      end else begin
        note($sformatf("read %0d done, tag %03h", second.id, second.subs[0].fabric_tag));
      end
      u_far.hold_completions = 0;
      drain();
    end
    u_far.split_mode = 2;
    check_counters();
  endtask

  task automatic run_reset_all();
    real start;
    logic [31:0] value;
    u_far.timeout_is_error = 0;
    u_far.replay_allowed = 1;
    u_far.split_mode = 2;
    u_far.ack_check = 0;
    restart_during_tlp();
    traffic_mix(2, 32, 3, 16, 512, 3);
    wait_ns(1000.0 + $urandom_range(2000, 0));
    note("all resets together from a running state");
    pulse_resets(1, 1, 1);
    wait_link(5000.0);
    for (int i = 0; i < 11; i++) begin
      u_apb.read_check(12'(4 * i), (i == 0) ? 32'h7EB0_0100 : reset_value(i), "register after reset");
    end
    wait_ns(2000.0);

    note("core reset in each cycle of a settings transfer");
    for (int offset = 0; offset < 8; offset++) begin
      int payload;
      payload = (offset % 2 == 0) ? 0 : 2;
      // The core takes the new value only after the settings handshake, so
      // until the reset either value may be in use.
      u_apb.write(REG_MAX_PAYLOAD, payload);
      cfg_max_payload = 2;
      repeat (offset) @(negedge core_clk);
      pulse_resets(1, 0, 0);
      cfg_max_payload = payload;
      u_host.largest_completion = 0;
      wait_link(5000.0);
      wait_ns(1500.0);
      u_apb.read(REG_MAX_PAYLOAD, value);
      if (value != payload) begin
        fail($sformatf("MAX_PAYLOAD reads %0d after core reset, expected %0d", value, payload));
      end
      if (u_host.largest_completion > max_payload_bytes(payload)) begin
        fail("completion larger than the max payload written before the core reset");
      end
    end

    note("eth reset in each cycle of a frame crossing");
    for (int offset = 0; offset < 4; offset++) begin
      while (!(mac_rx_valid && mac_rx_ready && mac_rx_eop)) begin
        @(negedge eth_clk);
      end
      repeat (offset) @(negedge eth_clk);
      pulse_resets(0, 1, 0);
      wait_ns(3000.0);
    end
    drain();
    counters_exact = 0;
    check_counters();
    power_on_reuses_session();
  endtask

  function automatic logic [31:0] reset_value(int index);
    logic [31:0] values [11] = '{32'h7EB0_0100, 32'h0000_0002, 32'h0000_0200, 32'h0000_0001,
                                 32'h0000_0200, 32'h0000_88B5, 32'h0000_0001, 32'd18, 32'd24,
                                 32'd2048, 32'h0000_0100};
    return values[index];
  endfunction

  task automatic check_rw(logic [11:0] address, logic [31:0] mask, string name);
    logic [31:0] value;
    logic [31:0] pattern;
    for (int i = 0; i < 3; i++) begin
      pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0000_0000 : $urandom();
      u_apb.write(address, pattern);
      u_apb.read(address, value);
      if (value !== (pattern & mask)) begin
        fail($sformatf("%s: wrote %08h, read %08h, expected %08h", name, pattern, value,
                       pattern & mask));
      end
    end
  endtask

  // With test_mode high every domain runs on scan_clk. The SNAPSHOT write
  // completes only if the core domain is clocked too.
  task automatic test_mode_access();
    logic [31:0] value;
    note("test mode with the functional clocks stopped, APB on scan_clk");
    functional_clocks = 0;
    wait_ns(12.0);
    test_mode = 1;
    wait_ns(2.0);
    scan_clock = 1;
    u_apb.write(REG_SNAPSHOT, 32'h1);
    u_apb.read_check(REG_CNT_READS, 32'(exp_reads), "CNT_READS in test mode");
    u_apb.read(REG_STATUS, value);
    if (value[1:0] != 2'b11) begin
      fail($sformatf("STATUS %08h in test mode: link up and settings loaded expected", value));
    end
    scan_clock = 0;
    wait_ns(12.0);
    test_mode = 0;
    wait_ns(2.0);
    functional_clocks = 1;
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [11:0] unmapped [7] = '{12'h02C, 12'h038, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
    traffic_mix(1, 16, 1, 16, 64, 1);
    wait_ns(1500.0);
    drain();
    check_counters();
    u_far.pause_new = 1;
    u_far.ack_check = 0;
    wait_ns(300.0);
    test_mode_access();

    note("reset values");
    for (int i = 0; i < 11; i++) begin
      u_apb.read_check(12'(4 * i), reset_value(i), $sformatf("register %03h", 4 * i));
    end
    u_apb.read_check(12'h003, 32'h7EB0_0100, "ID at 003");

    note("read and write masks");
    check_rw(REG_MAC_DST_LO, 32'hFFFF_FFFF, "MAC_DST_LO");
    check_rw(REG_MAC_DST_HI, 32'h0000_FFFF, "MAC_DST_HI");
    check_rw(REG_MAC_SRC_LO, 32'hFFFF_FFFF, "MAC_SRC_LO");
    check_rw(REG_MAC_SRC_HI, 32'h0000_FFFF, "MAC_SRC_HI");
    check_rw(REG_ETHERTYPE, 32'h0000_FFFF, "ETHERTYPE");
    check_rw(REG_ACK_DELAY, 32'h0000_00FF, "ACK_DELAY");
    check_rw(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, "REPLAY_TIMEOUT");
    check_rw(REG_BRIDGE_ID, 32'h0000_FFFF, "BRIDGE_ID");

    note("clamping");
    for (int code = 0; code < 4; code++) begin
      u_apb.write(REG_MAX_PAYLOAD, 32'hFFFF_FFF0 | code);
      u_apb.read_check(REG_MAX_PAYLOAD, (code == 3) ? 2 : code, "MAX_PAYLOAD");
    end
    for (int beats = 0; beats < 32; beats++) begin
      u_apb.write(REG_MAX_FRAME_BEATS, 32'hFFFF_FFE0 | beats);
      u_apb.read_check(REG_MAX_FRAME_BEATS, (beats < 4) ? 4 : (beats > 18) ? 18 : beats,
                       "MAX_FRAME_BEATS");
    end
    u_apb.write(REG_ACK_DELAY, 0);
    u_apb.read_check(REG_ACK_DELAY, 0, "ACK_DELAY");

    note("pslverr on read-only and unmapped registers");
    u_apb.write(REG_ID, 32'h1234_5678, 1);
    u_apb.read_check(REG_ID, 32'h7EB0_0100, "ID after write");
    u_apb.write(REG_STATUS, 32'hFFFF_FFFF, 1);
    for (logic [11:0] address = REG_CNT_TX_FRAMES; address <= REG_CNT_READS; address += 4) begin
      u_apb.read(address, value);
      u_apb.write(address, ~value, 1);
    end
    foreach (unmapped[i]) begin
      u_apb.read(unmapped[i], value, 1);
      u_apb.write(unmapped[i], 32'hA5A5_A5A5, 1);
    end
    u_apb.read(REG_SNAPSHOT, value);
    if (value != 0) begin
      fail("SNAPSHOT reads non-zero");
    end

    note("restore the settings and run traffic");
    for (int i = 1; i < 11; i++) begin
      u_apb.write(12'(4 * i), reset_value(i));
    end
    set_defaults();
    wait_ns(500.0);
    u_far.pause_new = 0;
    u_host.error_pct = 10;
    traffic_mix(2, 16, 2, 16, 128, 2);
    wait_ns(2500.0);
    u_host.error_pct = 0;
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    real period;
    period = 0.8889;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    watchdog_ns = (test_name == "completions") ? 100000.0
                : (test_name == "reset_core" || test_name == "reset_all") ? 120000.0 : 60000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    quiet = $test$plusargs("quiet");
    u_far.one_per_frame = $test$plusargs("one_tlp_per_frame");
    void'($urandom(seed));
    core_half_ns = period / 2.0;
    core_period_ns = period;
    set_defaults();
    clear_counters();
    counters_exact = 1;
    session = 0;
    errors = 0;

    // random clock phases
    #(0.1 + 0.01 * $urandom_range(40, 0));
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, period);
    pulse_resets(1, 1, 1);
    counters_exact = 1;
    u_far.replay_allowed = 0;
    wait_link(5000.0);
    wait_ns(200.0);

    case (test_name)
      "workload":      run_workload();
      "replay":        run_replay();
      "oneway":        run_oneway();
      "wrap":          run_wrap();
      "completions":   run_completions();
      "latency":       run_latency();
      "stalls":        run_stalls();
      "ordering":      run_ordering();
      "reset_core":    run_reset_core();
      "reset_eth_apb": run_reset_eth_apb();
      "reset_all":     run_reset_all();
      "apb":           run_apb();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  task automatic finish();
    $display("test %s: %0d errors, %0d reads done, %0d aborted, %0.0f ns", test_name, errors,
             reads_done, reads_aborted, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(1.0);
    wait_ns(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish();
  end

  // Too many errors end the run early
  always @(negedge apb_clk) begin
    if (errors > 30) begin
      finish();
    end
  end

endmodule
