-- ============================================================================
-- replay.m : go-back-N replay and link start between two bridges
-- ============================================================================

-- Two bridges joined by one in-order, lossy channel per direction. Every
-- frame header is built as on the wire (flags, session, seq, ack). Loads
-- carry ghost fields (generation, stale) that the checks read and the
-- protocol never does.

const
  SEQ_SIZE    : 4;
  WINDOW      : 2;
  CHANNEL     : 2;
  SESSIONS    : 4;
  RESETS      : 2;
  HOST_DEPTH  : 3;
  GENERATIONS : 4;

  -- link start rules
  KEEP_SESSION    : 1;
  ECHO_CHECK      : 1;
  INIT_TIE_BREAK  : 1;
  ACK_AFTER_START : 1;
  ANY_INIT        : 1;  -- the higher end in INIT answers any session
  ANSWER_SESSION  : 1;  -- ANSWER goes up only on its own session
  FOREIGN_ACK     : 1;  -- an INIT_ACK of another start sends back to INIT
  CLEARED_STEP    : 1;  -- a powered-on end answers from the INIT's session
  ANSWER_OWN_NEW  : 1;  -- ANSWER starts anew on an INIT of its own session

  -- 1: any of the resets may be a power-on
  POWER_ON        : 1;

  -- the end whose core may be reset, and the end that may power on
  -- (2: either end)
  CORE_RESET_AT   : 2;
  POWER_ON_AT     : 2;

  -- at most this many of the resets are core resets, and this many
  -- power-ons
  CORE_RESETS     : 2;
  POWER_ONS       : 2;

  -- completion session check
  CHECK_SESSION   : 1;

  -- 0: the liveness property holds trivially, only safety is checked
  SETTLE_CHECK    : 1;

  -- host traffic: the requester issues writes and reads, the other host
  -- only answers reads
  REQUESTER       : 0;
  WRITES          : 1;
  READS           : 0;

type
  node_t    : 0..1;
  seq_t     : 0..SEQ_SIZE-1;
  count_t   : 0..WINDOW;
  session_t : 0..SESSIONS-1;
  gen_t     : 0..GENERATIONS-1;
  host_t    : 0..HOST_DEPTH-1;
  slot_t    : 0..CHANNEL-1;

  phase_t : enum { P_INIT, P_ANSWER, P_UP };
  kind_t  : enum { F_DATA, F_CTRL };
  op_t    : enum { L_WRITE, L_READ, L_CPL };

  load_t : record
    op    : op_t;
    tag   : session_t;
    stale : boolean;
    gen   : gen_t;
  end;

  frame_t : record
    kind     : kind_t;
    init     : boolean;
    init_ack : boolean;
    nak      : boolean;
    session  : session_t;
    echo     : session_t;
    seq      : seq_t;
    ack      : seq_t;
    load     : load_t;
  end;

  channel_t : record
    count : 0..CHANNEL;
    slot  : array [slot_t] of frame_t;
  end;

  host_entry_t : record
    valid : boolean;
    tag   : session_t;
    stale : boolean;
  end;

  bridge_t : record
    phase         : phase_t;
    session       : session_t;
    cleared       : boolean;
    echo          : session_t;

    -- sender
    next_seq : seq_t;
    oldest   : seq_t;
    ring     : array [seq_t] of load_t;
    replay   : boolean;
    resend   : seq_t;

    -- receiver
    expected : seq_t;
    nak_sent : boolean;
    nak_owed : boolean;
    ack_owed : boolean;

    -- one read slot, and the host's owed completions for the far end
    reading : boolean;
    host    : array [host_t] of host_entry_t;

    -- ghost: own stream and the far end's stream as delivered here
    send_gen   : gen_t;
    send_fresh : boolean;
    recv_gen   : gen_t;
    recv_next  : seq_t;
  end;

var
  bridge : array [node_t] of bridge_t;
  chan   : array [node_t] of channel_t;
  resets : 0..RESETS;
  core_resets : 0..RESETS;
  power_ons   : 0..RESETS;
  quiet  : boolean;

-- ============================================================================
-- helpers
-- ============================================================================

function peer(n : node_t) : node_t;
begin
  return 1 - n;
