// ============================================================================
// peb_far_end.sv : far-end bridge and remote memory on the MAC streams
// ============================================================================
`timescale 1ns/1ps

module peb_far_end (
  input  logic         eth_clk,
  input  logic         eth_rst_n,
  input  logic         core_rst_n,
  input  logic         mac_tx_valid,
  output logic         mac_tx_ready,
  input  logic [255:0] mac_tx_data,
  input  logic         mac_tx_sop,
  input  logic         mac_tx_eop,
  input  logic [4:0]   mac_tx_empty,
  output logic         mac_rx_valid,
  input  logic         mac_rx_ready,
  output logic [255:0] mac_rx_data,
  output logic         mac_rx_sop,
  output logic         mac_rx_eop,
  output logic [4:0]   mac_rx_empty,
  output logic         mac_rx_error
);

  import peb_tb_pkg::*;

  localparam int FE_DOWN     = 0;
  localparam int FE_UP       = 1;
  localparam int FE_ACK_WAIT = 2;
  localparam int FE_INIT     = 3;

  localparam logic [15:0] FAR_ID = 16'h0200;

  // ==========================================================================
  // Knobs set by the test
  // ==========================================================================
  real loop_ns           = 600.0;
  real tx_ready_rate     = 0.919;
  real rx_rate           = 0.919;
  int  tx_drop_pct       = 0;
  bit  tx_drop_on_eop    = 0;
  int  split_mode        = 0;
  int  delay_min_ns      = 20;
  int  delay_max_ns      = 200;
  int  ur_pct            = 0;
  int  ep_pct            = 0;
  int  ro_pct            = 0;
  bit  hold_completions  = 0;
  int  garbage_pct       = 0;
  int  write_backlog     = 0;
  int  write_dw          = 64;
  int  read_pct          = 0;
  int  message_pct       = 0;
  int  small_frames      = 0;
  bit  one_per_frame     = 0;
  real ack_delay_ns      = 21.3;
  real timeout_ns        = 2500.0;
  bit  timeout_is_error  = 1;
  bit  pause_new         = 0;
  bit  withhold_acks     = 0;
  int  drop_dut_frames   = 0;
  int  bad_dut_frames    = 0;
  int  drop_next_frames  = 0;
  int  error_next_frames = 0;
  int  malform_next      = 0;
  int  duplicate_next    = 0;
  int  bad_address_next  = 0;
  int  ignore_inits      = 0;
  bit  replay_allowed    = 0;
  bit  init_allowed      = 1;
  bit  ack_check         = 1;
  real ack_bound_ns      = 300.0;
  bit  window_on         = 0;
  int  drop_dut_controls = 0;
  int  bad_dut_controls  = 0;
  bit  park_answers      = 0;
  bit  fail_single_reads = 0;
  bit  timed_answer      = 0;
  real answer_offset_ns  = 0.0;
  int  lose_init_acks    = 0;
  bit  digest_completions = 0;
  bit  ack_timing_check  = 0;
  bit  drop_plain_frames = 0;
  int  drop_inits        = 0;
  bit  log_sent          = 0;
  real default_address_until_ns = -1.0;

  // ==========================================================================
  // Far-end protocol state
  // ==========================================================================
  int      fe_state = FE_DOWN;
  int      fe_next_seq;
  int      fe_expected;
  bit      fe_nak_owed;
  bit      fe_nak_blocked;
  real     fe_ack_owed_since;
  int      fe_ack_sent;
  frame_c  ring[$];
  int      replay_index = -1;
  frame_c  last_accepted_by_dut;
  tlp_c    queue[$];
  tlp_c    held[$];
  frame_c  arrivals[$];
  frame_c  control_queue[$];
  int      init_sent_count;
  real     init_last_ns;
  logic [7:0] far_tag;
  int      tlp_serial;
  int      answered_session;
  real     repeat_ns;
  frame_c  parked_ack;
  frame_c  stale_ack;
  read_c   single_failed_reads [$];

  // far-end starts, and frames lost at the test's request
  int      far_starts;
  real     adopted_ack_ns = -1.0;
  int      plain_dropped;
  bit      pace_lost;

  // posted TLPs framed while the test logs them
  tlp_c    sent_log [$];
  int      sent_log_start [$];
  int      sent_log_seq [$];

  // INIT_ACK sent at a planned time, and the bridge's reply delay after it
  frame_c  timed_frame;
  real     timed_pick_ns;
  real     adopt_eop_ns = -1.0;
  real     reply_ns = -1.0;
  bit      reply_pending;
  real     timed_sent_ns = -1.0;
  int      inits_after_timed;

  // tags of the bridge as the far end sees them
  bit      tag_busy [64];
  real     tag_free_ns [64];

  // ==========================================================================
  // Model of the bridge as seen from outside
  // ==========================================================================
  int      dut_expected;
  bit      dut_nak_blocked;
  int      dut_naks_due;
  bit      dut_unsure;
  bit      dut_link_up;
  bit      dut_may_send_seq;
  bit      dut_wait_non_init;
  int      last_dut_ack;
  int      max_sent_seq = -1;
  int      prev_seq = -1;
  bit      replay_running;
  dw_t     sent_bodies [int][$];
  int      last_delivered_ack;
  real     nak_grace_until;
  real     restart_ns;
  real     link_up_ns;
  real     wait_cleared_ns;
  bit      skipped [int];
  real     ack_delivered_ns [$];
  int      ack_delivered_value [$];
  int      accepted_seq [$];
  real     accepted_ns [$];
  int      init_seen;
  real     init_seen_ns [$];
  int      naks_seen;
  longint  ingress_posted_released;
  int      ring_beats_outside;
  int      ring_frames_outside;
  int      high_water_beats;
  int      dut_unacked_seq [$];
  int      dut_unacked_beats [$];
  int      dut_session;
  int      dut_session_before;
  bit      dut_session_cleared;
  bit      far_session_cleared = 1;
  real     dut_ack_due_ns = -1.0;
  real     init_ack_lost_ns = -1.0;
  int      last_init_session = -1;

  // The bridge answered an INIT from its INIT state, and frames that it had
  // under way when it answered from the UP state may still follow
  bit      answered_in_init;
  bit      unanswered_reported;
  bit      old_frames_possible;

  // last beat on mac_rx of every accepted frame, and the ACK that the
  // bridge's last header carried
  real     accepted_eop_ns [int];
  int      last_header_ack = -1;
  int      old_max_sent_seq = -1;

  // ==========================================================================
  // Statistics
  // ==========================================================================
  longint  stat_tx_ready_cycles;
  longint  stat_tx_beats;
  longint  stat_rx_valid_cycles;
  longint  stat_rx_beats;
  longint  stat_frames_in;
  longint  stat_frames_out;
  longint  egress_passthrough_seen;

  function automatic bit seq_before(int a, int b);
    int d;
    d = (b - a) & 12'hFFF;
    return d != 0 && d < 2048;
  endfunction

  function automatic int seq_add(int a, int b);
    return (a + b) & 12'hFFF;
  endfunction

  // Session taken by an end that answers an INIT. An end whose session was
  // cleared by a power-on steps from the INIT's session, because its own
  // earlier sessions are forgotten and the far end holds the latest one.
  function automatic int answer_session(int own, int peer, bit cleared);
    int step;
    if (cleared) begin
      return (peer + 1) % 16;
    end
    step = (own + 1) % 16;
    return (step == peer) ? (own + 2) % 16 : step;
  endfunction

  // ==========================================================================
  // Restart after INIT
  // ==========================================================================
  function automatic void restart_far();
    fe_next_seq = 0;
    fe_expected = 0;
    fe_nak_owed = 0;
    fe_nak_blocked = 0;
    fe_ack_sent = 0;
    fe_ack_owed_since = -1.0;
    ring.delete();
    replay_index = -1;
    foreach (queue[i]) begin
      bit has_read;
      has_read = queue[i].rd != null;
      if (queue[i].kind == KIND_CPL && has_read) begin
        queue[i].stale = 1;
      end
    end
    foreach (held[i]) begin
      held[i].stale = 1;
    end
    if (!hold_completions) begin
      release_held();
    end
  endfunction

  function automatic void restart_dut_model();
    dut_expected = 0;
    dut_nak_blocked = 0;
    last_dut_ack = 0;
    max_sent_seq = -1;
    prev_seq = -1;
    replay_running = 0;
    sent_bodies.delete();
    skipped.delete();
    ack_delivered_ns.delete();
    ack_delivered_value.delete();
    accepted_seq.delete();
    accepted_ns.delete();
    accepted_eop_ns.delete();
    last_header_ack = -1;
    dut_unacked_seq.delete();
    dut_unacked_beats.delete();
    ring_beats_outside = 0;
    ring_frames_outside = 0;
    dut_naks_due = 0;
    for (int i = 0; i < 64; i++) begin
      tag_busy[i] = 0;
      tag_free_ns[i] = 0.0;
    end
  endfunction

  // Core reset of the bridge: it forgets the link and its reads
  function automatic void dut_core_reset();
    restart_dut_model();
    dut_link_up = 0;
    link_up = 0;
    dut_may_send_seq = 0;
    dut_wait_non_init = 0;
    link_restarting = 0;
    answered_in_init = 0;
    old_frames_possible = 0;
    dut_unsure = 0;
    pause_new = 1;
    init_seen_ns.delete();
    restart_ns = $realtime;
    dut_ack_due_ns = -1.0;
  endfunction

  // Bridge back in INIT after an INIT_ACK of another session: a restart
  function automatic void dut_restarts_init();
    restart_dut_model();
    dut_link_up = 0;
    link_up = 0;
    dut_may_send_seq = 0;
    dut_wait_non_init = 0;
    link_restarting = 0;
    answered_in_init = 0;
    old_frames_possible = 0;
    init_seen_ns.delete();
    restart_ns = $realtime;
    dut_ack_due_ns = -1.0;
    foreach (open_reads[key]) begin
      if (!open_reads[key].done) begin
        open_reads[key].abort_expected = 1;
      end
    end
    mark_lossy();
    egress_posted_lost = posted_accepted_total - egress_posted_seen;
    last_disturb_ns = $realtime;
  endfunction

  // Eth reset of the bridge: frames in flight may vanish
  function automatic void dut_eth_reset();
    dut_unsure = 1;
  endfunction

  // ==========================================================================
  // Queue of TLPs toward the bridge
  // ==========================================================================
  function automatic void insert_tlp(tlp_c t);
    int position;
    position = queue.size();
    while (position > 0 && queue[position - 1].t_ready > t.t_ready) begin
      position--;
    end
    queue.insert(position, t);
  endfunction

  function automatic void release_held();
    foreach (held[i]) begin
      held[i].t_ready = $realtime;
      insert_tlp(held[i]);
    end
    held.delete();
  endfunction

  function automatic void release_sub(sub_c sub);
    tlp_c kept[$];
    foreach (held[i]) begin
      if (held[i].sub == sub) begin
        held[i].t_ready = $realtime;
        insert_tlp(held[i]);
      end else begin
        kept.push_back(held[i]);
      end
    end
    held = kept;
  endfunction

  // Chosen held pieces, ready at once and queued in the order given
  function automatic void release_pieces(tlp_c pieces[$]);
    foreach (pieces[k]) begin
      for (int i = 0; i < held.size(); i++) begin
        if (held[i] == pieces[k]) begin
          held[i].t_ready = $realtime;
          insert_tlp(held[i]);
          held.delete(i);
          break;
        end
      end
    end
  endfunction

  function automatic bit is_held(tlp_c piece);
    foreach (held[i]) begin
      if (held[i] == piece) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int ready_count();
    int count;
    count = 0;
    foreach (queue[i]) begin
      if (queue[i].t_ready <= $realtime) begin
        count++;
      end
    end
    return count;
  endfunction

  // Completion for a tag that is not outstanding, or of an older session
  function automatic void send_stale_completion(bit old_session);
    tlp_c t;
    logic [9:0] tag;
    int slot;
    slot = -1;
    for (int i = 63; i >= 0; i--) begin
      if (!tag_busy[i]) begin
        slot = i;
        break;
      end
    end
    if (old_session) begin
      tag = {4'(session - 1), 6'd3};
    end else begin
      tag = {4'(session), 6'(slot)};
    end
    t = make_completion(FAR_ID, cfg_bridge_id, tag, 3'd0, 2'b00, STATUS_SC, 64'h4000,
                        64'h4040, 64, 1'b0, 1'b1);
    t.stale = 1;
    t.t_ready = $realtime;
    insert_tlp(t);
  endfunction

  // Fabric completions for one sub-request
  function automatic void respond(sub_c sub);
    longint cuts[$];
    longint position;
    real ready;
    bit fail_it;
    ready = $realtime + $urandom_range(delay_max_ns, delay_min_ns);
    fail_it = ur_pct > 0 && $urandom_range(99, 0) < ur_pct;
    if (fail_single_reads && sub.rd.subs.size() == 1) begin
      fail_it = 1;
      single_failed_reads.push_back(sub.rd);
      note($sformatf("far end fails read %0d, one sub-request in slot %0d",
                     sub.rd.id, sub.fabric_tag[5:0]));
    end
    position = sub.first_byte;
    cuts.push_back(position);
    if (!fail_it) begin
      longint boundary;
      int step;
      step = (split_mode == 3) ? 32 : 64;
      boundary = (position / step + 1) * step;
      while (boundary < sub.end_byte) begin
        if (split_mode == 1 || split_mode == 3 || (split_mode == 2 && $urandom_range(1, 0) == 1)) begin
          cuts.push_back(boundary);
        end
        boundary += step;
      end
    end
    cuts.push_back(sub.end_byte);
    for (int i = 0; i + 1 < cuts.size(); i++) begin
      tlp_c piece;
      logic [1:0] attr;
      bit ep;
      attr = sub.rd.attr;
      if (ro_pct > 0) begin
        attr[1] = $urandom_range(99, 0) < ro_pct;
      end
      ep = ep_pct > 0 && $urandom_range(99, 0) < ep_pct;
      piece = make_completion(FAR_ID, cfg_bridge_id, sub.fabric_tag, sub.rd.tc, attr,
                              fail_it ? STATUS_UR : STATUS_SC, cuts[i], cuts[i + 1],
                              sub.end_byte - cuts[i], ep, 1'b1);
      if (digest_completions) begin
        add_digest(piece, 32'h5A3C_0F1E + i);
      end
      piece.rd = sub.rd;
      piece.sub = sub;
      piece.final_piece = i + 2 == cuts.size();
      piece.t_ready = ready;
      sub.rd.pieces.push_back(piece);
      if (hold_completions) begin
        held.push_back(piece);
      end else begin
        insert_tlp(piece);
      end
    end
  endfunction

  // Read of the far end toward the host memory
  function automatic tlp_c far_read(longint address, int length);
    read_c rd;
    rd = new();
    far_tag++;
    rd.address = address;
    rd.length = length;
    rd.first_be = 4'hF;
    rd.last_be = (length == 1) ? 4'h0 : 4'hF;
    rd.requester = FAR_ID;
    rd.tag = {2'b00, far_tag};
    return make_read_tlp(rd);
  endfunction

  function automatic void send_read(longint address, int length);
    tlp_c t;
    t = far_read(address, length);
    tlp_serial++;
    t.id = tlp_serial;
    t.t_ready = $realtime;
    insert_tlp(t);
  endfunction

  // Far-end traffic toward the host
  function automatic void generate_traffic();
    while (ready_count() < write_backlog) begin
      tlp_c t;
      int choice;
      choice = $urandom_range(99, 0);
      tlp_serial++;
      if (choice < read_pct) begin
        longint address;
        int length;
        address = 64'h0008_0000 + 64'($urandom_range(255, 0)) * 64;
        length = $urandom_range(16, 1);
        t = far_read(address, length);
      end else if (choice < read_pct + message_pct) begin
        t = make_message(FAR_ID, 8'h7E, tlp_serial);
      end else begin
        longint address;
        address = 64'h0010_0000 + 64'($urandom_range(4095, 0)) * 16;
        if ($urandom_range(7, 0) == 0) begin
          address += 64'h1_0000_0000;
        end
        t = make_write(address, small_frames ? 1 : write_dw, FAR_ID, 8'(tlp_serial),
                       tlp_serial);
      end
      t.id = tlp_serial;
      t.t_ready = $realtime;
      insert_tlp(t);
    end
  endfunction

  // ==========================================================================
  // Frames toward the bridge
  // ==========================================================================
  function automatic frame_c new_frame(logic [7:0] flags);
    frame_c fresh;
    fresh = new();
    fresh.flags = flags;
    fresh.dst = cfg_mac_src;
    fresh.src = cfg_mac_dst;
    fresh.ethertype = cfg_ethertype;
    return fresh;
  endfunction

  function automatic void pad_frame(frame_c f, bit allow_garbage);
    while (f.body.size() < 7) begin
      f.body.push_back(PAD_DW);
    end
    if (allow_garbage && garbage_pct > 0 && f.body.size() < 17 * 8 - 1
        && $urandom_range(99, 0) < garbage_pct) begin
      int extra;
      f.body.push_back(PAD_DW);
      extra = $urandom_range(9, 0);
      if (f.body.size() + extra > 17 * 8) begin
        extra = 17 * 8 - f.body.size();
      end
      for (int i = 0; i < extra; i++) begin
        f.body.push_back($urandom());
      end
    end
  endfunction

  function automatic frame_c control_frame(logic [7:0] flags);
    frame_c ctrl;
    ctrl = new_frame(flags | 8'h01);
    pad_frame(ctrl, 0);
    return ctrl;
  endfunction

  // INIT and INIT_ACK keep the header they are built with
  function automatic frame_c init_frame();
    frame_c ctrl;
    ctrl = control_frame(8'h04);
    ctrl.session = 4'(session);
    ctrl.keep_header = 1;
    return ctrl;
  endfunction

  function automatic frame_c init_ack_frame();
    frame_c ctrl;
    ctrl = control_frame(8'h08);
    ctrl.session = 4'(session);
    ctrl.echo = 4'(answered_session);
    ctrl.keep_header = 1;
    return ctrl;
  endfunction

  function automatic frame_c build_data_frame();
    frame_c data;
    int limit;
    limit = 17 * 8;
    data = new_frame(8'h00);
    while (queue.size() > 0 && queue[0].t_ready <= $realtime) begin
      if (data.body.size() + queue[0].dw.size() > limit) begin
        break;
      end
      foreach (queue[0].dw[i]) begin
        data.body.push_back(queue[0].dw[i]);
      end
      data.tlps.push_back(queue[0]);
      if (log_sent && (queue[0].kind == KIND_MWR || queue[0].kind == KIND_MSG)) begin
        sent_log.push_back(queue[0]);
        sent_log_start.push_back(far_starts);
        sent_log_seq.push_back(fe_next_seq);
      end
      void'(queue.pop_front());
      if (small_frames || one_per_frame) begin
        break;
      end
    end
    pad_frame(data, 1);
    data.sequenced = 1;
    data.seq = fe_next_seq;
    fe_next_seq = seq_add(fe_next_seq, 1);
    ring.push_back(data);
    return data;
  endfunction

  // Fresh header fields as the frame leaves
  function automatic void stamp_header(frame_c f);
    f.ack = fe_expected;
    f.session = 4'(session);
    f.flags[3] = fe_state == FE_ACK_WAIT;
    f.echo = f.flags[3] ? 4'(answered_session) : 4'h0;
    if (fe_nak_owed) begin
      f.flags[1] = 1;
      fe_nak_owed = 0;
      fe_nak_blocked = 1;
    end else begin
      f.flags[1] = 0;
    end
    if (withhold_acks) begin
      f.ack = fe_ack_sent;
    end
    fe_ack_sent = f.ack;
    f.beats = 1 + (f.body.size() + 7) / 8;
  endfunction

  function automatic frame_c pick_frame();
    frame_c chosen;
    bit data_ready;
    bit have;
    bit have_accepted;
    chosen = null;
    data_ready = queue.size() > 0 && queue[0].t_ready <= $realtime;
    have_accepted = last_accepted_by_dut != null;
    if (timed_frame != null && $realtime >= timed_pick_ns) begin
      chosen = timed_frame;
      timed_frame = null;
      timed_sent_ns = $realtime;
    end else if (control_queue.size() > 0) begin
      chosen = control_queue.pop_front();
    end else if (fe_state == FE_UP && !pause_new && replay_index >= 0
                 && replay_index < ring.size()) begin
      chosen = ring[replay_index];
      replay_index++;
      if (replay_index >= ring.size()) begin
        replay_index = -1;
      end
    end else if (fe_state == FE_UP && !pause_new && !(dut_unsure && ring.size() > 0)) begin
      if (duplicate_next > 0 && have_accepted) begin
        duplicate_next--;
        chosen = last_accepted_by_dut;
      end else if (bad_address_next > 0) begin
        bad_address_next--;
        chosen = control_frame(8'h00);
        chosen.flags = 8'h01;
        chosen.bad_address = 1;
        chosen.dst = cfg_mac_src ^ 48'h0000_0000_0100;
      end else if (data_ready) begin
        chosen = build_data_frame();
      end
    end
    have = chosen != null;
    if (!have && (fe_state == FE_UP || fe_state == FE_ACK_WAIT) && !withhold_acks) begin
      if ((fe_expected != fe_ack_sent && fe_ack_owed_since >= 0.0
           && $realtime - fe_ack_owed_since >= ack_delay_ns) || fe_nak_owed) begin
        chosen = control_frame(8'h00);
      end
    end
    if (chosen == null) begin
      return null;
    end
    if (chosen.keep_header || chosen.bad_address) begin
      chosen.beats = 1 + (chosen.body.size() + 7) / 8;
    end else begin
      stamp_header(chosen);
    end
    if (chosen.sequenced) begin
      chosen.t_sent = $realtime;
      chosen.inject_error = 0;
      chosen.malformed = 0;
      chosen.lost = 0;
      if (drop_next_frames > 0) begin
        drop_next_frames--;
        chosen.lost = 1;
      end else if (error_next_frames > 0) begin
        error_next_frames--;
        chosen.inject_error = 1;
      end else if (malform_next > 0) begin
        malform_next--;
        chosen.malformed = 1;
      end
    end

    // Frames lost further along the fabric still take their time on mac_rx
    if (drop_plain_frames && !chosen.flags[2] && !chosen.flags[3]) begin
      chosen.lost = 1;
      pace_lost = 1;
      plain_dropped++;
    end else if (drop_inits > 0 && chosen.flags[2] && !chosen.flags[3]) begin
      drop_inits--;
      chosen.lost = 1;
      pace_lost = 1;
    end
    if (fe_expected == fe_ack_sent) begin
      fe_ack_owed_since = -1.0;
    end
    return chosen;
  endfunction

  // ==========================================================================
  // Frame delivered to the bridge (eop accepted)
  // ==========================================================================
  function automatic void release_tlps(frame_c f, bit known);
    foreach (f.tlps[i]) begin
      tlp_c t;
      bit has_read;
      bit has_sub;
      t = f.tlps[i];
      has_read = t.rd != null;
      has_sub = t.sub != null;
      if (t.kind == KIND_CPL && (has_read || t.stale)) begin
        if (t.stale) begin
          if (known) begin
            exp_unknown_tag++;
          end
          continue;
        end
        if (t.t_release == T_UNSET) begin
          t.t_release = known ? f.t_eop : T_UNKNOWN;
          t.posted_before = ingress_posted_released;
        end
        if (t.final_piece && has_sub) begin
          int slot;
          slot = int'(t.sub.fabric_tag[5:0]);
          tag_busy[slot] = 0;
          tag_free_ns[slot] = f.t_eop;
        end
      end else begin
        if (!t.queued) begin
          t.queued = 1;
          t.t_release = known ? f.t_eop : T_UNKNOWN;
          t.lossy = !known;
          ingress_passthrough.push_back(t);
        end else if (known) begin
          t.lossy = 0;
        end
        if (t.kind == KIND_MWR || t.kind == KIND_MSG) begin
          ingress_posted_released++;
        end
      end
    end
  endfunction

  function automatic void prune_unacked(int ack);
    while (dut_unacked_seq.size() > 0 && seq_before(dut_unacked_seq[0], ack)) begin
      ring_beats_outside -= dut_unacked_beats[0];
      ring_frames_outside--;
      void'(dut_unacked_seq.pop_front());
      void'(dut_unacked_beats.pop_front());
    end
  endfunction

  function automatic void on_delivered(frame_c f);
    bit good;
    stat_frames_out++;
    // the last beat moved on the rising edge half a cycle ago
    f.t_eop = $realtime - 0.58825;
    good = !f.inject_error && !f.malformed;
    if (dut_unsure) begin
      // The bridge may have lost this frame, but its ack is still a bound on
      // what the bridge holds, so the outstanding counts follow it.
      if (good && !f.bad_address && !f.flags[2] && dut_link_up && !dut_wait_non_init) begin
        prune_unacked(f.ack);
      end
      if (f.sequenced) begin
        release_tlps(f, 0);
      end
      return;
    end
    if (!good) begin
      exp_discards++;
      if (!dut_nak_blocked && dut_link_up) begin
        dut_naks_due++;
        dut_nak_blocked = 1;
      end
      return;
    end
    if (f.bad_address) begin
      exp_discards++;
      return;
    end
    if (f.flags[0] && f.flags[2]) begin
      // INIT from the far end. While answering, the bridge starts again
      // only for an INIT of its own session.
      if (dut_link_up && dut_wait_non_init && int'(f.session) != dut_session) begin
        note("repeated INIT reaches the bridge while it answers");
        return;
      end
      if (dut_link_up && dut_wait_non_init) begin
        note($sformatf("INIT of session %0d reaches the bridge while it answers, a new start",
                       f.session));
      end
      // In the INIT state only the higher MAC_SRC answers, whatever the session
      if (!dut_link_up && cfg_mac_src < cfg_mac_dst) begin
        return;
      end
      answered_in_init = !dut_link_up;
      unanswered_reported = 0;
      old_frames_possible = dut_link_up && !dut_wait_non_init;
      old_max_sent_seq = max_sent_seq;
      dut_session_before = dut_session;
      if (answered_in_init) begin
        link_up_ns = $realtime;
      end
      dut_session = answer_session(dut_session, int'(f.session), dut_session_cleared);
      dut_session_cleared = 0;
      dut_link_up = 1;
      link_up = 1;
      dut_expected = 0;
      dut_nak_blocked = 0;
      dut_may_send_seq = 0;
      dut_wait_non_init = 1;
      link_restarting = 1;
      restart_ns = $realtime;
      last_dut_ack = 0;
      max_sent_seq = -1;
      prev_seq = -1;
      replay_running = 0;
      sent_bodies.delete();
      skipped.delete();
      ack_delivered_ns.delete();
      ack_delivered_value.delete();
      accepted_seq.delete();
      accepted_ns.delete();
      accepted_eop_ns.delete();
      last_header_ack = -1;
      dut_unacked_seq.delete();
      dut_unacked_beats.delete();
      ring_beats_outside = 0;
      ring_frames_outside = 0;
      for (int i = 0; i < 64; i++) begin
        tag_busy[i] = 0;
        tag_free_ns[i] = 0.0;
      end
      foreach (open_reads[key]) begin
        if (!open_reads[key].done) begin
          open_reads[key].abort_expected = 1;
        end
      end
      mark_lossy();
      egress_posted_lost = posted_accepted_total - egress_posted_seen;
      last_disturb_ns = $realtime;
      return;
    end
    if (f.flags[3] && !dut_link_up) begin
      if (int'(f.echo) != dut_session) begin
        note($sformatf("INIT_ACK echoing session %0d delivered, bridge holds %0d and ignores it",
                       f.echo, dut_session));
        return;
      end
      dut_session_before = dut_session;
      dut_session = int'(f.session);
      dut_session_cleared = 0;
      answered_in_init = 0;
      dut_link_up = 1;
      link_up = 1;
      dut_may_send_seq = 1;
      link_up_ns = $realtime;
      restart_ns = $realtime;
      dut_ack_due_ns = $realtime;
      adopt_eop_ns = f.t_eop;
      reply_pending = 1;
      note($sformatf("INIT_ACK delivered, bridge link up in session %0d", dut_session));
    end else if (f.flags[3] && dut_wait_non_init && cfg_mac_src < cfg_mac_dst) begin
      // Of two answering ends the lower one returns to INIT on any INIT_ACK
      note($sformatf("INIT_ACK of session %0d delivered, answering bridge of session %0d returns to INIT",
                     f.session, dut_session));
      dut_restarts_init();
      return;
    end else if (f.flags[3] && int'(f.session) != dut_session) begin
      // An up bridge restarts, and the higher answering end ignores it
      if (!dut_wait_non_init) begin
        note($sformatf("INIT_ACK of session %0d delivered, bridge of session %0d returns to INIT",
                       f.session, dut_session));
        dut_restarts_init();
      end
      return;
    end else if (f.flags[3] && f.flags[0] && dut_link_up && !dut_wait_non_init) begin
      dut_ack_due_ns = $realtime;
    end
    if (dut_wait_non_init && int'(f.session) != dut_session) begin
      if (!f.flags[0]) begin
        exp_discards++;
      end
      return;
    end
    if (!f.flags[2] && !f.flags[3] && dut_wait_non_init) begin
      dut_wait_non_init = 0;
      link_restarting = 0;
      answered_in_init = 0;
      wait_cleared_ns = $realtime;
      dut_may_send_seq = 1;
    end
    if (!dut_link_up) begin
      return;
    end
    last_delivered_ack = f.ack;
    ack_delivered_ns.push_back($realtime);
    ack_delivered_value.push_back(f.ack);
    while (ack_delivered_ns.size() > 64) begin
      void'(ack_delivered_ns.pop_front());
      void'(ack_delivered_value.pop_front());
    end
    prune_unacked(f.ack);
    if (f.flags[0]) begin
      return;
    end
    if (f.seq == dut_expected) begin
      exp_rx_frames++;
      dut_expected = seq_add(dut_expected, 1);
      dut_nak_blocked = 0;
      accepted_seq.push_back(f.seq);
      accepted_ns.push_back($realtime);
      accepted_eop_ns[f.seq] = f.t_eop;
      last_accepted_by_dut = f;
      release_tlps(f, 1);
    end else if (seq_before(f.seq, dut_expected)) begin
      exp_discards++;
    end else begin
      exp_discards++;
      if (!dut_nak_blocked) begin
        dut_naks_due++;
        dut_nak_blocked = 1;
      end
    end
  endfunction

  // ==========================================================================
  // Frames from the bridge: checks as they arrive
  // ==========================================================================
  logic [255:0] capture_beats [$];
  real          capture_times [$];
  bit           capturing;
  real          capture_sop_ns;

  function automatic void check_header(frame_c f, logic [255:0] beat);
    logic [7:0] bytes [32];
    for (int i = 0; i < 32; i++) begin
      bytes[i] = beat[8*i +: 8];
    end
    f.dst = {bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]};
    f.src = {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]};
    f.ethertype = {bytes[12], bytes[13]};
    f.flags = bytes[14];
    f.session = bytes[15][3:0];
    f.echo = bytes[15][7:4];
    f.seq = int'({bytes[17][3:0], bytes[16]});
    f.ack = int'({bytes[19][3:0], bytes[18]});
    // Until the settings written after a power-on arrive, frames go to the
    // reset value of MAC_DST, and the far end discards them.
    if (f.dst !== cfg_mac_dst && f.dst === DEFAULT_MAC_DST
        && $realtime < default_address_until_ns) begin
      f.bad_address = 1;
      return;
    end
    if (f.dst !== cfg_mac_dst) begin
      fail($sformatf("mac_tx destination %012h, expected %012h", f.dst, cfg_mac_dst));
    end
    if (f.src !== cfg_mac_src) begin
      fail($sformatf("mac_tx source %012h, expected %012h", f.src, cfg_mac_src));
    end
    if (f.ethertype !== cfg_ethertype) begin
      fail($sformatf("mac_tx EtherType %04h, expected %04h", f.ethertype, cfg_ethertype));
    end
    if (bytes[14][7:4] != 0 || (bytes[15][7:4] != 0 && !f.flags[3]) || bytes[17][7:4] != 0
        || bytes[19][7:4] != 0) begin
      fail("mac_tx header reserved bits set");
    end
    for (int i = 20; i < 32; i++) begin
      if (bytes[i] != 0) begin
        fail($sformatf("mac_tx header byte %0d is %02h, expected 0", i, bytes[i]));
      end
    end
    if (f.flags[0] && f.seq != 0) begin
      fail("control frame carries a sequence number");
    end
  endfunction

  function automatic void check_body(frame_c f);
    int index;
    int tlp_dw;
    index = 0;
    tlp_dw = 0;
    while (index < f.body.size()) begin
      int size;
      tlp_c t;
      if (f.body[index][7:5] == 3'b111) begin
        break;
      end
      size = tlp_total_dw(f.body[index]);
      if (index + size > f.body.size()) begin
        fail($sformatf("mac_tx frame seq %0d: TLP of %0d DW runs past the frame end", f.seq, size));
        return;
      end
      t = new();
      t.kind = tlp_kind(f.body[index]);
      t.t_wire = capture_times[1 + index / 8];
      for (int i = 0; i < size; i++) begin
        t.dw.push_back(f.body[index + i]);
      end
      f.tlps.push_back(t);
      index += size;
    end
    tlp_dw = index;
    if (f.flags[0] && tlp_dw != 0) begin
      fail("control frame carries TLPs");
    end
    if (!f.flags[0] && tlp_dw == 0) begin
      fail($sformatf("sequenced frame %0d carries no TLP", f.seq));
    end
    if (tlp_dw >= 7 && f.body.size() != tlp_dw) begin
      fail($sformatf("frame seq %0d: %0d DW after its TLPs in a frame of %0d bytes", f.seq,
                     f.body.size() - tlp_dw, 32 + 4 * f.body.size()));
    end
    if (tlp_dw < 7) begin
      if (f.body.size() != 7) begin
        fail($sformatf("short frame is %0d bytes, expected 60", 32 + 4 * f.body.size()));
      end
      for (int i = tlp_dw; i < f.body.size(); i++) begin
        if (f.body[i] !== PAD_DW) begin
          fail($sformatf("pad DW %0d is %08h", i, f.body[i]));
        end
      end
    end
  endfunction

  // Sequence and replay rules, and the ACK carried
  function automatic void check_sequence(frame_c f);
    int lower;
    int upper;
    if (f.flags[2] && !f.flags[3]) begin
      if (f.flags[0] == 0) begin
        fail("INIT on a sequenced frame");
      end
      if (!init_allowed) begin
        fail("unexpected INIT from the bridge");
      end
      last_init_session = int'(f.session);
      if (answered_in_init && dut_wait_non_init && int'(f.session) == dut_session_before
          && $realtime - link_up_ns > 200.0) begin
        if (!unanswered_reported) begin
          fail($sformatf("bridge in INIT with session %0d, the higher MAC_SRC, did not answer an INIT of session %0d",
                         f.session, session));
        end
        unanswered_reported = 1;
        return;
      end
      // An INIT started in the cycle of the adoption still carries the old session
      if (int'(f.session) != dut_session
          && !(dut_link_up && $realtime - link_up_ns <= 200.0 && int'(f.session) == dut_session_before)) begin
        fail($sformatf("INIT carries session %0d, the bridge holds %0d", f.session, dut_session));
      end
      if (init_seen_ns.size() > 0 && dut_link_up == 0) begin
        real gap;
        gap = ($realtime - init_seen_ns[init_seen_ns.size() - 1]) / core_period_ns;
        if (gap < 1024.0 - 24.0 || gap > 1024.0 + 24.0) begin
          fail($sformatf("INIT repeated after %0.1f core cycles, expected 1024", gap));
        end
      end
      init_seen_ns.push_back($realtime);
      if (timed_sent_ns >= 0.0 && capture_sop_ns > timed_sent_ns) begin
        inits_after_timed++;
      end
      if (dut_link_up && $realtime - link_up_ns > 200.0) begin
        fail("INIT while the link is up");
      end
      return;
    end
    // Frames under way when the bridge answered an INIT are finished with
    // the old session ahead of its INIT_ACK
    if (old_frames_possible) begin
      if (!f.flags[3] && int'(f.session) == dut_session_before) begin
        note($sformatf("frame %0d of session %0d finished after the restart", f.seq, f.session));
        if (!f.flags[0] && seq_before(old_max_sent_seq, f.seq)) begin
          old_max_sent_seq = f.seq;
          exp_tx_frames++;
        end
        return;
      end
      old_frames_possible = 0;
    end
    if (f.flags[0]) begin
      if (f.flags[3] && !dut_wait_non_init && $realtime - wait_cleared_ns > 200.0) begin
        fail("INIT_ACK on a control frame after the first non-INIT frame");
      end
    end else begin
      if (!dut_may_send_seq) begin
        fail($sformatf("sequenced frame %0d before the link allows it", f.seq));
      end
      if (f.flags[3] != dut_wait_non_init && $realtime - wait_cleared_ns > 200.0) begin
        fail($sformatf("frame %0d: INIT_ACK flag %0d, expected %0d", f.seq, f.flags[3],
                       dut_wait_non_init));
      end
    end
    if (f.flags[3] && f.session != 4'(session)) begin
      // checked where the session is adopted
    end else if (!f.flags[3] && fe_state == FE_UP && f.session != 4'(session)) begin
      fail($sformatf("frame carries session %0d, expected %0d", f.session, session));
    end
    if (f.flags[1]) begin
      naks_seen++;
      if (!dut_unsure) begin
        if (dut_naks_due == 0 && $realtime > nak_grace_until) begin
          fail($sformatf("NAK (ack %0d) with no gap or bad frame to answer", f.ack));
        end else if (dut_naks_due > 0) begin
          dut_naks_due--;
        end
        if (f.ack != dut_expected) begin
          fail($sformatf("NAK carries ack %0d, expected %0d", f.ack, dut_expected));
        end
      end
    end
    // ack within [last ack, next expected]
    if (dut_link_up && !(f.flags[3] && f.flags[0]) && $realtime - restart_ns > 200.0) begin
      upper = dut_unsure ? fe_next_seq : dut_expected;
      if (((f.ack - last_dut_ack) & 12'hFFF) > ((upper - last_dut_ack) & 12'hFFF)) begin
        fail($sformatf("ack %0d outside [%0d, %0d]", f.ack, last_dut_ack, upper));
      end else begin
        last_dut_ack = f.ack;
      end
      while (accepted_seq.size() > 0 && seq_before(accepted_seq[0], f.ack)) begin
        void'(accepted_seq.pop_front());
        void'(accepted_ns.pop_front());
      end
    end
    // A control frame carries an ACK only once one has been owed for
    // ACK_DELAY. The first frame that no earlier header acknowledged made it
    // owed, no earlier than that frame's last beat on mac_rx.
    if (ack_timing_check && f.flags == 8'h01 && last_header_ack >= 0) begin
      if (f.ack == last_header_ack) begin
        fail($sformatf("second control frame for one owed ACK: ack %0d again", f.ack));
      end else if (accepted_eop_ns.exists(last_header_ack)
                   && capture_sop_ns + 0.58825 - accepted_eop_ns[last_header_ack]
                      < cfg_ack_delay * core_period_ns) begin
        fail($sformatf("control frame with ack %0d leaves %0.1f ns after frame %0d ended on mac_rx, ACK_DELAY is %0.1f ns",
                       f.ack, capture_sop_ns + 0.58825 - accepted_eop_ns[last_header_ack],
                       last_header_ack, cfg_ack_delay * core_period_ns));
      end
    end
    last_header_ack = f.ack;
    if (f.flags[0]) begin
      return;
    end
    // sequence continuity and replay start
    if (prev_seq < 0 && max_sent_seq < 0) begin
      if (f.seq != 0) begin
        fail($sformatf("first frame after INIT has seq %0d", f.seq));
      end
    end else if (f.seq != seq_add(prev_seq, 1)) begin
      if (seq_before(f.seq, seq_add(prev_seq, 1))) begin
        if (!replay_allowed) begin
          fail($sformatf("replay from seq %0d after %0d, none expected", f.seq, prev_seq));
        end
        if (!dut_unsure) begin
          lower = -1;
          upper = last_delivered_ack;
          for (int i = 0; i < ack_delivered_ns.size(); i++) begin
            if (ack_delivered_ns[i] <= $realtime - 1000.0) begin
              lower = ack_delivered_value[i];
            end
          end
          if (lower >= 0 && seq_before(f.seq, lower)) begin
            fail($sformatf("replay starts at %0d, frames before %0d were acknowledged", f.seq,
                           lower));
          end
          if (seq_before(upper, f.seq)) begin
            fail($sformatf("replay starts at %0d, skipping unacknowledged %0d", f.seq, upper));
          end
        end
        exp_replays++;
        note($sformatf("bridge replays from %0d (last sent %0d)", f.seq, max_sent_seq));
      end else if (!dut_unsure) begin
        fail($sformatf("seq jumps from %0d to %0d", prev_seq, f.seq));
      end
    end
    if (sent_bodies.exists(f.seq)) begin
      if (sent_bodies[f.seq] != f.body) begin
        fail($sformatf("replayed frame %0d differs from the original", f.seq));
      end
    end else begin
      int gap;
      gap = (max_sent_seq < 0) ? 1 : ((f.seq - max_sent_seq) & 12'hFFF);
      if (gap != 1 && !dut_unsure && !skipped.exists(f.seq)) begin
        fail($sformatf("new frame seq %0d, expected %0d", f.seq, seq_add(max_sent_seq, 1)));
      end
      if (gap < 1 || gap > 2048) begin
        gap = 1;
      end
      for (int i = 1; i < gap; i++) begin
        skipped[seq_add(f.seq, -i)] = 1;
      end
      if (skipped.exists(f.seq)) begin
        skipped.delete(f.seq);
        gap = 0;
      end
      if (!seq_before(max_sent_seq, f.seq) && max_sent_seq >= 0) begin
        gap = 0;
      end else begin
        max_sent_seq = f.seq;
      end
      exp_tx_frames += gap;
      sent_bodies[f.seq] = f.body;
      if (sent_bodies.exists(seq_add(f.seq, 2048))) begin
        sent_bodies.delete(seq_add(f.seq, 2048));
      end
      dut_unacked_seq.push_back(f.seq);
      dut_unacked_beats.push_back(f.beats - 1);
      ring_beats_outside += f.beats - 1;
      ring_frames_outside++;
      if (ring_beats_outside > high_water_beats) begin
        high_water_beats = ring_beats_outside;
      end
      if (ring_beats_outside > 512 && !dut_unsure) begin
        fail($sformatf("%0d body beats sent and not acknowledged, ring holds 512",
                       ring_beats_outside));
      end
      if (ring_frames_outside > 128 && !dut_unsure) begin
        fail($sformatf("%0d frames outstanding, at most 128", ring_frames_outside));
      end
    end
    prev_seq = f.seq;
  endfunction

  function automatic void frame_captured();
    frame_c f;
    f = new();
    f.beats = capture_beats.size();
    f.t_sop = capture_sop_ns;
    f.t_eop = $realtime;
    f.t_process = $realtime + loop_ns;
    check_header(f, capture_beats[0]);
    if (f.bad_address) begin
      note($sformatf("frame to the reset MAC_DST %012h discarded by the far end", f.dst));
      return;
    end
    for (int b = 1; b < capture_beats.size(); b++) begin
      int count;
      count = (b == capture_beats.size() - 1) ? 8 - int'(mac_tx_empty) / 4 : 8;
      for (int i = 0; i < count; i++) begin
        f.body.push_back(capture_beats[b][32*i +: 32]);
      end
    end
    if (mac_tx_empty[1:0] != 0) begin
      fail($sformatf("mac_tx_empty %0d is not a multiple of 4", mac_tx_empty));
    end
    if (f.beats < 2) begin
      fail("mac_tx frame of one beat");
    end
    if (!f.flags[0] && f.beats > cfg_max_frame_beats) begin
      fail($sformatf("frame of %0d beats, MAX_FRAME_BEATS %0d", f.beats, cfg_max_frame_beats));
    end
    if (f.flags[0] && f.beats != 2) begin
      fail($sformatf("control frame of %0d beats", f.beats));
    end
    check_body(f);
    check_sequence(f);
    stat_frames_in++;
    if (reply_pending && !f.flags[2]) begin
      reply_pending = 0;
      if (f.flags[0] && !f.flags[3] && (reply_ns < 0.0 || f.t_sop - adopt_eop_ns < reply_ns)) begin
        reply_ns = f.t_sop - adopt_eop_ns;
      end
    end
    if (!f.flags[2] && !(f.flags[0] && f.flags[3])) begin
      dut_ack_due_ns = -1.0;
    end
    if (drop_dut_controls > 0 && f.flags[0] && !f.flags[2] && !f.flags[3]) begin
      drop_dut_controls--;
      f.lost = 1;
      note("far end drops a control frame of the bridge");
    end else if (lose_init_acks > 0 && f.flags[0] && f.flags[3]) begin
      lose_init_acks--;
      f.inject_error = 1;
      init_ack_lost_ns = $realtime;
      note($sformatf("INIT_ACK of the bridge (session %0d) arrives with a bad FCS", f.session));
    end else if (bad_dut_controls > 0 && f.flags[0] && !f.flags[2] && !f.flags[3]) begin
      bad_dut_controls--;
      f.inject_error = 1;
      note("control frame of the bridge arrives with a bad FCS");
    end else if (drop_dut_frames > 0 && !f.flags[0]) begin
      drop_dut_frames--;
      f.lost = 1;
    end else if (bad_dut_frames > 0 && !f.flags[0]) begin
      bad_dut_frames--;
      f.inject_error = 1;
    end
    arrivals.push_back(f);
  endfunction

  // ==========================================================================
  // Far-end handling of frames from the bridge, one loop later
  // ==========================================================================
  function automatic void take_ack(int ack, bit nak);
    if (ring.size() > 0 && seq_before(seq_add(ring[ring.size() - 1].seq, 1), ack)) begin
      fail($sformatf("bridge acknowledges %0d beyond the last frame sent", ack));
    end
    while (ring.size() > 0 && seq_before(ring[0].seq, ack)) begin
      void'(ring.pop_front());
      if (replay_index > 0) begin
        replay_index--;
      end
    end
    if (replay_index == 0 && ring.size() == 0) begin
      replay_index = -1;
    end
    if (nak && ring.size() > 0) begin
      replay_index = 0;
    end
  endfunction

  function automatic void check_egress_tlp(tlp_c t, frame_c f);
    if (t.kind == KIND_MRD) begin
      sub_c sub;
      tlp_c expected;
      logic [9:0] tag;
      int slot;
      if (t.dw[0][23] || t.dw[0][9]) begin
        fail($sformatf("sub-request %s has TD %0d and LN %0d, both must be 0", tlp_text(t),
                       t.dw[0][23], t.dw[0][9]));
        if (t.dw[0][23]) begin
          void'(t.dw.pop_back());
        end
        t.dw[0][23] = 1'b0;
        t.dw[0][9] = 1'b0;
      end
      while (egress_subs.size() > 0) begin
        sub = egress_subs[0];
        tag = tlp_tag(t.dw[0], t.dw[1]);
        sub.fabric_tag = tag;
        expected = make_sub_tlp(sub, cfg_bridge_id);
        if (same_dw(expected, t) || !sub.lossy) begin
          break;
        end
        void'(egress_subs.pop_front());
      end
      if (egress_subs.size() == 0) begin
        fail($sformatf("unexpected read on mac_tx %s", tlp_text(t)));
        return;
      end
      void'(egress_subs.pop_front());
      if (!same_dw(expected, t)) begin
        fail($sformatf("sub-request %s, expected %s", tlp_text(t), tlp_text(expected)));
        return;
      end
      if (tag[9:6] != f.session) begin
        fail($sformatf("sub-request tag %03h of session %0d in frame %0d of session %0d", tag,
                       tag[9:6], f.seq, f.session));
      end else if (int'(tag[9:6]) != session) begin
        fail($sformatf("sub-request tag %03h of session %0d, expected %0d", tag, tag[9:6], session));
      end
      slot = int'(tag[5:0]);
      // A frame's header can leave before its body is packed, so the slot is
      // checked against the beat that carried the sub-request.
      if (tag_busy[slot] || tag_free_ns[slot] > t.t_wire) begin
        fail($sformatf("fabric tag slot %0d reused while outstanding (busy %0d, freed %0.1f, sub-request %0.1f, session %0d)", slot, tag_busy[slot], tag_free_ns[slot], t.t_wire, session));
      end
      tag_busy[slot] = 1;
      if (egress_posted_seen + egress_posted_lost < sub.stamp) begin
        fail($sformatf("sub-request overtakes a posted TLP (%0d of %0d framed)",
                       egress_posted_seen + egress_posted_lost, sub.stamp));
      end
      sub.seen = 1;
      sub.t_seen = $realtime;
      respond(sub);
    end else begin
      tlp_c expected;
      while (egress_passthrough.size() > 0) begin
        expected = egress_passthrough[0];
        if (same_dw(expected, t) || !expected.lossy) begin
          break;
        end
        void'(egress_passthrough.pop_front());
      end
      if (egress_passthrough.size() == 0) begin
        fail($sformatf("unexpected TLP on mac_tx %s", tlp_text(t)));
        return;
      end
      void'(egress_passthrough.pop_front());
      if (!same_dw(expected, t)) begin
        fail($sformatf("mac_tx TLP %s, expected %s", tlp_text(t), tlp_text(expected)));
        return;
      end
      egress_passthrough_seen++;
      expected.wire_seq = f.seq;
      if (t.kind == KIND_MWR || t.kind == KIND_MSG) begin
        if (expected.lossy && egress_posted_lost > 0) begin
          egress_posted_lost--;
        end
        egress_posted_seen++;
      end
    end
  endfunction

  function automatic void process_arrival(frame_c f);
    bit ctrl;
    ctrl = f.flags[0];
    if (f.lost) begin
      return;
    end
    if (f.inject_error) begin
      if (fe_state == FE_UP && !fe_nak_blocked) begin
        fe_nak_owed = 1;
      end
      return;
    end
    if (f.flags[2] && !f.flags[3]) begin
      if (ignore_inits > 0) begin
        ignore_inits--;
        note("far end ignores an INIT");
        if (stale_ack != null) begin
          control_queue.push_back(stale_ack);
          stale_ack = null;
          note("far end sends the held INIT_ACK");
        end
        return;
      end

      // Repeat while answering. An INIT of the far end's own session comes
      // from a bridge reset after it adopted, and is a new start.
      if (fe_state == FE_ACK_WAIT && int'(f.session) == session) begin
        note($sformatf("far end answering with session %0d takes an INIT of its own session as a new start",
                       session));
      end else if (fe_state == FE_ACK_WAIT) begin
        answered_session = int'(f.session);
        if (parked_ack != null) begin
          control_queue.push_back(parked_ack);
          parked_ack = null;
          stale_ack = init_ack_frame();
          repeat_ns = $realtime;
          note($sformatf("far end answers the first INIT and holds its answer to the repeat, session %0d",
                         session));
        end else begin
          control_queue.push_back(init_ack_frame());
          note($sformatf("far end answers a repeated INIT, session %0d", session));
        end
        return;
      end

      // Both ends in INIT: the higher MAC_SRC answers, whatever the session
      if (fe_state == FE_INIT && cfg_mac_dst < cfg_mac_src) begin
        note($sformatf("far end in INIT ignores an INIT of session %0d", f.session));
        return;
      end

      session = answer_session(session, int'(f.session), far_session_cleared);
      far_session_cleared = 0;
      answered_session = int'(f.session);
      restart_far();
      for (int i = 0; i < 64; i++) begin
        tag_busy[i] = 0;
        tag_free_ns[i] = 0.0;
      end
      far_starts++;
      fe_state = FE_ACK_WAIT;
      control_queue.delete();
      if (timed_answer && reply_ns > 0.0) begin
        // The bridge repeats INIT 1024 core cycles after this one and starts
        // its control frames one cycle after the request, so the answer is
        // placed to be adopted in the cycle in which that repeat starts.
        timed_answer = 0;
        timed_frame = init_ack_frame();
        timed_pick_ns = f.t_sop + 1025.0 * core_period_ns - reply_ns + answer_offset_ns
                        - 1.5 * 1.1765;
        note($sformatf("far end holds its INIT_ACK until %0.2f ns", timed_pick_ns));
      end else if (park_answers) begin
        park_answers = 0;
        parked_ack = init_ack_frame();
      end else begin
        control_queue.push_back(init_ack_frame());
      end
      repeat_ns = $realtime;
      note($sformatf("far end answers INIT, session %0d", session));
      pause_new = 0;
      return;
    end
    if (f.flags[3]) begin
      if (fe_state == FE_INIT) begin
        if (int'(f.echo) != session) begin
          note($sformatf("far end ignores an INIT_ACK echoing session %0d", f.echo));
          return;
        end
        if (int'(f.session) != dut_session) begin
          fail($sformatf("INIT_ACK session %0d, expected %0d", f.session, dut_session));
          // follow the bridge so that the run goes on
          dut_session = int'(f.session);
        end
        session = int'(f.session);
        far_session_cleared = 0;
        restart_far();
        for (int i = 0; i < 64; i++) begin
          tag_busy[i] = 0;
          tag_free_ns[i] = 0.0;
        end
        far_starts++;
        adopted_ack_ns = f.t_eop;
        fe_state = FE_UP;
        control_queue.push_back(control_frame(8'h00));
        note($sformatf("far end adopts session %0d", session));
        pause_new = 0;
        return;
      end

      // Of two answering ends the lower one returns to INIT on any INIT_ACK,
      // and an INIT_ACK of another session restarts an up far end
      if (fe_state == FE_ACK_WAIT && cfg_mac_dst < cfg_mac_src) begin
        note($sformatf("answering far end of session %0d restarts on an INIT_ACK of session %0d",
                       session, f.session));
        restart_far();
        send_init();
        return;
      end
      if (int'(f.session) != session) begin
        if (fe_state == FE_UP) begin
          note($sformatf("far end of session %0d restarts on an INIT_ACK of session %0d",
                         session, f.session));
          restart_far();
          send_init();
        end
        return;
      end
      if (ctrl) begin
        if (fe_state == FE_UP) begin
          control_queue.push_back(control_frame(8'h00));
        end
        return;
      end
    end

    // An answering far end goes up on a good frame of its own new session
    if (fe_state == FE_ACK_WAIT) begin
      if (int'(f.session) != session) begin
        return;
      end
      fe_state = FE_UP;
    end
    if (fe_state != FE_UP) begin
      return;
    end
    take_ack(f.ack, f.flags[1]);
    if (dut_unsure && ring.size() == 0 && !out_busy) begin
      dut_unsure = 0;
      dut_expected = fe_next_seq;
      dut_nak_blocked = 0;
      dut_naks_due = 0;
      nak_grace_until = $realtime + 2000.0;
      restart_ns = $realtime;
      note("far end back in step with the bridge");
    end
    if (ctrl) begin
      return;
    end
    if (f.seq == fe_expected) begin
      fe_expected = seq_add(fe_expected, 1);
      fe_nak_blocked = 0;
      if (fe_ack_owed_since < 0.0) begin
        fe_ack_owed_since = $realtime;
      end
      foreach (f.tlps[i]) begin
        check_egress_tlp(f.tlps[i], f);
      end
    end else if (seq_before(f.seq, fe_expected)) begin
      if (fe_ack_owed_since < 0.0) begin
        fe_ack_owed_since = $realtime;
      end
    end else begin
      if (!fe_nak_blocked) begin
        fe_nak_owed = 1;
      end
    end
  endfunction

  // Far-end INIT toward the bridge
  function automatic void send_init();
    fe_state = FE_INIT;
    repeat_ns = $realtime;
    control_queue.push_back(init_frame());
  endfunction

  // Core reset of the far end: its ring is lost and it sends INIT
  function automatic void far_core_reset();
    restart_far();
    control_queue.delete();
    send_init();
  endfunction

  // Far end powered on: session 0, and it answers the next INIT
  function automatic void far_power_on();
    restart_far();
    control_queue.delete();
    session = 0;
    far_session_cleared = 1;
    fe_state = FE_DOWN;
    for (int i = 0; i < 64; i++) begin
      tag_busy[i] = 0;
      tag_free_ns[i] = 0.0;
    end
  endfunction

  function automatic bit far_up();
    return fe_state == FE_UP;
  endfunction

  function automatic int tags_held();
    int count;
    count = 0;
    foreach (tag_busy[i]) begin
      count += tag_busy[i];
    end
    return count;
  endfunction

  // Copy of the last INIT_ACK to a bridge that is already up
  function automatic void repeat_init_ack();
    control_queue.push_back(init_ack_frame());
  endfunction

  // ==========================================================================
  // Clocked behaviour at the falling edge
  // ==========================================================================
  frame_c       out_frame;
  bit           out_busy;
  int           out_beat;
  bit           rx_transfer;
  bit           rx_offer;
  bit           rx_cut;
  logic         rx_valid;
  real          rx_credit;
  real          tx_credit;
  logic         tx_ready_next;
  bit           tx_stalled;
  bit           tx_held;
  bit           tx_dropped_last;
  logic [255:0] tx_last_data;
  logic         tx_last_sop;
  logic         tx_last_eop;
  logic [4:0]   tx_last_empty;
  int           core_reset_cycles;
  int           eth_reset_cycles;
  bit           ack_late_reported;

  // Nothing is offered to mac_rx while a reset holding it is asserted
  assign mac_rx_valid = rx_valid && core_rst_n && eth_rst_n;

  function automatic logic [255:0] beat_data(frame_c f, int beat);
    logic [255:0] data;
    data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
            $urandom(), $urandom()};
    if (beat == 0) begin
      logic [7:0] bytes [32];
      for (int i = 0; i < 32; i++) begin
        bytes[i] = 8'h00;
      end
      for (int i = 0; i < 6; i++) begin
        bytes[i] = f.dst[47 - 8*i -: 8];
        bytes[6 + i] = f.src[47 - 8*i -: 8];
      end
      bytes[12] = f.ethertype[15:8];
      bytes[13] = f.ethertype[7:0];
      bytes[14] = f.flags;
      bytes[15] = {f.echo, f.session};
      bytes[16] = f.sequenced ? 8'(f.seq) : 8'h00;
      bytes[17] = f.sequenced ? {4'h0, 4'(f.seq >> 8)} : 8'h00;
      bytes[18] = 8'(f.ack);
      bytes[19] = {4'h0, 4'(f.ack >> 8)};
      for (int i = 0; i < 32; i++) begin
        data[8*i +: 8] = bytes[i];
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        int index;
        index = (beat - 1) * 8 + i;
        if (index < f.body.size()) begin
          data[32*i +: 32] = f.body[index];
        end
      end
    end
    return data;
  endfunction

  initial begin
    mac_tx_ready = 0;
    rx_valid = 0;
    mac_rx_data = '0;
    mac_rx_sop = 0;
    mac_rx_eop = 0;
    mac_rx_empty = '0;
    mac_rx_error = 0;
    restart_dut_model();
  end

  always @(negedge eth_clk) begin
    bit tx_transfer;

    // reset tracking
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    eth_reset_cycles = eth_rst_n ? 0 : eth_reset_cycles + 1;

    // ready for the coming edge
    tx_credit += tx_ready_rate;
    tx_ready_next = 0;
    if (tx_credit >= 1.0) begin
      tx_ready_next = 1;
      tx_credit -= 1.0;
    end
    if (tx_drop_pct > 0 && !tx_dropped_last && $urandom_range(99, 0) < tx_drop_pct) begin
      tx_ready_next = 0;
    end
    if (tx_drop_on_eop && !tx_dropped_last && mac_tx_valid && mac_tx_eop
        && $urandom_range(3, 0) == 0) begin
      tx_ready_next = 0;
    end
    tx_dropped_last = (tx_drop_pct > 0 || tx_drop_on_eop) && !tx_ready_next;
    mac_tx_ready <= tx_ready_next;

    // ---------------- mac_tx capture ----------------
    // A beat that moves while a reset holding mac_tx is asserted is lost, so
    // it is neither taken nor checked. A frame in capture ends there, and the
    // next beat after the release has to carry sop.
    tx_held = !eth_rst_n || !core_rst_n;
    tx_transfer = mac_tx_valid && tx_ready_next && !tx_held;
    if (eth_reset_cycles > 4 || core_reset_cycles > 10) begin
      if (mac_tx_valid) begin
        fail("mac_tx_valid high while its logic is in reset");
      end
    end
    if (tx_stalled && !tx_held) begin
      if (!mac_tx_valid || mac_tx_data !== tx_last_data || mac_tx_sop !== tx_last_sop
          || mac_tx_eop !== tx_last_eop || mac_tx_empty !== tx_last_empty) begin
        fail("mac_tx beat changed while stalled");
      end
    end
    if (tx_held && capturing) begin
      capturing = 0;
      note("frame cut by a reset dropped");
    end
    if (tx_transfer) begin
      if (window_on) begin
        stat_tx_beats++;
      end
      if (mac_tx_sop) begin
        if (capturing) begin
          fail("mac_tx sop inside a frame");
        end
        capture_beats.delete();
        capture_times.delete();
        capturing = 1;
        capture_sop_ns = $realtime;
      end else if (!capturing) begin
        fail("mac_tx beat outside a frame");
      end
      if (capturing) begin
        capture_beats.push_back(mac_tx_data);
        capture_times.push_back($realtime);
        if (capture_beats.size() > 64) begin
          fail("mac_tx frame without eop");
          capturing = 0;
        end
        if (mac_tx_eop) begin
          capturing = 0;
          frame_captured();
        end
      end
    end
    if (window_on && tx_ready_next) begin
      stat_tx_ready_cycles++;
    end
    tx_stalled = mac_tx_valid && !tx_ready_next && !tx_held;
    tx_last_data = mac_tx_data;
    tx_last_sop = mac_tx_sop;
    tx_last_eop = mac_tx_eop;
    tx_last_empty = mac_tx_empty;

    // ---------------- far-end processing ----------------
    while (arrivals.size() > 0 && arrivals[0].t_process <= $realtime) begin
      process_arrival(arrivals.pop_front());
    end
    if (fe_state == FE_UP && ring.size() > 0 && replay_index < 0
        && $realtime - ring[0].t_sent > timeout_ns) begin
      if (timeout_is_error) begin
        fail($sformatf("far end timed out waiting for the ack of frame %0d", ring[0].seq));
      end
      note($sformatf("far end replay timeout from %0d", ring[0].seq));
      replay_index = 0;
    end
    generate_traffic();

    // INIT and INIT_ACK repeats
    if ((fe_state == FE_INIT || (fe_state == FE_ACK_WAIT && parked_ack == null))
        && $realtime - repeat_ns >= 1024.0 * core_period_ns) begin
      repeat_ns = $realtime;
      control_queue.push_back(fe_state == FE_INIT ? init_frame() : init_ack_frame());
    end

    // ACK owed after an INIT_ACK
    if (dut_ack_due_ns >= 0.0 && !dut_unsure && core_rst_n && eth_rst_n
        && $realtime - dut_ack_due_ns > cfg_ack_delay * core_period_ns + 280.0) begin
      fail($sformatf("no frame with an ACK within ACK_DELAY of the INIT_ACK delivered at %0.1f ns",
                     dut_ack_due_ns));
      dut_ack_due_ns = -1.0;
    end

    // ack latency of the bridge
    if (ack_check && accepted_ns.size() > 0 && !dut_unsure && dut_link_up
        && $realtime - accepted_ns[0] > ack_bound_ns) begin
      if (!ack_late_reported) begin
        fail($sformatf("frame %0d accepted at %0.1f not acknowledged within %0.0f ns",
                       accepted_seq[0], accepted_ns[0], ack_bound_ns));
      end
      ack_late_reported = 1;
    end

    // ---------------- mac_rx drive ----------------
    if (rx_transfer) begin
      if (window_on) begin
        stat_rx_beats++;
      end
      rx_credit -= 1.0;
      if (out_beat == out_frame.beats - 1) begin
        if (rx_cut) begin
          note("rest of a mac_rx frame cut by a core reset sent");
        end else begin
          on_delivered(out_frame);
        end
        out_frame = null;
      end else begin
        out_beat++;
      end
    end
    rx_credit += rx_rate;
    if (rx_credit > 2.0) begin
      rx_credit = 2.0;
    end
    if (!eth_rst_n) begin
      if (out_frame != null) begin
        note("mac_rx frame cut by eth reset");
      end
      out_frame = null;
    end else if (!core_rst_n) begin
      // A frame already started pauses and goes on without its sop after the
      // release, so the bridge must drop its rest.
      if (out_frame != null && out_beat > 0 && !rx_cut) begin
        rx_cut = 1;
        note("mac_rx frame cut by a core reset");
      end
    end else if (!out_busy && rx_credit >= 0.0) begin
      out_frame = pick_frame();
      out_beat = 0;
      rx_cut = 0;
      out_busy = out_frame != null;
      if (out_busy && out_frame.lost) begin
        if (pace_lost) begin
          rx_credit -= out_frame.beats;
          pace_lost = 0;
        end
        on_lost(out_frame);
        out_frame = null;
      end
    end
    rx_offer = out_frame != null && core_rst_n;
    if (rx_offer) begin
      rx_valid <= 1'b1;
      mac_rx_data <= beat_data(out_frame, out_beat);
      mac_rx_sop <= out_beat == 0;
      mac_rx_eop <= out_beat == out_frame.beats - 1;
      mac_rx_empty <= (out_beat == out_frame.beats - 1)
                      ? 5'(4 * (8 - (out_frame.body.size() - 8 * (out_frame.beats - 2))))
                      : 5'($urandom_range(31, 0));
      if (out_frame.malformed && out_beat == out_frame.beats - 1) begin
        mac_rx_empty <= 5'(4 * (8 - (out_frame.body.size() - 8 * (out_frame.beats - 2))) + 2);
      end
      mac_rx_error <= (out_beat == out_frame.beats - 1) ? out_frame.inject_error
                                                        : 1'($urandom_range(1, 0));
      if (window_on) begin
        stat_rx_valid_cycles++;
      end
    end else begin
      rx_valid <= 1'b0;
      mac_rx_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                      $urandom(), $urandom()};
      mac_rx_sop <= 1'($urandom_range(1, 0));
      mac_rx_eop <= 1'($urandom_range(1, 0));
      mac_rx_empty <= 5'($urandom_range(31, 0));
      mac_rx_error <= 1'($urandom_range(1, 0));
    end
    out_busy = out_frame != null;
    rx_transfer = rx_offer && mac_rx_ready;
    if ((eth_reset_cycles > 4 || core_reset_cycles > 10) && mac_rx_ready) begin
      fail("mac_rx_ready high while its logic is in reset");
    end
  end

  function automatic void on_lost(frame_c f);
    if (drop_plain_frames) begin
      return;
    end
    if (f.sequenced) begin
      note($sformatf("far end drops frame %0d on the wire", f.seq));
    end else begin
      note($sformatf("far end drops a control frame (flags %02h) on the wire", f.flags));
    end
  endfunction

endmodule
