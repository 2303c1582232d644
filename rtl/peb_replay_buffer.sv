// ============================================================================
// peb_replay_buffer.sv : frame headers, replay ring and go-back-N replay
// ============================================================================
module peb_replay_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [47:0]  cfg_mac_dst,
  input  logic [47:0]  cfg_mac_src,
  input  logic [15:0]  cfg_ethertype,
  input  logic [15:0]  cfg_replay_timeout,

  input  logic         fb_valid,
  output logic         fb_ready,
  input  logic [255:0] fb_data,
  input  logic         fb_sop,
  input  logic         fb_eop,
  input  logic [2:0]   fb_empty,
  output logic         fb_started,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [2:0]   tx_empty,

  input  logic         peer_valid,
  input  logic [11:0]  peer_ack,
  input  logic         peer_nak,
  input  logic         peer_init,
  input  logic         peer_init_ack,

  input  logic [11:0]  ack_value,
  input  logic         ack_owed,
  input  logic         nak_owed,
  input  logic         ack_urgent,
  output logic         hdr_sent,
  output logic [11:0]  hdr_ack,
  output logic         hdr_nak_sent,

  input  logic         link_up,
  input  logic         link_restart,
  input  logic [3:0]   session,
  input  logic [3:0]   hdr_echo,
  input  logic         hdr_init,
  input  logic         hdr_init_ack,
  input  logic         ctrl_request,
  output logic         ctrl_sent,

  output logic         ev_tx_frame,
  output logic         ev_replay,
  output logic         ev_nak_sent
);

  localparam int          RingBeats     = 512;
  localparam int          MaxBodyBeats  = 17;
  localparam int          WindowFrames  = 128;
  localparam int          ReadCredits   = 4;
  localparam logic [9:0]  StartLimit    = 10'(RingBeats - MaxBodyBeats);

  // ==========================================================================
  // Output skid
  // ==========================================================================
  // The skid's registered ready is the load condition of the whole send path,
  // so tx_ready reaches no logic beyond the skid.
  logic         send_valid;
  logic         send_ready;
  logic [255:0] send_data;
  logic         send_sop;
  logic         send_eop;
  logic [2:0]   send_empty;

  peb_link_skid #(
    .WIDTH (261)
  ) u_tx_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (send_valid),
    .in_ready  (send_ready),
    .in_data   ({send_empty, send_eop, send_sop, send_data}),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_empty, tx_eop, tx_sop, tx_data})
  );

  // ==========================================================================
  // Sequence and ring state
  // ==========================================================================
  typedef enum logic [1:0] {
    ModeIdle    = 2'd0,
    ModeNewBody = 2'd1,
    ModeReplay  = 2'd2,
    ModeCtrl    = 2'd3
  } mode_t;

  mode_t       mode;
  logic [11:0] next_seq;
  logic [11:0] acked_seq;
  logic [11:0] oldest_seq;
  logic [9:0]  oldest_start;
  logic        retire_loaded;
  logic [4:0]  retire_beats;
  logic [9:0]  write_pointer;
  logic [9:0]  ring_used;
  logic [4:0]  frame_beats;
  logic        restart_pending;
  logic        replay_request;
  logic [15:0] replay_timer;

  logic [4:0]  desc_beats [WindowFrames];
  logic [2:0]  desc_empty [WindowFrames];

  logic [11:0] outstanding;
  logic        window_open;
  logic        ring_open;

  assign ring_used   = write_pointer - oldest_start;
  assign outstanding = next_seq - oldest_seq;

  // The start checks are registered, so each limit is one lower. The ring
  // gains at most one beat and the window one frame per cycle, and a retire
  // or restart only frees room, so the late flags are never optimistic.
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_open   <= 1'b0;
      window_open <= 1'b0;
    end else begin
      ring_open   <= ring_used < StartLimit;
      window_open <= outstanding < 12'(WindowFrames - 1);
    end
  end

  // ==========================================================================
  // Peer ACK and NAK
  // ==========================================================================
  // ack = n is taken only if n lies between the last ack and the next seq.
  // Anything else is stale or from another epoch. The check is registered
  // and applied a cycle later, which is safe because peer headers are at
  // least two cycles apart and the next seq only grows meanwhile.
  logic        peer_use;
  logic [11:0] window_end;
  logic        window_wraps;
  logic        ack_above_start;
  logic        ack_below_end;
  logic        ack_in_window;
  logic        peer_take;
  logic        peer_take_nak;
  logic        peer_take_progress;
  logic [11:0] peer_take_ack;
  logic        replay_timeout;

  assign peer_use       = peer_valid & ~peer_init & ~peer_init_ack & ~hdr_init & ~restart_pending;
  assign replay_timeout = (acked_seq != next_seq) & (replay_timer >= cfg_replay_timeout);

  // The window runs from acked_seq to the next seq of a cycle ago, modulo
  // 4096. Two plain compares and the wrap flag replace a subtract followed
  // by a compare, which was too deep for one cycle.
  assign window_wraps    = window_end < acked_seq;
  assign ack_above_start = peer_ack >= acked_seq;
  assign ack_below_end   = peer_ack <= window_end;
  assign ack_in_window   = window_wraps ? (ack_above_start | ack_below_end) : (ack_above_start & ack_below_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      peer_take <= 1'b0;
    end else begin
      peer_take <= peer_use & ack_in_window & ~link_restart;
    end
  end

  always_ff @(posedge clk) begin
    window_end         <= next_seq;
    peer_take_ack      <= peer_ack;
    peer_take_nak      <= peer_nak;
    peer_take_progress <= (peer_ack != acked_seq);
  end

  // ==========================================================================
  // Header beat
  // ==========================================================================
  logic         header_ctrl;
  logic [11:0]  header_seq;
  logic [255:0] header_beat;

  always_comb begin
    header_beat = '0;
    for (int index = 0; index < 6; index++) begin
      header_beat[8*index +: 8]      = cfg_mac_dst[8*(5-index) +: 8];
      header_beat[48+8*index +: 8]   = cfg_mac_src[8*(5-index) +: 8];
    end
    header_beat[103:96]  = cfg_ethertype[15:8];
    header_beat[111:104] = cfg_ethertype[7:0];
    header_beat[119:112] = {4'b0000, hdr_init_ack, hdr_init, nak_owed, header_ctrl};
    header_beat[127:120] = {hdr_echo, session};
    header_beat[135:128] = header_seq[7:0];
    header_beat[143:136] = {4'b0000, header_seq[11:8]};
    header_beat[151:144] = ack_value[7:0];
    header_beat[159:152] = {4'b0000, ack_value[11:8]};
  end

  // ==========================================================================
  // Replay read pipeline
  // ==========================================================================
  typedef enum logic [1:0] {
    ReaderIdle = 2'd0,
    ReaderLoad = 2'd1,
    ReaderRun  = 2'd2
  } reader_t;

  reader_t     reader_state;
  logic [8:0]  read_pointer;
  logic [11:0] read_seq;
  logic [4:0]  read_left;
  logic [2:0]  read_last_empty;
  logic [2:0]  credits_used;
  logic        read_fire;
  logic        flush_reads;

  logic [2:0]  stage_valid;
  logic [2:0]  stage_eop;
  logic [2:0]  stage_empty [3];
  logic [2:0]  stage_bank;

  logic [255:0] fifo_data  [ReadCredits];
  logic         fifo_eop   [ReadCredits];
  logic [2:0]   fifo_empty [ReadCredits];
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic [2:0]   fifo_count;
  logic         fifo_pop;

  assign read_fire = (reader_state == ReaderRun) & (credits_used < 3'(ReadCredits)) & ~flush_reads;

  // ==========================================================================
  // Send path control
  // ==========================================================================
  logic        replay_need_header;
  logic [11:0] replay_out_seq;
  logic        idle_decide;
  logic        start_replay;
  logic        start_ctrl;
  logic        start_new;
  logic        do_restart;
  logic        new_beat;
  logic        replay_header;
  logic        replay_boundary;
  logic        replay_stop;
  logic        replay_beat;
  logic        ctrl_beat;
  logic        start_new_ok;
  logic        new_blocked;
  logic        replay_ready;

  assign start_new_ok = link_up & ~replay_request & fb_valid & fb_sop & ring_open & window_open;
  assign idle_decide  = (mode == ModeIdle) & send_ready;
  assign do_restart   = idle_decide & restart_pending;
  assign start_replay = idle_decide & ~restart_pending & replay_request & link_up & replay_ready;

  // Retirement has caught up and a frame is left to replay. The flag is
  // registered and set only in a cycle without an ack taken or a frame
  // retired, so it can be a cycle late but never early.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_ready <= 1'b0;
    end else begin
      replay_ready <= (oldest_seq == acked_seq) & (oldest_seq != next_seq) & ~peer_take & ~retire_loaded;
    end
  end

  // An owed ACK goes out at once while new frames wait for ring or window
  // room, because the far end is then likely waiting for ACKs as well.
  assign new_blocked  = link_up & ~replay_request & fb_valid & fb_sop & ~(ring_open & window_open);
  assign start_ctrl   = idle_decide & ~restart_pending & ~start_replay & (ctrl_request | ((ack_urgent | (ack_owed & new_blocked)) & ~start_new_ok));
  assign start_new    = idle_decide & ~restart_pending & ~start_replay & ~ctrl_request & start_new_ok;

  assign fb_ready = (mode == ModeNewBody) & send_ready;
  assign new_beat = fb_valid & fb_ready;

  // The frame held by the builder after this edge has its header on mac_tx
  assign fb_started = start_new | ((mode == ModeNewBody) & ~(new_beat & fb_eop));

  assign replay_boundary = (mode == ModeReplay) & replay_need_header;
  assign replay_stop     = replay_boundary & (restart_pending | replay_request | (replay_out_seq == next_seq));
  assign replay_header   = replay_boundary & ~replay_stop & send_ready;
  assign replay_beat     = (mode == ModeReplay) & ~replay_need_header & (fifo_count != 3'd0) & send_ready;
  assign ctrl_beat       = (mode == ModeCtrl) & send_ready;
  assign fifo_pop        = replay_beat;
  assign flush_reads     = replay_stop | do_restart;

  // An idle header is a control frame unless a new frame starts, so the
  // flag needs neither the urgent ACK nor the replay decision.
  always_comb begin
    header_ctrl = (mode == ModeIdle) & (ctrl_request | ~start_new_ok);
    header_seq  = next_seq;
    if (header_ctrl) begin
      header_seq = 12'd0;
    end else if (mode == ModeReplay) begin
      header_seq = replay_out_seq;
    end
  end

  // send beat select
  // The beat is chosen by the mode registers alone. Each mode sends only
  // its own kind of beat, and the skid ignores the data while send_valid
  // is low, so the start decisions reach only the valid.
  logic send_header;

  assign send_header = (mode == ModeIdle) | ((mode == ModeReplay) & replay_need_header);
  assign send_valid  = start_ctrl | start_new | replay_header | new_beat | replay_beat | ctrl_beat;

  always_comb begin
    send_data  = header_beat;
    send_sop   = 1'b1;
    send_eop   = 1'b0;
    send_empty = 3'd0;
    if (mode == ModeNewBody) begin
      send_data  = fb_data;
      send_sop   = 1'b0;
      send_eop   = fb_eop;
      send_empty = fb_empty;
    end else if (mode == ModeCtrl) begin
      send_data  = {256{1'b1}};
      send_sop   = 1'b0;
      send_eop   = 1'b1;
      send_empty = 3'd1;
    end else if (~send_header) begin
      send_data  = fifo_data[fifo_head];
      send_sop   = 1'b0;
      send_eop   = fifo_eop[fifo_head];
      send_empty = fifo_empty[fifo_head];
    end
  end

  // header sent
  logic header_out;

  assign header_out = start_ctrl | start_new | replay_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_sent     <= 1'b0;
      hdr_ack      <= 12'd0;
      hdr_nak_sent <= 1'b0;
      ctrl_sent    <= 1'b0;
      ev_tx_frame  <= 1'b0;
      ev_replay    <= 1'b0;
      ev_nak_sent  <= 1'b0;
    end else begin
      hdr_sent     <= header_out;
      hdr_ack      <= ack_value;
      hdr_nak_sent <= header_out & nak_owed;
      ctrl_sent    <= start_ctrl;
      ev_tx_frame  <= start_new;
      ev_replay    <= start_replay;
      ev_nak_sent  <= header_out & nak_owed;
    end
  end

  // ==========================================================================
  // Protocol state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      mode               <= ModeIdle;
      next_seq           <= 12'd0;
      acked_seq          <= 12'd0;
      oldest_seq         <= 12'd0;
      oldest_start       <= 10'd0;
      retire_loaded      <= 1'b0;
      write_pointer      <= 10'd0;
      frame_beats        <= 5'd0;
      restart_pending    <= 1'b0;
      replay_request     <= 1'b0;
      replay_timer       <= 16'd0;
      replay_need_header <= 1'b0;
      replay_out_seq     <= 12'd0;
    end else begin
      if (link_restart) begin
        restart_pending <= 1'b1;
      end

      // peer acks
      if (peer_take) begin
        acked_seq <= peer_take_ack;
        if (peer_take_nak) begin
          replay_request <= 1'b1;
        end
      end

      // replay timer
      if ((peer_take & peer_take_progress) | (acked_seq == next_seq) | (mode == ModeReplay)) begin
        replay_timer <= 16'd0;
      end else if (replay_timer != 16'hFFFF) begin
        replay_timer <= replay_timer + 16'd1;
      end
      if (replay_timeout & (mode != ModeReplay)) begin
        replay_request <= 1'b1;
      end

      // retire acked frames
      // The descriptor lookup and the ring start add take a cycle each, so
      // one frame is retired every second cycle. That is still faster than
      // frames can be sent.
      retire_loaded <= 1'b0;
      if (retire_loaded) begin
        oldest_seq   <= oldest_seq + 12'd1;
        oldest_start <= oldest_start + {5'd0, retire_beats};
      end else if (oldest_seq != acked_seq) begin
        retire_loaded <= 1'b1;
      end

      // frame sequencing
      if (start_new) begin
        mode        <= ModeNewBody;
        frame_beats <= 5'd0;
      end
      if (start_ctrl) begin
        mode <= ModeCtrl;
      end
      if (ctrl_beat) begin
        mode <= ModeIdle;
      end
      if (new_beat) begin
        write_pointer <= write_pointer + 10'd1;
        frame_beats   <= frame_beats + 5'd1;
        if (fb_eop) begin
          mode     <= ModeIdle;
          next_seq <= next_seq + 12'd1;
        end
      end

      // replay, or drop a request that finds nothing unacked
      if (idle_decide & replay_request & (oldest_seq == next_seq)) begin
        replay_request <= 1'b0;
      end
      if (start_replay) begin
        mode               <= ModeReplay;
        replay_request     <= 1'b0;
        replay_need_header <= 1'b1;
        replay_out_seq     <= oldest_seq;
      end
      if (replay_stop) begin
        mode <= ModeIdle;
      end
      if (replay_header) begin
        replay_need_header <= 1'b0;
      end
      if (replay_beat & fifo_eop[fifo_head]) begin
        replay_need_header <= 1'b1;
        replay_out_seq     <= replay_out_seq + 12'd1;
      end

      // restart between frames
      if (do_restart) begin
        restart_pending <= link_restart;
        replay_request  <= 1'b0;
        next_seq        <= 12'd0;
        acked_seq       <= 12'd0;
        oldest_seq      <= 12'd0;
        oldest_start    <= 10'd0;
        retire_loaded   <= 1'b0;
        write_pointer   <= 10'd0;
        replay_timer    <= 16'd0;
      end
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    retire_beats <= desc_beats[oldest_seq[6:0]];
    if (new_beat & fb_eop) begin
      desc_beats[next_seq[6:0]] <= frame_beats + 5'd1;
      desc_empty[next_seq[6:0]] <= fb_empty;
    end
  end

  // ==========================================================================
  // Replay reads
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      reader_state <= ReaderIdle;
      credits_used <= 3'd0;
    end else begin
      if (read_fire & ~fifo_pop) begin
        credits_used <= credits_used + 3'd1;
      end else if (~read_fire & fifo_pop) begin
        credits_used <= credits_used - 3'd1;
      end

      if (start_replay) begin
        reader_state <= ReaderLoad;
      end else if (flush_reads) begin
        reader_state <= ReaderIdle;
      end else if (reader_state == ReaderLoad) begin
        reader_state <= ReaderRun;
      end else if (read_fire & (read_left == 5'd1)) begin
        if (read_seq + 12'd1 == next_seq) begin
          reader_state <= ReaderIdle;
        end else begin
          reader_state <= ReaderLoad;
        end
      end

      if (flush_reads) begin
        credits_used <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_replay) begin
      read_pointer <= oldest_start[8:0];
      read_seq     <= oldest_seq;
    end else if (reader_state == ReaderLoad) begin
      read_left       <= desc_beats[read_seq[6:0]];
      read_last_empty <= desc_empty[read_seq[6:0]];
    end else if (read_fire) begin
      read_pointer <= read_pointer + 9'd1;
      read_left    <= read_left - 5'd1;
      if (read_left == 5'd1) begin
        read_seq <= read_seq + 12'd1;
      end
    end
  end

  // ==========================================================================
  // Replay RAMs
  // ==========================================================================
  logic [1:0]   ram_bank_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [127:0] ram_read_data [4];
  logic [255:0] bank_data [2];
  logic         ram_clock;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_bank_enable <= 2'b00;
      ram_write       <= 1'b0;
    end else begin
      ram_bank_enable <= 2'b00;
      ram_write       <= 1'b0;
      if (new_beat) begin
        ram_bank_enable[write_pointer[0]] <= 1'b1;
        ram_write                         <= 1'b1;
      end else if (read_fire) begin
        ram_bank_enable[read_pointer[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_beat) begin
      ram_address    <= write_pointer[8:1];
      ram_write_data <= fb_data;
    end else if (read_fire) begin
      ram_address <= read_pointer[8:1];
    end
  end

  peb_clock_gate u_replay_ram_gate (
    .clk         (clk),
    .enable      (|ram_bank_enable),
    .test_enable (scan_en),
    .clk_gated   (ram_clock)
  );

  // bank 0 is ram0 and ram1, bank 1 is ram2 and ram3
  peb_sram_256x128 u_replay_ram0 (
    .clk   (ram_clock),
    .ce    (ram_bank_enable[0]),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data[127:0]),
    .rdata (ram_read_data[0])
  );

  peb_sram_256x128 u_replay_ram1 (
    .clk   (ram_clock),
    .ce    (ram_bank_enable[0]),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data[255:128]),
    .rdata (ram_read_data[1])
  );

  peb_sram_256x128 u_replay_ram2 (
    .clk   (ram_clock),
    .ce    (ram_bank_enable[1]),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data[127:0]),
    .rdata (ram_read_data[2])
  );

  peb_sram_256x128 u_replay_ram3 (
    .clk   (ram_clock),
    .ce    (ram_bank_enable[1]),
    .we    (ram_write),
    .addr  (ram_address),
    .wdata (ram_write_data[255:128]),
    .rdata (ram_read_data[3])
  );

  // Read stages are the port registers, the macro access and the bank
  // registers, then the FIFO. Each bank's read data lands in its own
  // register before any select.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_fire} & {3{~flush_reads}};
    end
  end

  always_ff @(posedge clk) begin
    stage_eop      <= {stage_eop[1:0], read_left == 5'd1};
    stage_bank     <= {stage_bank[1:0], read_pointer[0]};
    stage_empty[0] <= (read_left == 5'd1) ? read_last_empty : 3'd0;
    for (int stage = 1; stage < 3; stage++) begin
      stage_empty[stage] <= stage_empty[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1] & ~stage_bank[1]) begin
      bank_data[0] <= {ram_read_data[1], ram_read_data[0]};
    end
    if (stage_valid[1] & stage_bank[1]) begin
      bank_data[1] <= {ram_read_data[3], ram_read_data[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head  <= 2'd0;
      fifo_tail  <= 2'd0;
      fifo_count <= 3'd0;
    end else if (flush_reads) begin
      fifo_head  <= 2'd0;
      fifo_tail  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (stage_valid[2]) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, stage_valid[2]} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      fifo_data[fifo_tail]  <= stage_bank[2] ? bank_data[1] : bank_data[0];
      fifo_eop[fifo_tail]   <= stage_eop[2];
      fifo_empty[fifo_tail] <= stage_empty[2];
    end
  end

endmodule