end;

function unacked(n : node_t) : count_t;
begin
  return (bridge[n].next_seq - bridge[n].oldest + SEQ_SIZE) % SEQ_SIZE;
end;

function room(n : node_t) : boolean;
begin
  return chan[n].count < CHANNEL;
end;

-- The far end has released frame s of this bridge's stream. Within one
-- stream a frame's ghost identity is the sequence number it was first sent
-- with, because the stream and the sequence numbers restart together.
function delivered(n : node_t; s : seq_t) : boolean;
var distance : seq_t;
begin
  if bridge[peer(n)].recv_gen != bridge[n].ring[s].gen then
    return false;
  endif;
  distance := (bridge[peer(n)].recv_next - s + SEQ_SIZE) % SEQ_SIZE;
  return distance >= 1 & distance <= WINDOW;
end;

procedure push(n : node_t; f : frame_t);
begin
  assert room(n) "push into a full channel";
  chan[n].slot[chan[n].count] := f;
  chan[n].count := chan[n].count + 1;
end;

procedure pop(n : node_t);
begin
  for i : slot_t do
    if i < chan[n].count - 1 then
      chan[n].slot[i] := chan[n].slot[i + 1];
    endif;
  endfor;
  chan[n].count := chan[n].count - 1;
  undefine chan[n].slot[chan[n].count];
end;

-- header fields every frame carries
procedure stamp(n : node_t; var f : frame_t);
begin
  f.init := bridge[n].phase = P_INIT;
  f.init_ack := bridge[n].phase = P_ANSWER;
  f.nak := false;
  f.session := bridge[n].session;
  if f.init_ack then
    f.echo := bridge[n].echo;
  elsif !f.init then
    f.ack := bridge[n].expected;
    f.nak := bridge[n].nak_owed;
    if bridge[n].nak_owed then
      bridge[n].nak_sent := true;
      bridge[n].nak_owed := false;
    endif;
    bridge[n].ack_owed := false;
  endif;
end;

procedure send_control(n : node_t);
var f : frame_t;
begin
  undefine f;
  f.kind := F_CTRL;
  stamp(n, f);
  push(n, f);
end;

procedure send_data(n : node_t; s : seq_t);
var f : frame_t;
begin
  undefine f;
  f.kind := F_DATA;
  f.seq := s;
  f.load := bridge[n].ring[s];
  stamp(n, f);
  push(n, f);
end;

-- ============================================================================
-- ghost bookkeeping
-- ============================================================================

-- Shift the generations of one stream down so that the oldest one still
-- referenced is 0. Only their order matters, and this keeps restarts from
-- splitting otherwise equal states.
procedure normalise(n : node_t);
var low : gen_t;
begin
  low := bridge[n].send_gen;
  if bridge[peer(n)].recv_gen < low then
    low := bridge[peer(n)].recv_gen;
  endif;
  for i : slot_t do
    if i < chan[n].count & chan[n].slot[i].kind = F_DATA then
      if chan[n].slot[i].load.gen < low then
        low := chan[n].slot[i].load.gen;
      endif;
    endif;
  endfor;

  if low > 0 then
    bridge[n].send_gen := bridge[n].send_gen - low;
    bridge[peer(n)].recv_gen := bridge[peer(n)].recv_gen - low;
    for s : seq_t do
      if !isundefined(bridge[n].ring[s].gen) then
        bridge[n].ring[s].gen := bridge[n].ring[s].gen - low;
      endif;
    endfor;
    for i : slot_t do
      if i < chan[n].count & chan[n].slot[i].kind = F_DATA then
        chan[n].slot[i].load.gen := chan[n].slot[i].load.gen - low;
      endif;
    endfor;
  endif;
end;

