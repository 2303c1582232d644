// ============================================================================
// peb_host.sv : host and PCIe controller on the TLP streams
// ============================================================================
`timescale 1ns/1ps

module peb_host (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         pcie_rx_valid,
  input  logic         pcie_rx_ready,
  output logic [255:0] pcie_rx_data,
  output logic         pcie_rx_sop,
  output logic         pcie_rx_eop,
  output logic [2:0]   pcie_rx_empty,
  output logic         pcie_rx_error,
  input  logic         pcie_rx_np_stop,
  input  logic         pcie_tx_valid,
  output logic         pcie_tx_ready,
  input  logic [255:0] pcie_tx_data,
  input  logic         pcie_tx_sop,
  input  logic         pcie_tx_eop,
  input  logic [2:0]   pcie_tx_empty
);

  import peb_tb_pkg::*;

  localparam logic [15:0] HOST_ID = 16'h0001;

  // ==========================================================================
  // Knobs set by the test
  // ==========================================================================
  int  write_backlog  = 0;
  int  write_dw       = 64;
  int  write_dw_max   = 0;
  int  read_backlog   = 0;
  int  read_dw        = 128;
  int  read_dw_max    = 0;
  int  read_be_pct    = 0;
  int  max_open_reads = 512;
  int  high_pct       = 25;
  int  tx_drop_pct    = 0;
  bit  tx_drop_on_eop = 0;
  bit  tx_hold        = 0;
  int  gap_pct        = 0;
  int  error_pct      = 0;
  int  np_allowance   = 8;
  real wait_limit_ns  = 5000.0;
  bit  stop_reads     = 0;

  // ==========================================================================
  // State
  // ==========================================================================
  tlp_c   sendq[$];
  tlp_c   answerq[$];
  tlp_c   current;
  int     beat;
  bit     rx_transfer;
  logic   rx_valid;
  real    offer_ns;
  int     np_after;
  bit     np_window;
  bit     np_stop_prev;
  bit     np_stop_view;
  int     serial;
  int     tag_next [4];
  longint posted_accepted;
  int     reset_cycles;
  int     queued_reads;

  // pcie_tx monitor
  dw_t          tx_dws[$];
  bit           tx_in_tlp;
  int           tx_expect_dw;
  bit           tx_stalled;
  logic [255:0] tx_last_data;
  logic         tx_last_sop;
  logic         tx_last_eop;
  logic [2:0]   tx_last_empty;
  bit           tx_dropped_last;
  longint       tx_beats;
  longint       tlps_out;
  real          last_tx_eop_ns;
  real          header_ns;
  bit           tx_was_stalled;
  int           largest_completion;

  // statistics for the latency run
  real          cpl_last_beat_ns [$];

  // TLPs other than completions on pcie_tx, while a test logs them
  bit           tx_logging;
  tlp_c         tx_log [$];

  logic [15:0] requesters [4] = '{16'h0000, 16'h0A00, 16'h1234, 16'hBEEF};

  // ==========================================================================
  // Requests of the host
  // ==========================================================================
  function automatic read_c new_read(longint address, int length, logic [3:0] first_be,
                                     logic [3:0] last_be);
    read_c rd;
    int who;
    rd = new();
    serial++;
    who = $urandom_range(3, 0);
    rd.id = serial;
    rd.address = address;
    rd.length = length;
    rd.first_be = first_be;
    rd.last_be = last_be;
    rd.requester = requesters[who];
    rd.tag = 10'(tag_next[who]);
    tag_next[who] = (tag_next[who] + 1) % 1024;
    rd.tc = 3'($urandom_range(7, 0));
    rd.attr = 2'($urandom_range(3, 0));
    rd.first_byte = {address[63:2], 2'b00} + be_first(first_be);
    rd.end_byte = rd.first_byte + request_bytes(length, first_be, last_be);
    rd.cursor = rd.first_byte;
    return rd;
  endfunction

  function automatic void queue_read(read_c rd, bit front, bit digest = 0, bit lightweight = 0);
    tlp_c t;
    t = make_read_tlp(rd);
    t.dw[0][9] = lightweight;
    if (digest) begin
      add_digest(t, 32'h3C2D_1E0F);
    end
    t.rd = rd;
    t.id = rd.id;
    if (front) begin
      sendq.push_front(t);
    end else begin
      sendq.push_back(t);
    end
    queued_reads++;
  endfunction

  function automatic read_c random_read();
    longint address;
    int length;
    logic [3:0] first_be;
    logic [3:0] last_be;
    length = (read_dw_max > read_dw) ? $urandom_range(read_dw_max, read_dw) : read_dw;
    address = 64'(($urandom_range(1023, 0)) * 4096);
    if ($urandom_range(99, 0) < high_pct) begin
      address += 64'h0000_0003_0000_0000;
    end
    if (length < 1024) begin
      address += 4 * $urandom_range(1024 - length, 0);
    end
    first_be = 4'hF;
    last_be = (length == 1) ? 4'h0 : 4'hF;
    if (read_be_pct > 0 && $urandom_range(99, 0) < read_be_pct) begin
      if (length == 1) begin
        logic [3:0] single [5] = '{4'h1, 4'h6, 4'hC, 4'h8, 4'h7};
        first_be = single[$urandom_range(4, 0)];
      end else begin
        logic [3:0] firsts [4] = '{4'hF, 4'hE, 4'hC, 4'h8};
        logic [3:0] lasts [4] = '{4'hF, 4'h7, 4'h3, 4'h1};
        first_be = firsts[$urandom_range(3, 0)];
        last_be = lasts[$urandom_range(3, 0)];
      end
    end
    return new_read(address, length, first_be, last_be);
  endfunction

  function automatic tlp_c random_write();
    longint address;
    int length;
    tlp_c t;
    serial++;
    length = (write_dw_max > write_dw) ? $urandom_range(write_dw_max, write_dw) : write_dw;
    address = 64'h0000_0000_4000_0000 + 64'($urandom_range(65535, 0)) * 64;
    if ($urandom_range(99, 0) < high_pct) begin
      address += 64'h0000_0007_0000_0000;
    end
    t = make_write(address, length, 16'h0000, 8'(serial), serial);
    t.id = serial;
    return t;
  endfunction

  function automatic void generate_requests();
    int writes;
    int reads;
    writes = 0;
    reads = 0;
    foreach (sendq[i]) begin
      if (sendq[i].kind == KIND_MRD) begin
        reads++;
      end else begin
        writes++;
      end
    end
    while (writes < write_backlog) begin
      sendq.push_back(random_write());
      writes++;
    end
    while (!stop_reads && reads < read_backlog && open_reads.size() + reads < max_open_reads) begin
      queue_read(random_read(), 0);
      reads++;
    end
  endfunction

  // Answer a read from the far end
  function automatic void answer(tlp_c t);
    logic [15:0] requester;
    logic [9:0] tag;
    longint address;
    int length;
    logic [3:0] first_be;
    logic [3:0] last_be;
    longint first;
    longint stop;
    tlp_c cpl;
    requester = {t.dw[1][7:0], t.dw[1][15:8]};
    tag = tlp_tag(t.dw[0], t.dw[1]);
    first_be = t.dw[1][27:24];
    last_be = t.dw[1][31:28];
    length = tlp_length(t.dw[0]);
    if (t.dw[0][5]) begin
      address = {swap32(t.dw[2]), swap32(t.dw[3])};
    end else begin
      address = 64'(swap32(t.dw[2]));
    end
    address[1:0] = 2'b00;
    first = address + be_first(first_be);
    stop = first + request_bytes(length, first_be, last_be);
    cpl = make_completion(HOST_ID, requester, tag, t.dw[0][14:12], t.dw[0][21:20], STATUS_SC,
                          first, stop, stop - first, 1'b0, 1'b0);
    answerq.push_back(cpl);
  endfunction

  // ==========================================================================
  // Checks on pcie_tx
  // ==========================================================================
  function automatic void check_completion(tlp_c t);
    logic [15:0] requester;
    logic [9:0] tag;
    logic [2:0] status;
    int count;
    int lower;
    int key;
    read_c rd;
    dw_t dw0;
    longint first;
    longint aligned;
    longint stop;
    longint covered;
    bit ep;
    bit ep_may;
    bit order_known;
    longint latest_posted;
    dw0 = t.dw[0];
    requester = {t.dw[2][7:0], t.dw[2][15:8]};
    tag = tlp_tag(dw0, t.dw[2]);
    key = int'({requester, tag});
    if (!open_reads.exists(key)) begin
      fail($sformatf("completion for no open read: requester %04h tag %03h %s", requester, tag,
                     tlp_text(t)));
      return;
    end
    rd = open_reads[key];
    status = t.dw[1][23:21];
    count = int'({t.dw[1][19:16], t.dw[1][31:24]});
    if (count == 0) begin
      count = 4096;
    end
    lower = int'(t.dw[2][30:24]);
    first = rd.cursor;
    rd.completions++;

    // fields common to every completion
    if (dw0[4:0] != 5'b01010) begin
      fail($sformatf("completion type %05b", dw0[4:0]));
    end
    if ({t.dw[1][7:0], t.dw[1][15:8]} != cfg_bridge_id) begin
      fail($sformatf("Completer ID %04h, expected %04h", {t.dw[1][7:0], t.dw[1][15:8]},
                     cfg_bridge_id));
    end
    if (t.dw[1][20] != 0) begin
      fail("BCM set");
    end
    if (dw0[14:12] != rd.tc) begin
      fail($sformatf("completion TC %0d, expected %0d", dw0[14:12], rd.tc));
    end
    if (dw0[21:20] != rd.attr) begin
      fail($sformatf("completion Attr %0d, expected %0d", dw0[21:20], rd.attr));
    end
    if (dw0[10] || dw0[9] || dw0[8] || dw0[19:18] != 0 || dw0[23] || t.dw[2][31]) begin
      fail($sformatf("completion reserved or unused bits set %08h %08h", dw0, t.dw[2]));
    end
    if (count != rd.end_byte - first) begin
      fail($sformatf("read %0d: Byte Count %0d, expected %0d", rd.id, count, rd.end_byte - first));
    end
    if (lower != int'(first[6:0])) begin
      fail($sformatf("read %0d: Lower Address %02h, expected %02h", rd.id, lower, first[6:0]));
    end

    if (status != STATUS_SC) begin
      bit allowed;
      allowed = rd.abort_expected && status == STATUS_CA;
      foreach (rd.pieces[i]) begin
        if (rd.pieces[i].status == status && rd.pieces[i].status != STATUS_SC
            && (rd.pieces[i].t_release == T_UNKNOWN
                || (rd.pieces[i].t_release >= 0.0 && rd.pieces[i].t_release < $realtime))) begin
          allowed = 1;
        end
      end
      if (!allowed) begin
        fail($sformatf("read %0d: completion status %0d with no failed sub-request", rd.id,
                       status));
      end
      if (dw0[7:5] != 3'b000 || tlp_length(dw0) != 1024 || t.dw.size() != 3) begin
        fail($sformatf("error completion carries data or a length %s", tlp_text(t)));
      end
      if (dw0[22]) begin
        fail("error completion has EP set");
      end
      rd.done = 1;
      rd.t_done = $realtime;
      open_reads.delete(key);
      reads_aborted++;
      return;
    end

    if (dw0[7:5] != 3'b010) begin
      fail($sformatf("successful completion with Fmt %03b", dw0[7:5]));
      return;
    end
    aligned = {first[63:2], 2'b00};
    stop = aligned + 4 * tlp_length(dw0);
    if (stop > (((rd.end_byte - 1) | 3) + 1)) begin
      fail($sformatf("read %0d: completion of %0d DW runs past the request", rd.id,
                     tlp_length(dw0)));
      return;
    end
    if (stop > rd.end_byte) begin
      stop = rd.end_byte;
    end
    if (stop != rd.end_byte && stop[5:0] != 0) begin
      fail($sformatf("read %0d: completion ends at %0h, not on the 64-byte RCB", rd.id, stop));
    end
    if (4 * tlp_length(dw0) > largest_completion) begin
      largest_completion = 4 * tlp_length(dw0);
    end
    if (4 * tlp_length(dw0) > max_payload_bytes(cfg_max_payload)) begin
      fail($sformatf("read %0d: completion of %0d bytes over max payload %0d", rd.id,
                     4 * tlp_length(dw0), max_payload_bytes(cfg_max_payload)));
    end

    // released fabric data behind every byte
    covered = 0;
    ep = 0;
    ep_may = 0;
    order_known = 1;
    latest_posted = -1;
    foreach (rd.pieces[i]) begin
      tlp_c piece;
      longint low;
      longint high;
      piece = rd.pieces[i];
      low = (piece.first_byte > first) ? piece.first_byte : first;
      high = (piece.end_byte < stop) ? piece.end_byte : stop;
      if (high <= low) begin
        continue;
      end
      if (piece.status != STATUS_SC) begin
        fail($sformatf("read %0d: data completion covers a failed sub-request", rd.id));
        continue;
      end
      if (piece.t_release == T_UNSET || piece.t_release >= header_ns) begin
        if (!piece.stale) begin
          fail($sformatf("read %0d: completion covers bytes %0h..%0h not yet released", rd.id,
                         low, high));
        end
        continue;
      end
      covered += high - low;
      // EP is kept per sub-request. A poisoned piece whose frame ended shortly
      // before the header may not have reached the per-tag state yet.
      foreach (rd.pieces[j]) begin
        if (rd.pieces[j].sub == piece.sub && rd.pieces[j].ep && rd.pieces[j].t_release >= 0.0) begin
          if (rd.pieces[j].t_release < header_ns - 60.0) begin
            ep = 1;
          end
          if (rd.pieces[j].t_release < header_ns) begin
            ep_may = 1;
          end
        end
      end
      if (piece.t_release == T_UNKNOWN || piece.t_release < last_disturb_ns) begin
        order_known = 0;
      end else if (!piece.ro && piece.posted_before > latest_posted) begin
        latest_posted = piece.posted_before;
      end
    end
    if (covered != stop - first) begin
      fail($sformatf("read %0d: %0d of %0d bytes have a released fabric completion", rd.id,
                     covered, stop - first));
    end
    if (dw0[22] != ep && !(dw0[22] && ep_may)) begin
      fail($sformatf("read %0d: EP %0d, expected %0d", rd.id, dw0[22], ep));
    end
    if (order_known && latest_posted > host_posted_seen) begin
      fail($sformatf("read %0d: completion passes a posted TLP (%0d of %0d sent)", rd.id,
                     host_posted_seen, latest_posted));
    end

    // data
    for (longint address = first; address < stop; address++) begin
      int offset;
      logic [7:0] value;
      offset = int'(address - aligned);
      value = t.dw[3 + offset / 4][8 * (offset % 4) +: 8];
      if (value !== remote_byte(address)) begin
        fail($sformatf("read %0d: byte at %0h is %02h, expected %02h", rd.id, address, value,
                       remote_byte(address)));
        break;
      end
    end
    rd.cursor = stop;
    if (stop == rd.end_byte) begin
      rd.done = 1;
      rd.t_done = $realtime;
      open_reads.delete(key);
      reads_done++;
    end
  endfunction

  function automatic void check_passthrough(tlp_c t);
    tlp_c expected;
    while (ingress_passthrough.size() > 0) begin
      expected = ingress_passthrough[0];
      if (same_dw(expected, t) || !expected.lossy) begin
        break;
      end
      void'(ingress_passthrough.pop_front());
    end
    if (ingress_passthrough.size() == 0) begin
      fail($sformatf("unexpected TLP on pcie_tx %s", tlp_text(t)));
      return;
    end
    void'(ingress_passthrough.pop_front());
    if (!same_dw(expected, t)) begin
      fail($sformatf("pcie_tx TLP %s, expected %s", tlp_text(t), tlp_text(expected)));
      return;
    end
    if (expected.t_release == T_UNSET
        || (expected.t_release >= 0.0 && expected.t_release >= $realtime)) begin
      fail($sformatf("pcie_tx TLP before its frame was complete %s", tlp_text(t)));
    end
  endfunction

  function automatic void tlp_out();
    tlp_c t;
    t = new();
    t.dw = tx_dws;
    t.kind = tlp_kind(t.dw[0]);
    tlps_out++;
    if (t.kind == KIND_CPL) begin
      check_completion(t);
      cpl_last_beat_ns.push_back($realtime);
    end else begin
      check_passthrough(t);
      if (tx_logging) begin
        tx_log.push_back(t);
      end
      if (t.kind == KIND_MWR || t.kind == KIND_MSG) begin
        host_posted_seen++;
      end
      if (t.kind == KIND_MRD) begin
        answer(t);
      end
    end
    last_tx_eop_ns = $realtime;
  endfunction

  // ==========================================================================
  // Accepted on pcie_rx
  // ==========================================================================
  function automatic void accepted(tlp_c t);
    if (t.error) begin
      exp_rx_errors++;
      if (t.kind == KIND_MRD) begin
        queued_reads--;
      end
      return;
    end
    if (t.kind == KIND_MRD) begin
      read_c rd;
      rd = t.rd;
      queued_reads--;
      exp_reads++;
      rd.t_issue = $realtime;
      split_read(rd);
      foreach (rd.subs[i]) begin
        rd.subs[i].stamp = int'(posted_accepted);
        rd.subs[i].lossy = link_restarting;
        egress_subs.push_back(rd.subs[i]);
      end
      if (link_restarting) begin
        rd.abort_expected = 1;
      end
      if (open_reads.exists(int'({rd.requester, rd.tag}))) begin
        fail("bench reused an open host tag");
      end
      open_reads[int'({rd.requester, rd.tag})] = rd;
    end else begin
      t.lossy = link_restarting;
      egress_passthrough.push_back(t);
      if (t.kind == KIND_MWR || t.kind == KIND_MSG) begin
        posted_accepted++;
        posted_accepted_total++;
        if (link_restarting) begin
          egress_posted_lost++;
        end
      end
    end
  endfunction

  function automatic tlp_c pick_next();
    tlp_c t;
    bit np_ok;
    np_ok = !np_window || np_after < np_allowance;
    if (answerq.size() > 0) begin
      return answerq.pop_front();
    end
    foreach (sendq[i]) begin
      if (sendq[i].kind != KIND_MRD || np_ok) begin
        t = sendq[i];
        sendq.delete(i);
        return t;
      end
    end
    return null;
  endfunction

  // Forget everything owed by a bridge that was reset
  function automatic void core_reset();
    current = null;
    rx_transfer = 0;
    tx_in_tlp = 0;
    tx_dws.delete();
    open_reads.delete();
    np_window = 0;
    foreach (sendq[i]) begin
      sendq[i].error = 0;
    end
    answerq.delete();
  endfunction

  // ==========================================================================
  // Clocked behaviour at the falling edge
  // ==========================================================================
  // Nothing is offered to pcie_rx while core_rst_n is low
  assign pcie_rx_valid = rx_valid && core_rst_n;

  initial begin
    rx_valid = 0;
    pcie_rx_data = '0;
    pcie_rx_sop = 0;
    pcie_rx_eop = 0;
    pcie_rx_empty = '0;
    pcie_rx_error = 0;
    pcie_tx_ready = 0;
  end

  always @(negedge core_clk) begin
    bit tx_ready_next;
    bit tx_transfer;
    bit busy;
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;

    // ---------------- pcie_tx ----------------
    // header leaves on the rising edge that first presents the sop beat
    if (pcie_tx_valid && pcie_tx_sop && !tx_was_stalled) begin
      header_ns = $realtime - core_period_ns / 2.0;
    end
    tx_ready_next = !tx_hold;
    if (tx_drop_pct > 0 && !tx_dropped_last && $urandom_range(99, 0) < tx_drop_pct) begin
      tx_ready_next = 0;
    end
    if (tx_drop_on_eop && !tx_dropped_last && pcie_tx_valid && pcie_tx_eop
        && $urandom_range(2, 0) == 0) begin
      tx_ready_next = 0;
    end
    tx_dropped_last = !tx_ready_next && !tx_hold;
    pcie_tx_ready <= tx_ready_next;
    tx_transfer = pcie_tx_valid && tx_ready_next;
    if (reset_cycles > 4 && pcie_tx_valid) begin
      fail("pcie_tx_valid high while core is in reset");
    end
    if (tx_stalled && core_rst_n) begin
      if (!pcie_tx_valid || pcie_tx_data !== tx_last_data || pcie_tx_sop !== tx_last_sop
          || pcie_tx_eop !== tx_last_eop || pcie_tx_empty !== tx_last_empty) begin
        fail("pcie_tx beat changed while stalled");
      end
    end
    if (!core_rst_n) begin
      tx_in_tlp = 0;
      tx_dws.delete();
    end
    if (tx_transfer && core_rst_n) begin
      int count;
      tx_beats++;
      if (pcie_tx_sop) begin
        if (tx_in_tlp) begin
          fail("pcie_tx sop inside a TLP");
        end
        tx_in_tlp = 1;
        tx_dws.delete();
        tx_expect_dw = tlp_total_dw(pcie_tx_data[31:0]);
      end else if (!tx_in_tlp) begin
        fail("pcie_tx beat outside a TLP");
      end
      if (tx_in_tlp) begin
        count = tx_expect_dw - tx_dws.size();
        if (count > 8) begin
          count = 8;
          if (pcie_tx_eop) begin
            fail($sformatf("pcie_tx eop early: %0d of %0d DW", tx_dws.size() + 8, tx_expect_dw));
          end
        end else begin
          if (!pcie_tx_eop) begin
            fail($sformatf("pcie_tx missing eop after %0d DW", tx_expect_dw));
          end
          if (pcie_tx_empty != 3'(8 - count)) begin
            fail($sformatf("pcie_tx_empty %0d, expected %0d", pcie_tx_empty, 8 - count));
          end
        end
        for (int i = 0; i < count; i++) begin
          tx_dws.push_back(pcie_tx_data[32*i +: 32]);
        end
        if (pcie_tx_eop) begin
          tx_in_tlp = 0;
          if (tx_dws.size() == tx_expect_dw) begin
            tlp_out();
          end
        end
      end
    end
    tx_stalled = pcie_tx_valid && !tx_ready_next && core_rst_n;
    tx_was_stalled = tx_stalled;
    tx_last_data = pcie_tx_data;
    tx_last_sop = pcie_tx_sop;
    tx_last_eop = pcie_tx_eop;
    tx_last_empty = pcie_tx_empty;

    // ---------------- pcie_rx ----------------
    if (rx_transfer) begin
      if (beat == 0) begin
        accepted(current);
        if (current.kind == KIND_MRD && np_window) begin
          np_after++;
        end
      end
      if (8 * (beat + 1) >= current.dw.size()) begin
        current = null;
      end else begin
        beat++;
      end
    end
    if (reset_cycles > 4 && pcie_rx_ready) begin
      fail("pcie_rx_ready high while core is in reset");
    end
    if (core_rst_n && !link_up && pcie_rx_ready) begin
      fail("pcie_rx_ready high before the link is up");
    end
    if (!core_rst_n) begin
      current = null;
    end else begin
      generate_requests();
      busy = current != null;
      if (!busy && (gap_pct == 0 || $urandom_range(99, 0) >= gap_pct)) begin
        current = pick_next();
        beat = 0;
        offer_ns = $realtime;
        busy = current != null;
        if (busy && error_pct > 0 && $urandom_range(99, 0) < error_pct) begin
          current.error = 1;
        end
      end
    end
    if (current != null) begin
      logic [255:0] data;
      int last;
      data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
              $urandom(), $urandom()};
      for (int i = 0; i < 8; i++) begin
        if (8 * beat + i < current.dw.size()) begin
          data[32*i +: 32] = current.dw[8 * beat + i];
        end
      end
      last = (current.dw.size() + 7) / 8 - 1;
      rx_valid <= 1'b1;
      pcie_rx_data <= data;
      pcie_rx_sop <= beat == 0;
      pcie_rx_eop <= beat == last;
      pcie_rx_empty <= (beat == last) ? 3'(8 * (last + 1) - current.dw.size())
                                      : 3'($urandom_range(7, 0));
      pcie_rx_error <= (beat == 0) ? current.error : 1'($urandom_range(1, 0));
      if ($realtime - offer_ns > wait_limit_ns && link_up) begin
        fail($sformatf("pcie_rx TLP waits %0.0f ns %s", $realtime - offer_ns, tlp_text(current)));
        offer_ns = $realtime;
      end
    end else begin
      rx_valid <= 1'b0;
      pcie_rx_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                       $urandom(), $urandom()};
      pcie_rx_sop <= 1'($urandom_range(1, 0));
      pcie_rx_eop <= 1'($urandom_range(1, 0));
      pcie_rx_empty <= 3'($urandom_range(7, 0));
      pcie_rx_error <= 1'($urandom_range(1, 0));
    end
    busy = current != null;
    rx_transfer = busy && pcie_rx_ready;

    // non-posted stop as the controller registers it
    np_stop_view = pcie_rx_np_stop;
    if (np_stop_view && !np_stop_prev) begin
      np_window = 1;
      np_after = 0;
    end else if (!np_stop_view) begin
      np_window = 0;
    end
    np_stop_prev = np_stop_view;
  end

endmodule
