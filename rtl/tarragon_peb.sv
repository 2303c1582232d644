// ============================================================================
// tarragon_peb.sv : PCIe to Ethernet TLP bridge top level
// ============================================================================
module tarragon_peb #(
  parameter int NUM_TAGS = 48
) (
  input  logic         core_clk,
  input  logic         eth_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         eth_rst_n,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         pcie_rx_valid,
  output logic         pcie_rx_ready,
  input  logic [255:0] pcie_rx_data,
  input  logic         pcie_rx_sop,
  input  logic         pcie_rx_eop,
  input  logic [2:0]   pcie_rx_empty,
  input  logic         pcie_rx_error,
  output logic         pcie_rx_np_stop,

  output logic         pcie_tx_valid,
  input  logic         pcie_tx_ready,
  output logic [255:0] pcie_tx_data,
  output logic         pcie_tx_sop,
  output logic         pcie_tx_eop,
  output logic [2:0]   pcie_tx_empty,

  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [255:0] mac_tx_data,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [4:0]   mac_tx_empty,

  input  logic         mac_rx_valid,
  output logic         mac_rx_ready,
  input  logic [255:0] mac_rx_data,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic [4:0]   mac_rx_empty,
  input  logic         mac_rx_error,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ==========================================================================
  // Clocks, resets and scan
  // ==========================================================================
  logic core_clk_root;
  logic eth_clk_root;
  logic apb_clk_root;
  logic core_reset;
  logic eth_reset;
  logic apb_reset;
  logic core_apb_reset;

  peb_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  peb_clock_mux u_eth_clock_mux (
    .clk_func  (eth_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (eth_clk_root)
  );

  peb_clock_mux u_apb_clock_mux (
    .clk_func  (apb_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk_root)
  );

  peb_reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  peb_reset_sync u_eth_reset_sync (
    .clk       (eth_clk_root),
    .rst_n     (eth_rst_n),
    .test_mode (test_mode),
    .reset     (eth_reset)
  );

  peb_reset_sync u_apb_reset_sync (
    .clk       (apb_clk_root),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // APB reset input as seen by the core side of the settings transfer
  peb_reset_sync u_apb_core_reset_sync (
    .clk       (core_clk_root),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .reset     (core_apb_reset)
  );

  // The scan stitcher connects the chains after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Settings, status and events
  // ==========================================================================
  logic [47:0] cfg_mac_dst;
  logic [47:0] cfg_mac_src;
  logic [15:0] cfg_ethertype;
  logic [1:0]  cfg_max_payload;
  logic [4:0]  cfg_max_frame_beats;
  logic [7:0]  cfg_ack_delay;
  logic [15:0] cfg_replay_timeout;
  logic [15:0] cfg_bridge_id;
  logic        cfg_loaded;

  logic        ev_tx_frame;
  logic        ev_rx_frame;
  logic        ev_replay;
  logic        ev_nak_sent;
  logic        ev_rx_discard;
  logic        ev_unknown_tag;
  logic        ev_rx_error;
  logic        ev_read;
  logic [6:0]  tags_in_use;

  // Link control
  logic        link_up;
  logic        link_init;
  logic        link_restart;
  logic [3:0]  session;
  logic [3:0]  hdr_echo;
  logic        hdr_init;
  logic        hdr_init_ack;
  logic        ctrl_request;
  logic        ctrl_sent;

  peb_apb_regs u_apb_regs (
    .apb_clk             (apb_clk_root),
    .apb_reset           (apb_reset),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_clk            (core_clk_root),
    .core_reset          (core_reset),
    .core_apb_reset      (core_apb_reset),
    .cfg_mac_dst         (cfg_mac_dst),
    .cfg_mac_src         (cfg_mac_src),
    .cfg_ethertype       (cfg_ethertype),
    .cfg_max_payload     (cfg_max_payload),
    .cfg_max_frame_beats (cfg_max_frame_beats),
    .cfg_ack_delay       (cfg_ack_delay),
    .cfg_replay_timeout  (cfg_replay_timeout),
    .cfg_bridge_id       (cfg_bridge_id),
    .cfg_loaded          (cfg_loaded),
    .ev_tx_frame         (ev_tx_frame),
    .ev_rx_frame         (ev_rx_frame),
    .ev_replay           (ev_replay),
    .ev_nak_sent         (ev_nak_sent),
    .ev_rx_discard       (ev_rx_discard),
    .ev_unknown_tag      (ev_unknown_tag),
    .ev_rx_error         (ev_rx_error),
    .ev_read             (ev_read),
    .link_up             (link_up),
    .session             (session),
    .tags_in_use         ({1'b0, tags_in_use})
  );

  // ==========================================================================
  // Egress: PCIe receive to frames
  // ==========================================================================
  logic         rx_tlp_valid;
  logic         rx_tlp_ready;
  logic [255:0] rx_tlp_data;
  logic         rx_tlp_sop;
  logic         rx_tlp_eop;
  logic [2:0]   rx_tlp_empty;
  logic         read_arrival;

  peb_pcie_rx_port u_pcie_rx_port (
    .clk           (core_clk_root),
    .reset         (core_reset),
    .link_up       (link_up),
    .cfg_loaded    (cfg_loaded),
    .pcie_rx_valid (pcie_rx_valid),
    .pcie_rx_ready (pcie_rx_ready),
    .pcie_rx_data  (pcie_rx_data),
    .pcie_rx_sop   (pcie_rx_sop),
    .pcie_rx_eop   (pcie_rx_eop),
    .pcie_rx_empty (pcie_rx_empty),
    .pcie_rx_error (pcie_rx_error),
    .rx_tlp_valid  (rx_tlp_valid),
    .rx_tlp_ready  (rx_tlp_ready),
    .rx_tlp_data   (rx_tlp_data),
    .rx_tlp_sop    (rx_tlp_sop),
    .rx_tlp_eop    (rx_tlp_eop),
    .rx_tlp_empty  (rx_tlp_empty),
    .read_arrival  (read_arrival),
    .ev_rx_error   (ev_rx_error)
  );

  logic         pt_valid;
  logic         pt_ready;
  logic [255:0] pt_data;
  logic         pt_sop;
  logic         pt_eop;
  logic [2:0]   pt_empty;
  logic         pt_posted;
  logic         np_valid;
  logic         np_ready;
  logic [127:0] np_header;
  logic [7:0]   np_stamp;

  peb_tlp_classifier u_classifier (
    .clk             (core_clk_root),
    .reset           (core_reset),
    .rx_tlp_valid    (rx_tlp_valid),
    .rx_tlp_ready    (rx_tlp_ready),
    .rx_tlp_data     (rx_tlp_data),
    .rx_tlp_sop      (rx_tlp_sop),
    .rx_tlp_eop      (rx_tlp_eop),
    .rx_tlp_empty    (rx_tlp_empty),
    .read_arrival    (read_arrival),
    .pcie_rx_ready   (pcie_rx_ready),
    .pcie_rx_np_stop (pcie_rx_np_stop),
    .pt_valid        (pt_valid),
    .pt_ready        (pt_ready),
    .pt_data         (pt_data),
    .pt_sop          (pt_sop),
    .pt_eop          (pt_eop),
    .pt_empty        (pt_empty),
    .pt_posted       (pt_posted),
    .np_valid        (np_valid),
    .np_ready        (np_ready),
    .np_header       (np_header),
    .np_stamp        (np_stamp)
  );

  // Read path interconnect
  logic         sr_valid;
  logic         sr_ready;
  logic [127:0] sr_header;
  logic         sr_four_dw;
  logic [7:0]   sr_stamp;
  logic         free_valid;
  logic [5:0]   free_slot;
  logic         free_head_valid;
  logic [5:0]   free_head_slot;
  logic         tt_read_enable;
  logic [5:0]   tt_read_slot;
  logic [27:0]  tt_read_data;
  logic         init_valid;
  logic [5:0]   init_slot;
  logic [5:0]   init_head;
  logic         init_first;
  logic         init_last;
  logic [5:0]   init_start_dw;
  logic [6:0]   init_length_dw;
  logic [12:0]  init_byte_count;
  logic [1:0]   init_first_offset;
  logic [2:0]   init_tc;
  logic         link_valid;
  logic [5:0]   link_slot;
  logic [5:0]   link_next;
  logic         link_last;

  peb_read_splitter #(
    .NUM_TAGS (NUM_TAGS)
  ) u_read_splitter (
    .clk               (core_clk_root),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .np_valid          (np_valid),
    .np_ready          (np_ready),
    .np_header         (np_header),
    .np_stamp          (np_stamp),
    .posted_passed     (pt_valid & pt_ready & pt_posted),
    .sr_valid          (sr_valid),
    .sr_ready          (sr_ready),
    .sr_header         (sr_header),
    .sr_four_dw        (sr_four_dw),
    .sr_stamp          (sr_stamp),
    .cfg_bridge_id     (cfg_bridge_id),
    .link_session      (session),
    .link_restart      (link_restart),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_head_valid   (free_head_valid),
    .free_head_slot    (free_head_slot),
    .tt_read_enable    (tt_read_enable),
    .tt_read_slot      (tt_read_slot),
    .tt_read_data      (tt_read_data),
    .init_valid        (init_valid),
    .init_slot         (init_slot),
    .init_head         (init_head),
    .init_first        (init_first),
    .init_last         (init_last),
    .init_start_dw     (init_start_dw),
    .init_length_dw    (init_length_dw),
    .init_byte_count   (init_byte_count),
    .init_first_offset (init_first_offset),
    .init_tc           (init_tc),
    .link_valid        (link_valid),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .link_last         (link_last),
    .ev_read           (ev_read),
    .tags_in_use       (tags_in_use)
  );

  logic         fb_valid;
  logic         fb_ready;
  logic [255:0] fb_data;
  logic         fb_sop;
  logic         fb_eop;
  logic [2:0]   fb_empty;
  logic         fb_started;

  peb_frame_builder u_frame_builder (
    .clk                 (core_clk_root),
    .reset               (core_reset),
    .cfg_max_frame_beats (cfg_max_frame_beats),
    .link_restart        (link_restart),
    .pt_valid            (pt_valid),
    .pt_ready            (pt_ready),
    .pt_data             (pt_data),
    .pt_sop              (pt_sop),
    .pt_eop              (pt_eop),
    .pt_empty            (pt_empty),
    .pt_posted           (pt_posted),
    .sr_valid            (sr_valid),
    .sr_ready            (sr_ready),
    .sr_header           (sr_header),
    .sr_four_dw          (sr_four_dw),
    .sr_stamp            (sr_stamp),
    .fb_valid            (fb_valid),
    .fb_ready            (fb_ready),
    .fb_data             (fb_data),
    .fb_sop              (fb_sop),
    .fb_eop              (fb_eop),
    .fb_empty            (fb_empty),
    .fb_started          (fb_started)
  );

  // Link interconnect
  logic         peer_valid;
  logic [11:0]  peer_ack;
  logic         peer_nak;
  logic         peer_init;
  logic         peer_init_ack;
  logic [3:0]   peer_session;
  logic [3:0]   peer_echo;
  logic         peer_mac_low;
  logic [11:0]  ack_value;
  logic         ack_owed;
  logic         nak_owed;
  logic         ack_urgent;
  logic         hdr_sent;
  logic [11:0]  hdr_ack;
  logic         hdr_nak_sent;

  logic         tx_valid;
  logic         tx_ready;
  logic [255:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [2:0]   tx_empty;

  peb_replay_buffer u_replay (
    .clk                (core_clk_root),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .cfg_mac_dst        (cfg_mac_dst),
    .cfg_mac_src        (cfg_mac_src),
    .cfg_ethertype      (cfg_ethertype),
    .cfg_replay_timeout (cfg_replay_timeout),
    .fb_valid           (fb_valid),
    .fb_ready           (fb_ready),
    .fb_data            (fb_data),
    .fb_sop             (fb_sop),
    .fb_eop             (fb_eop),
    .fb_empty           (fb_empty),
    .fb_started         (fb_started),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .tx_data            (tx_data),
    .tx_sop             (tx_sop),
    .tx_eop             (tx_eop),
    .tx_empty           (tx_empty),
    .peer_valid         (peer_valid),
    .peer_ack           (peer_ack),
    .peer_nak           (peer_nak),
    .peer_init          (peer_init),
    .peer_init_ack      (peer_init_ack),
    .ack_value          (ack_value),
    .ack_owed           (ack_owed),
    .nak_owed           (nak_owed),
    .ack_urgent         (ack_urgent),
    .hdr_sent           (hdr_sent),
    .hdr_ack            (hdr_ack),
    .hdr_nak_sent       (hdr_nak_sent),
    .link_up            (link_up),
    .link_restart       (link_restart),
    .session            (session),
    .hdr_echo           (hdr_echo),
    .hdr_init           (hdr_init),
    .hdr_init_ack       (hdr_init_ack),
    .ctrl_request       (ctrl_request),
    .ctrl_sent          (ctrl_sent),
    .ev_tx_frame        (ev_tx_frame),
    .ev_replay          (ev_replay),
    .ev_nak_sent        (ev_nak_sent)
  );

  // ==========================================================================
  // Transmit crossing and MAC transmit port
  // ==========================================================================
  logic         mac_side_valid;
  logic         mac_side_ready;
  logic [260:0] mac_side_beat;
  logic         tx_fifo_eth_in_reset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         tx_fifo_core_in_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  peb_async_fifo #(
    .WIDTH   (261),
    .DEPTH   (8),
    .SOP_BIT (4)
  ) u_tx_fifo (
    .wr_clk      (core_clk_root),
    .wr_reset    (core_reset),
    .wr_valid    (tx_valid),
    .wr_ready    (tx_ready),
    .wr_data     ({tx_data, tx_sop, tx_eop, tx_empty}),
    .wr_in_reset (tx_fifo_core_in_reset),
    .rd_clk      (eth_clk_root),
    .rd_reset    (eth_reset),
    .rd_valid    (mac_side_valid),
    .rd_ready    (mac_side_ready),
    .rd_data     (mac_side_beat),
    .rd_in_reset (tx_fifo_eth_in_reset)
  );

  peb_mac_tx_port u_mac_tx_port (
    .clk             (eth_clk_root),
    .reset           (eth_reset),
    .source_in_reset (tx_fifo_eth_in_reset),
    .tx_valid        (mac_side_valid),
    .tx_ready        (mac_side_ready),
    .tx_data         (mac_side_beat[260:5]),
    .tx_sop          (mac_side_beat[4]),
    .tx_eop          (mac_side_beat[3]),
    .tx_empty        (mac_side_beat[2:0]),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_ready    (mac_tx_ready),
    .mac_tx_data     (mac_tx_data),
    .mac_tx_sop      (mac_tx_sop),
    .mac_tx_eop      (mac_tx_eop),
    .mac_tx_empty    (mac_tx_empty)
  );

  // ==========================================================================
  // MAC receive port and receive frame store
  // ==========================================================================
  logic         mac_rx_side_valid;
  logic         mac_rx_side_ready;
  logic [255:0] mac_rx_side_data;
  logic         mac_rx_side_sop;
  logic         mac_rx_side_eop;
  logic [4:0]   mac_rx_side_empty;
  logic         mac_rx_side_error;
  logic         frame_store_eth_in_reset;

  peb_mac_rx_port u_mac_rx_port (
    .clk            (eth_clk_root),
    .reset          (eth_reset),
    .store_in_reset (frame_store_eth_in_reset),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_ready   (mac_rx_ready),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_sop     (mac_rx_sop),
    .mac_rx_eop     (mac_rx_eop),
    .mac_rx_empty   (mac_rx_empty),
    .mac_rx_error   (mac_rx_error),
    .rx_valid       (mac_rx_side_valid),
    .rx_ready       (mac_rx_side_ready),
    .rx_data        (mac_rx_side_data),
    .rx_sop         (mac_rx_side_sop),
    .rx_eop         (mac_rx_side_eop),
    .rx_empty       (mac_rx_side_empty),
    .rx_error       (mac_rx_side_error)
  );

  logic         rxf_valid;
  logic         rxf_ready;
  logic [255:0] rxf_data;
  logic         rxf_sop;
  logic         rxf_eop;
  logic [2:0]   rxf_empty;
  logic         rxf_bad_frame;

  peb_frame_store #(
    .DEPTH     (32),
    .MAX_BEATS (18)
  ) u_frame_store (
    .wr_clk       (eth_clk_root),
    .wr_reset     (eth_reset),
    .wr_valid     (mac_rx_side_valid),
    .wr_ready     (mac_rx_side_ready),
    .wr_data      (mac_rx_side_data),
    .wr_sop       (mac_rx_side_sop),
    .wr_eop       (mac_rx_side_eop),
    .wr_empty     (mac_rx_side_empty),
    .wr_error     (mac_rx_side_error),
    .wr_in_reset  (frame_store_eth_in_reset),
    .rd_clk       (core_clk_root),
    .rd_reset     (core_reset),
    .rd_valid     (rxf_valid),
    .rd_ready     (rxf_ready),
    .rd_data      (rxf_data),
    .rd_sop       (rxf_sop),
    .rd_eop       (rxf_eop),
    .rd_empty     (rxf_empty),
    .rd_bad_frame (rxf_bad_frame)
  );

  // ==========================================================================
  // Ingress: frames to PCIe transmit
  // ==========================================================================
  logic         cpl_valid;
  logic         cpl_ready;
  logic [255:0] cpl_data;
  logic         cpl_sop;
  logic         cpl_eop;
  logic [2:0]   cpl_empty;
  logic [7:0]   cpl_stamp;
  logic         ing_valid;
  logic         ing_ready;
  logic [255:0] ing_data;
  logic         ing_sop;
  logic         ing_eop;
  logic [2:0]   ing_empty;
  logic         ing_posted;

  peb_frame_receiver u_frame_receiver (
    .clk           (core_clk_root),
    .reset         (core_reset),
    .cfg_mac_src   (cfg_mac_src),
    .cfg_ethertype (cfg_ethertype),
    .cfg_ack_delay (cfg_ack_delay),
    .rxf_valid     (rxf_valid),
    .rxf_ready     (rxf_ready),
    .rxf_data      (rxf_data),
    .rxf_sop       (rxf_sop),
    .rxf_eop       (rxf_eop),
    .rxf_empty     (rxf_empty),
    .rxf_bad_frame (rxf_bad_frame),
    .link_init     (link_init),
    .link_answer   (hdr_init_ack),
    .link_session  (session),
    .link_restart  (link_restart),
    .peer_valid    (peer_valid),
    .peer_ack      (peer_ack),
    .peer_nak      (peer_nak),
    .peer_init     (peer_init),
    .peer_init_ack (peer_init_ack),
    .peer_session  (peer_session),
    .peer_echo     (peer_echo),
    .peer_mac_low  (peer_mac_low),
    .ack_value     (ack_value),
    .ack_owed      (ack_owed),
    .nak_owed      (nak_owed),
    .ack_urgent    (ack_urgent),
    .hdr_sent      (hdr_sent),
    .hdr_ack       (hdr_ack),
    .hdr_nak_sent  (hdr_nak_sent),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .cpl_sop       (cpl_sop),
    .cpl_eop       (cpl_eop),
    .cpl_empty     (cpl_empty),
    .cpl_stamp     (cpl_stamp),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_sop       (ing_sop),
    .ing_eop       (ing_eop),
    .ing_empty     (ing_empty),
    .ing_posted    (ing_posted),
    .ev_rx_frame   (ev_rx_frame),
    .ev_rx_discard (ev_rx_discard)
  );

  peb_link_control u_link_control (
    .clk           (core_clk_root),
    .reset         (core_reset),
    .apb_reset     (apb_reset),
    .cfg_loaded    (cfg_loaded),
    .peer_valid    (peer_valid),
    .peer_init     (peer_init),
    .peer_init_ack (peer_init_ack),
    .peer_session  (peer_session),
    .peer_echo     (peer_echo),
    .peer_mac_low  (peer_mac_low),
    .ctrl_sent     (ctrl_sent),
    .link_up       (link_up),
    .link_init     (link_init),
    .link_restart  (link_restart),
    .session       (session),
    .hdr_echo      (hdr_echo),
    .hdr_init      (hdr_init),
    .hdr_init_ack  (hdr_init_ack),
    .ctrl_request  (ctrl_request)
  );

  // Per-tag state between reorder and builder
  logic [NUM_TAGS-1:0]    tag_outstanding;
  logic [NUM_TAGS-1:0]    tag_aborted;
  logic [NUM_TAGS-1:0]    tag_final;
  logic [NUM_TAGS-1:0]    tag_error;
  logic [3*NUM_TAGS-1:0]  tag_status;
  logic [NUM_TAGS-1:0]    tag_ep;
  logic [3*NUM_TAGS-1:0]  tag_tc;
  logic [8*NUM_TAGS-1:0]  tag_stamp;
  logic [NUM_TAGS-1:0]    tag_stamp_valid;
  logic [7*NUM_TAGS-1:0]  tag_received_dw;
  logic [4*NUM_TAGS-1:0]  tag_written_beats;
  logic [6*NUM_TAGS-1:0]  tag_head;
  logic [6*NUM_TAGS-1:0]  tag_next;
  logic [NUM_TAGS-1:0]    tag_last;
  logic [NUM_TAGS-1:0]    tag_linked;
  logic [6*NUM_TAGS-1:0]  tag_start_dw;
  logic [7*NUM_TAGS-1:0]  tag_length_dw;
  logic [13*NUM_TAGS-1:0] tag_byte_count;
  logic [2*NUM_TAGS-1:0]  tag_first_offset;
  logic                   rd_valid;
  logic [5:0]             rd_slot;
  logic [2:0]             rd_beat;
  logic [255:0]           rd_data;
  logic [7:0]             tx_posted_sent;

  peb_completion_reorder #(
    .NUM_TAGS (NUM_TAGS)
  ) u_reorder (
    .clk               (core_clk_root),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .cpl_sop           (cpl_sop),
    .cpl_eop           (cpl_eop),
    .cpl_empty         (cpl_empty),
    .cpl_stamp         (cpl_stamp),
    .tx_posted_sent    (tx_posted_sent),
    .link_session      (session),
    .link_restart      (link_restart),
    .init_valid        (init_valid),
    .init_slot         (init_slot),
    .init_head         (init_head),
    .init_last         (init_last),
    .init_start_dw     (init_start_dw),
    .init_length_dw    (init_length_dw),
    .init_byte_count   (init_byte_count),
    .init_first_offset (init_first_offset),
    .init_tc           (init_tc),
    .link_valid        (link_valid),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .link_last         (link_last),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_head_valid   (free_head_valid),
    .free_head_slot    (free_head_slot),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_beat           (rd_beat),
    .rd_data           (rd_data),
    .tag_outstanding   (tag_outstanding),
    .tag_aborted       (tag_aborted),
    .tag_final         (tag_final),
    .tag_error         (tag_error),
    .tag_status        (tag_status),
    .tag_ep            (tag_ep),
    .tag_tc            (tag_tc),
    .tag_stamp         (tag_stamp),
    .tag_stamp_valid   (tag_stamp_valid),
    .tag_received_dw   (tag_received_dw),
    .tag_written_beats (tag_written_beats),
    .tag_head          (tag_head),
    .tag_next          (tag_next),
    .tag_last          (tag_last),
    .tag_linked        (tag_linked),
    .tag_start_dw      (tag_start_dw),
    .tag_length_dw     (tag_length_dw),
    .tag_byte_count    (tag_byte_count),
    .tag_first_offset  (tag_first_offset),
    .ev_unknown_tag    (ev_unknown_tag)
  );

  logic         cb_valid;
  logic         cb_ready;
  logic [255:0] cb_data;
  logic         cb_sop;
  logic         cb_eop;
  logic [2:0]   cb_empty;

  peb_completion_builder #(
    .NUM_TAGS (NUM_TAGS)
  ) u_completion_builder (
    .clk               (core_clk_root),
    .reset             (core_reset),
    .cfg_max_payload   (cfg_max_payload),
    .cfg_bridge_id     (cfg_bridge_id),
    .tx_posted_sent    (tx_posted_sent),
    .init_valid        (init_valid),
    .init_slot         (init_slot),
    .init_first        (init_first),
    .tag_outstanding   (tag_outstanding),
    .tag_aborted       (tag_aborted),
    .tag_final         (tag_final),
    .tag_error         (tag_error),
    .tag_status        (tag_status),
    .tag_ep            (tag_ep),
    .tag_tc            (tag_tc),
    .tag_stamp         (tag_stamp),
    .tag_stamp_valid   (tag_stamp_valid),
    .tag_received_dw   (tag_received_dw),
    .tag_written_beats (tag_written_beats),
    .tag_head          (tag_head),
    .tag_next          (tag_next),
    .tag_last          (tag_last),
    .tag_linked        (tag_linked),
    .tag_start_dw      (tag_start_dw),
    .tag_length_dw     (tag_length_dw),
    .tag_byte_count    (tag_byte_count),
    .tag_first_offset  (tag_first_offset),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_beat           (rd_beat),
    .rd_data           (rd_data),
    .tt_read_enable    (tt_read_enable),
    .tt_read_slot      (tt_read_slot),
    .tt_read_data      (tt_read_data),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_head_valid   (free_head_valid),
    .free_head_slot    (free_head_slot),
    .cb_valid          (cb_valid),
    .cb_ready          (cb_ready),
    .cb_data           (cb_data),
    .cb_sop            (cb_sop),
    .cb_eop            (cb_eop),
    .cb_empty          (cb_empty)
  );

  peb_pcie_tx_port u_pcie_tx_port (
    .clk            (core_clk_root),
    .reset          (core_reset),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_data        (cb_data),
    .cb_sop         (cb_sop),
    .cb_eop         (cb_eop),
    .cb_empty       (cb_empty),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_empty      (ing_empty),
    .ing_posted     (ing_posted),
    .tx_posted_sent (tx_posted_sent),
    .pcie_tx_valid  (pcie_tx_valid),
    .pcie_tx_ready  (pcie_tx_ready),
    .pcie_tx_data   (pcie_tx_data),
    .pcie_tx_sop    (pcie_tx_sop),
    .pcie_tx_eop    (pcie_tx_eop),
    .pcie_tx_empty  (pcie_tx_empty)
  );

endmodule