-- Every request of bridge n and every completion answering one becomes
-- stale: it was issued before n lost or aborted its reads.
procedure void_reads(n : node_t);
var p : node_t;
begin
  p := peer(n);
  for i : slot_t do
    if i < chan[n].count & chan[n].slot[i].kind = F_DATA then
      if chan[n].slot[i].load.op = L_READ then
        chan[n].slot[i].load.stale := true;
      endif;
    endif;
    if i < chan[p].count & chan[p].slot[i].kind = F_DATA then
      if chan[p].slot[i].load.op = L_CPL then
        chan[p].slot[i].load.stale := true;
      endif;
    endif;
  endfor;
  for s : seq_t do
    if !isundefined(bridge[p].ring[s].op) then
      if bridge[p].ring[s].op = L_CPL then
        bridge[p].ring[s].stale := true;
      endif;
    endif;
  endfor;
  for h : host_t do
    if bridge[p].host[h].valid then
      bridge[p].host[h].stale := true;
    endif;
  endfor;
  bridge[n].reading := false;
end;

-- Rotate every session value so that bridge 0 holds session 0. Sessions
-- are only compared and stepped, so rotated states behave alike.
procedure rotate_sessions();
var shift : session_t;
begin
  shift := bridge[0].session;
  if shift != 0 & KEEP_SESSION = 1 then
    for n : node_t do
      bridge[n].session := (bridge[n].session - shift + SESSIONS) % SESSIONS;
      if !isundefined(bridge[n].echo) then
        bridge[n].echo := (bridge[n].echo - shift + SESSIONS) % SESSIONS;
      endif;
      for s : seq_t do
        if !isundefined(bridge[n].ring[s].tag) then
          bridge[n].ring[s].tag := (bridge[n].ring[s].tag - shift + SESSIONS) % SESSIONS;
        endif;
      endfor;
      for h : host_t do
        if bridge[n].host[h].valid then
          bridge[n].host[h].tag := (bridge[n].host[h].tag - shift + SESSIONS) % SESSIONS;
        endif;
      endfor;
      for i : slot_t do
        if i < chan[n].count then
          if !isundefined(chan[n].slot[i].session) then
            chan[n].slot[i].session := (chan[n].slot[i].session - shift + SESSIONS) % SESSIONS;
          endif;
          if !isundefined(chan[n].slot[i].echo) then
            chan[n].slot[i].echo := (chan[n].slot[i].echo - shift + SESSIONS) % SESSIONS;
          endif;
          if !isundefined(chan[n].slot[i].load.tag) then
            chan[n].slot[i].load.tag := (chan[n].slot[i].load.tag - shift + SESSIONS) % SESSIONS;
          endif;
        endif;
      endfor;
    endfor;
  endif;
end;

-- ============================================================================
-- protocol actions
-- ============================================================================

-- restart both sequence numbers and empty the replay ring
procedure restart(n : node_t);
begin
  bridge[n].next_seq := 0;
  bridge[n].oldest := 0;
  undefine bridge[n].ring;
  bridge[n].replay := false;
  undefine bridge[n].resend;
  bridge[n].expected := 0;
  bridge[n].nak_sent := false;
  bridge[n].nak_owed := false;
  bridge[n].ack_owed := false;

  if !bridge[n].send_fresh then
    assert bridge[n].send_gen < GENERATIONS - 1 "ghost generation bound";
    bridge[n].send_gen := bridge[n].send_gen + 1;
    bridge[n].send_fresh := true;
  endif;
  normalise(n);
end;

-- An INIT of its own session reaches an end in ANSWER from a far end that
-- adopted the answer and was reset since. It is answered as a new start,
-- because a repeated answer would echo the far end's session, and a copy
-- still in flight after a further reset of that end would be adopted.
procedure answer_init(n : node_t; f : frame_t);
var base : session_t;
begin
  if bridge[n].phase = P_ANSWER
     & (ANSWER_OWN_NEW = 0 | f.session != bridge[n].session) then
    -- a repeated INIT of the same start: answer again, same session
    bridge[n].echo := f.session;
  else
    -- new session, never the one the INIT carries
    base := bridge[n].session;
    if CLEARED_STEP = 1 & bridge[n].cleared then
      base := f.session;
    endif;
    if KEEP_SESSION = 1 & (base + 1) % SESSIONS = f.session then
      bridge[n].session := (base + 2) % SESSIONS;
    else
      bridge[n].session := (base + 1) % SESSIONS;
    endif;
    bridge[n].cleared := false;
    bridge[n].echo := f.session;
    restart(n);
    void_reads(n);
    bridge[n].phase := P_ANSWER;
    rotate_sessions();
  endif;
end;

procedure adopt(n : node_t; f : frame_t);
begin
  bridge[n].session := f.session;
  bridge[n].cleared := false;
  undefine bridge[n].echo;
  restart(n);
  bridge[n].phase := P_UP;
  if ACK_AFTER_START = 1 then
    bridge[n].ack_owed := true;
  endif;
  rotate_sessions();
end;

-- leave the start or the link and send INIT again, session kept
procedure withdraw(n : node_t);
begin
  void_reads(n);
  restart(n);
  bridge[n].phase := P_INIT;
  undefine bridge[n].echo;
end;

procedure take_ack(n : node_t; f : frame_t);
var advance : 0..SEQ_SIZE-1;
begin
  advance := (f.ack - bridge[n].oldest + SEQ_SIZE) % SEQ_SIZE;
  if advance > unacked(n) then
    error "ack outside the window of unacknowledged frames";
  endif;

  for k : 1..WINDOW do
    if k <= advance then
      assert delivered(n, bridge[n].oldest)
        "frame released from the ring before the far end released it";
      undefine bridge[n].ring[bridge[n].oldest];
      bridge[n].oldest := (bridge[n].oldest + 1) % SEQ_SIZE;
    endif;
  endfor;

  if bridge[n].replay then
    if unacked(n) = 0 then
      bridge[n].replay := false;
      undefine bridge[n].resend;
    elsif (bridge[n].resend - bridge[n].oldest + SEQ_SIZE) % SEQ_SIZE > unacked(n) then
      bridge[n].resend := bridge[n].oldest;
    endif;
  endif;

  if f.nak & unacked(n) > 0 then
    bridge[n].replay := true;
    bridge[n].resend := bridge[n].oldest;
  endif;
end;

procedure take_load(n : node_t; l : load_t; s : seq_t);
var placed : boolean;
begin
  -- ghost: exactly once and in order within a stream
  if l.gen = bridge[n].recv_gen then
    assert s = bridge[n].recv_next "frame released twice or out of order";
  elsif l.gen > bridge[n].recv_gen then
    assert s = 0 "first frames of a new stream were skipped";
  else
    error "frame of an earlier stream released after a restart";
  endif;
  bridge[n].recv_gen := l.gen;
  bridge[n].recv_next := (s + 1) % SEQ_SIZE;

  switch l.op
  case L_WRITE:

  case L_READ:
    placed := false;
    for h : host_t do
      if !placed & !bridge[n].host[h].valid then
        bridge[n].host[h].valid := true;
        bridge[n].host[h].tag := l.tag;
        bridge[n].host[h].stale := l.stale;
        placed := true;
      endif;
    endfor;
    assert placed "host queue bound";

  case L_CPL:
    if bridge[n].reading & (CHECK_SESSION = 0 | l.tag = bridge[n].session) then
      assert !l.stale "completion of a read from before the restart accepted";
      bridge[n].reading := false;
    else
      assert l.stale "completion of the outstanding read dropped";
    endif;
  endswitch;
end;

procedure take_sequenced(n : node_t; f : frame_t);
var distance : seq_t;
begin
  distance := (f.seq - bridge[n].expected + SEQ_SIZE) % SEQ_SIZE;
  if distance = 0 then
    take_load(n, f.load, f.seq);
    bridge[n].expected := (bridge[n].expected + 1) % SEQ_SIZE;
    bridge[n].nak_sent := false;
    bridge[n].ack_owed := true;
  elsif distance < SEQ_SIZE / 2 then
    if !bridge[n].nak_sent then
      bridge[n].nak_owed := true;
    endif;
  else
    bridge[n].ack_owed := true;
  endif;
end;

procedure receive(n : node_t; f : frame_t);
begin
  if f.init then
    switch bridge[n].phase
    case P_UP, P_ANSWER:
      answer_init(n, f);
    case P_INIT:
      -- Both ends start: only the higher source address answers.
      if INIT_TIE_BREAK = 0 then
        answer_init(n, f);
      elsif n = 1 & (ANY_INIT = 1 | f.session = bridge[n].session) then
        answer_init(n, f);
      endif;
    endswitch;

  elsif f.init_ack then
    switch bridge[n].phase
    case P_INIT:
      if ECHO_CHECK = 0 | f.echo = bridge[n].session then
        adopt(n, f);
      endif;
    case P_ANSWER:
      -- Both ends answered, possibly with the same session: the lower one
      -- starts again.
      if FOREIGN_ACK = 1 & n = 0 then
        withdraw(n);
      endif;
    case P_UP:
      if f.session = bridge[n].session then
        if ACK_AFTER_START = 1 then
          -- the far end still waits for its first frame without INIT
          bridge[n].ack_owed := true;
        endif;
      elsif FOREIGN_ACK = 1 then
        -- the far end answers a start that this end has left
        withdraw(n);
      endif;
    endswitch;

  else
    switch bridge[n].phase
    case P_INIT:
      -- traffic of the earlier link: discarded
    case P_ANSWER:
      if ANSWER_SESSION = 0 | f.session = bridge[n].session then
        bridge[n].phase := P_UP;
        undefine bridge[n].echo;
        take_ack(n, f);
        if f.kind = F_DATA then
          take_sequenced(n, f);
        endif;
      endif;
    case P_UP:
      take_ack(n, f);
      if f.kind = F_DATA then
        take_sequenced(n, f);
      endif;
    endswitch;
  endif;
end;

procedure send_new(n : node_t; var l : load_t);
var s : seq_t;
begin
  s := bridge[n].next_seq;
  l.gen := bridge[n].send_gen;
  bridge[n].send_fresh := false;
  bridge[n].ring[s] := l;
  bridge[n].next_seq := (s + 1) % SEQ_SIZE;
  send_data(n, s);
end;

procedure core_reset(n : node_t);
begin
  if KEEP_SESSION = 0 then
    bridge[n].session := 0;
  endif;
  withdraw(n);
  rotate_sessions();
end;

-- ============================================================================
-- start: link up, nothing in flight
-- ============================================================================

startstate "link up"
  undefine bridge;
  undefine chan;
  for n : node_t do
    bridge[n].phase := P_UP;
    bridge[n].session := 0;
    bridge[n].cleared := false;
    bridge[n].next_seq := 0;
    bridge[n].oldest := 0;
    bridge[n].replay := false;
    bridge[n].expected := 0;
    bridge[n].nak_sent := false;
    bridge[n].nak_owed := false;
    bridge[n].ack_owed := false;
    bridge[n].reading := false;
    for h : host_t do
      bridge[n].host[h].valid := false;
    endfor;
    bridge[n].send_gen := 0;
    bridge[n].send_fresh := true;
    bridge[n].recv_gen := 0;
    bridge[n].recv_next := 0;
    chan[n].count := 0;
  endfor;
  resets := 0;
  core_resets := 0;
  power_ons := 0;
  quiet := false;
endstartstate;

-- ============================================================================
-- rules
-- ============================================================================

ruleset n : node_t do

  -- host traffic
  rule "send write"
    WRITES = 1 & n = REQUESTER & !quiet & bridge[n].phase = P_UP & !bridge[n].replay
    & unacked(n) < WINDOW & room(n)
  ==>
  var l : load_t;
  begin
    undefine l;
    l.op := L_WRITE;
    l.stale := false;
    send_new(n, l);
  endrule;

  rule "send read"
    READS = 1 & n = REQUESTER & !quiet & bridge[n].phase = P_UP & !bridge[n].replay
    & unacked(n) < WINDOW & room(n) & !bridge[n].reading
  ==>
  var l : load_t;
  begin
    undefine l;
    l.op := L_READ;
    l.tag := bridge[n].session;
    l.stale := false;
    bridge[n].reading := true;
    send_new(n, l);
  endrule;

  ruleset h : host_t do
    rule "send completion"
      bridge[n].host[h].valid & bridge[n].phase = P_UP & !bridge[n].replay
      & unacked(n) < WINDOW & room(n)
    ==>
    var l : load_t;
    begin
      undefine l;
      l.op := L_CPL;
      l.tag := bridge[n].host[h].tag;
      l.stale := bridge[n].host[h].stale;
      undefine bridge[n].host[h];
      bridge[n].host[h].valid := false;
      send_new(n, l);
    endrule;
  endruleset;

  -- replay
  rule "replay timeout"
    bridge[n].phase = P_UP & unacked(n) > 0 & !bridge[n].replay
  ==>
  begin
    bridge[n].replay := true;
    bridge[n].resend := bridge[n].oldest;
  endrule;

  rule "resend frame"
    bridge[n].replay & room(n)
  ==>
  begin
    send_data(n, bridge[n].resend);
    bridge[n].resend := (bridge[n].resend + 1) % SEQ_SIZE;
    if bridge[n].resend = bridge[n].next_seq then
      bridge[n].replay := false;
      undefine bridge[n].resend;
    endif;
  endrule;

  -- control frames
  rule "send ack control"
    bridge[n].phase = P_UP & (bridge[n].ack_owed | bridge[n].nak_owed) & room(n)
  ==>
  begin
    send_control(n);
  endrule;

  rule "send init"
    bridge[n].phase = P_INIT & room(n)
  ==>
  begin
    send_control(n);
  endrule;

  -- repeated on a timer until the first frame without INIT arrives
  rule "send init_ack"
    bridge[n].phase = P_ANSWER & room(n)
  ==>
  begin
    send_control(n);
  endrule;

  -- channel from the far end
  rule "receive frame"
    chan[peer(n)].count > 0
  ==>
  var f : frame_t;
  begin
    f := chan[peer(n)].slot[0];
    pop(peer(n));
    receive(n, f);
  endrule;

  rule "lose frame"
    !quiet & chan[peer(n)].count > 0
  ==>
  begin
    pop(peer(n));
  endrule;

  rule "frame with bad FCS"
    !quiet & chan[peer(n)].count > 0
  ==>
  begin
    pop(peer(n));
    if bridge[n].phase = P_UP & !bridge[n].nak_sent then
      bridge[n].nak_owed := true;
    endif;
  endrule;

  rule "core reset"
    !quiet & resets < RESETS & core_resets < CORE_RESETS
    & (CORE_RESET_AT = 2 | n = CORE_RESET_AT)
  ==>
  begin
    resets := resets + 1;
    core_resets := core_resets + 1;
    core_reset(n);
  endrule;

  -- Power-on clears the session. Sessions are rotated, so the cleared value
  -- may stand at any distance from the far end's session. The power-on lasts
  -- longer than a round trip: every frame this end sent has arrived, and
  -- every frame sent to it is lost. Its host loses the completions it owed.
  ruleset cleared : session_t do
    rule "power on"
      POWER_ON = 1 & !quiet & resets < RESETS & chan[n].count = 0
      & power_ons < POWER_ONS & (POWER_ON_AT = 2 | n = POWER_ON_AT)
    ==>
    begin
      resets := resets + 1;
      power_ons := power_ons + 1;
      while chan[peer(n)].count > 0 do
        pop(peer(n));
      endwhile;
      for h : host_t do
        undefine bridge[n].host[h];
        bridge[n].host[h].valid := false;
      endfor;
      bridge[n].session := cleared;
      bridge[n].cleared := true;
      withdraw(n);
      rotate_sessions();
    endrule;
  endruleset;

endruleset;

-- From here on: no new host traffic, no loss and no reset.
rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
endrule;

-- ============================================================================
-- properties
-- ============================================================================

invariant "ring holds exactly the unacknowledged frames"
  forall n : node_t do
    forall s : seq_t do
      ((s - bridge[n].oldest + SEQ_SIZE) % SEQ_SIZE < unacked(n))
        = !isundefined(bridge[n].ring[s].op)
    endforall
  endforall;

invariant "no sequenced traffic before the link is up"
  forall n : node_t do
    bridge[n].phase != P_UP -> unacked(n) = 0 & !bridge[n].reading
  endforall;

liveness "link settles once traffic stops"
  SETTLE_CHECK = 0
  | quiet
  & forall n : node_t do
      bridge[n].phase = P_UP & unacked(n) = 0 & !bridge[n].reading
      & chan[n].count = 0
      & forall h : host_t do !bridge[n].host[h].valid endforall
    endforall;
