===========================================
Tarragon-PEB protocol models
===========================================

1. Design
=========

Two Murphi models check the two protocols whose faults a bench run finds
least reliably: the ACK/NAK go-back-N replay with its link start between two
bridges, and the per-tag completion pipeline that accepts, reorders and
releases read data. Each model is written at the smallest size at which
requests collide, and is checked exhaustively by rumur (Debian package
``rumur``, 2025.02.02). The generated C is compiled with ``cc -O2 -mcx16`` and
run on 4 threads.

``make model`` calls ``model/murphi/run.sh``, which translates, compiles and
runs each configuration with a limit of 300 s (3,000 s for replay_power_on
and 3,600 s for replay_three_resets), prints the state count, time and peak
memory of each run and fails on a counterexample, a time-out, a missing tool
or a log it cannot read. ``run.sh --faults`` runs the planted faults of
section 6, each of which must end in a counterexample. Build products go to ``build/model/``. The
models run outside CI.

Every model reads the protocol state only as the hardware does. Fields whose
names start with ``ghost`` (tag pipeline) or the load fields ``gen`` and
``stale`` (replay) are bookkeeping for the checks and are never read by a
protocol action. Idle fields (empty ring entries and channel slots, free
slots, empty pipeline stages) are undefined, so that equal states merge.

2. Replay model
===============

2.1 Contents
------------

``replay.m`` holds two bridges, each with one sender, one receiver, link
control and one read slot, joined by one lossy channel per direction. Both
bridges run the same rules. Every frame carries the header fields of the
specification: the CTRL, NAK, INIT and INIT_ACK flags, session, echo, seq and
ack. Loads are writes, read requests tagged with the requester's session, and
completions returned by the far host.

The table below lists the state of one bridge.

=================  ===========================================================
Part               State
=================  ===========================================================
Link control       phase (INIT, ANSWER, UP), session, cleared flag, echo of
                   the last INIT answered
Sender             next seq, oldest unacknowledged seq, replay ring indexed
                   by seq, replay flag and resend pointer
Receiver           expected seq, NAK sent, NAK owed, ACK owed
Reads              one outstanding read slot, and up to two (replay_reads)
                   or four (replay_power_on, replay_three_resets)
                   completions owed by the host to the far end
=================  ===========================================================

The environment may fire any of these actions at any time: drop the frame at
the head of a channel, corrupt it (it is discarded and a NAK is owed), fire
the replay timer of a sender with unacknowledged frames, send an owed ACK or
NAK as a control frame, repeat INIT or INIT_ACK, and reset the core of either
bridge, in any link state and with INIT or INIT_ACK frames in flight. Any
reset of a run may instead be a power-on of either bridge. A configuration
can bound the core resets among them and name the only bridge that may be
reset or powered on. A power-on fires only when every frame that bridge sent
has arrived, drops every frame in flight to it, clears its host's owed
completions, sets its session to any value and sets its cleared flag.
Because sessions are rotated, any value stands for the cleared session 0 at
any distance from the far end's session. Loss at the head of an
in-order channel covers loss at any point. A ghost switch, ``traffic stops``,
ends new host traffic, loss and resets. The host still answers owed reads
after it.

2.2 Size
--------

The size was cut until each configuration ran in well under five minutes,
except replay_power_on and replay_three_resets, which need three resets and
are given 50 and 60 minutes. The table below gives the four configurations
that ``make model`` runs.

==============================  ==============  ==============  ======================  ======================
Parameter                       replay_writes   replay_reads    replay_power_on         replay_three_resets
==============================  ==============  ==============  ======================  ======================
Sequence space                  4 (wraps)       4 (wraps)       4 (wraps)               4 (wraps)
Frames unacknowledged           2               2               2                       2
Frames in flight per direction  2               1               1                       1
Sessions                        4               4               8                       8
Resets                          2               1               3                       3
Of them core resets             up to 2         up to 1         up to 2, bridge 0 only  up to 3, bridge 0 only
Of them power-ons               up to 2         up to 1         up to 1, bridge 1 only  none
Host traffic of bridge 0        writes          reads           completions (4 owed)    completions (4 owed)
Host traffic of bridge 1        none            completions     reads                   reads
Loss and FCS errors             unbounded       unbounded       unbounded               unbounded
Link settles (liveness)         checked         checked         not checked             checked
==============================  ==============  ==============  ======================  ======================

In replay_power_on the reading bridge 1 holds the higher MAC_SRC, so that
after its power-on it answers bridge 0's INIT from the INIT state. Its far
host keeps the completions of reads from earlier sessions over bridge 0's
core resets, as a host holds a completion that the fabric has not yet
returned. Its liveness pass proved about 4,000 of its 98 million states a
second, so that configuration checks the safety properties only and leaves
the settling of the link to the other three.

replay_three_resets lets bridge 1 read over three core resets of bridge 0,
all of which can fall within one link start. Bridge 0's host can hold one
completion from each of the four link periods, so it owes up to four. With
room for three, the run stopped on the model's host queue bound at 2.9
million states, in a trace of four reads whose completions were all still
held.

Both bridges send data frames in every configuration (writes are answered by
ACKs, reads by completions), so ACKs travel piggybacked and in control
frames. Session values are rotated so that bridge 0 always holds session 0,
and the ghost stream generations are shifted down to the oldest one still
referenced. Neither step changes what the protocol can see.

2.3 What the model leaves out
-----------------------------

* Frames carry one load. TLP packing, frame length, the ring's beat space and
  the 128-frame limit are not modelled. The window is 2 frames.
* Time is not modelled. ACK_DELAY, REPLAY_TIMEOUT and INIT_INTERVAL are
  nondeterministic, so every ordering of timer events is covered, but no
  throughput or latency figure follows.
* Reads run over more than one reset only in replay_power_on and
  replay_three_resets. In both only bridge 0 is reset, and only bridge 1
  powers on (replay_power_on). Reads over resets of both ends, over a
  power-on together with three core resets, and over more than three resets
  are not checked.
* A power-on is taken to last longer than a fabric round trip. A shorter
  one, which leaves frames of the old link in flight, is not checked.
* Eth resets are not modelled beyond their effect, which is loss.
* Wrong-address frames are not modelled (they are discarded like losses).
* The session wraps after 4 values (8 in replay_power_on and
  replay_three_resets). A stale completion that outlives three link starts
  is not covered.

3. Tag pipeline model
=====================

3.1 Contents
------------

``tag_pipeline.m`` follows the completion reorder and builder cycle by cycle.
One rule firing is one core_clk cycle, in which every stage moves at once.

The table below lists the stages and tables modelled.

==================  ==========================================================
Part                Model
==================  ==========================================================
Splitter            one sub-request a cycle while a slot is free, slots from
                    a FIFO free list, the head slot kept until the last
                    sub-request of its read is freed, next-slot link written
                    at allocation
S1                  input register, slot decode, read of outstanding, final
                    and received before the S2 write of the same cycle
S2                  update loop: received + 1, final, accept or drop, with the
                    bypass from the previous cycle's write when the slot
                    matches
S3                  write of the accepted unit into the reorder buffer, which
                    advances ``written``
Builder             one decision a cycle over the front slots, in priority
                    pass or drain, error completion, release of one unit
Far end             completions of each sub-request in address order, one
                    unit each, or one error completion at any point, in any
                    order across slots
==================  ==========================================================

The builder's round-robin pick is free: any ready front slot, or none, can
be taken in a cycle. A unit is released only when it is written, so a
release never overtakes a write and never covers a completion that has not
been accepted. An error completion waits until every accepted unit of its
slot has been released. After it, the rest of the read is dropped, and each
of its slots is freed only when its own final completion has been accepted.

3.2 Size
--------

The model holds 3 tags, 3 original reads of 2 sub-requests, sub-requests of
2 units and completions of 1 unit. Slots are reused from the fourth
sub-request on.

3.3 What the model leaves out
-----------------------------

* Completion headers, merging, splitting at max payload and RCB, Byte Count
  and Lower Address are not modelled. A release is one unit.
* Posted ordering (the stamp rule), TC, EP and the tag table port are not
  modelled.
* The write skid and bank conflicts are folded into the single S3 stage.
* Link restart and aborted slots are not modelled.
* The splitter links a slot to its successor at allocation, one cycle earlier
  than the RTL.

4. Properties
=============

The table below lists the properties checked. A violated assertion, invariant
or liveness property ends the run with a counterexample.

=========  ===================================================================
Class      Property
=========  ===================================================================
Data       Within one sender stream (between two restarts of its sequence
           numbers), frames are released exactly once and in order, the
           first frame of a new stream is never skipped, and no frame of an
           earlier stream is released after a newer one (replay)
Ownership  A frame leaves the replay ring on an ACK only after the far end
           has released it, and the ring holds exactly the frames between
           the oldest unacknowledged seq and the next seq (replay)
Order      An ack never lies outside the window of unacknowledged frames,
           and no completion of a read issued before a restart or abort is
           accepted. A completion of the outstanding read is never dropped
           (replay)
Progress   From every reachable state, once traffic stops, a state with both
           bridges up, nothing unacknowledged, no read outstanding and
           empty channels can be reached (replay, rumur liveness)
Protocol   An ack outside the window of unacknowledged frames is an error
           (replay)
Data       Every read is answered in address order, each unit exactly once,
           from the data of its own sub-request, or ends with exactly one
           error completion and nothing after it (tag pipeline)
Ownership  A slot is freed only when no completion for it is owed by the far
           end or present in S1, S2 or S3. Free list and allocated slots
           partition the tags (tag pipeline)
Update     ``received`` of every slot equals the number of completions
           accepted for it, so the bypass loses no update (tag pipeline)
Progress   From every reachable state, a state with every read ended and
           every slot free can be reached (tag pipeline, rumur liveness)
=========  ===================================================================

Rumur's liveness property requires that a good state stays reachable from
every reachable state. It rules out deadlock and livelock traps, not
unfair schedules that avoid the good state forever.

5. Results
==========

The table below gives one run of ``run.sh`` on 4 threads (15-core machine,
shared with a flow run), with the present rule 5 of section 7.1 in the
replay model. Times include the liveness pass and vary by about 15 s between
runs on an idle machine. Memory is the peak resident size of the checker.

===================  ============  ============  ========  ======  ========
Configuration        States        Rules fired   Time      Memory  Result
===================  ============  ============  ========  ======  ========
replay_writes        3,266,056     17,716,104    104 s     0.3 GB  pass
replay_reads         2,140,978     9,792,825     60 s      0.1 GB  pass
replay_power_on      98,964,654    466,370,412   909 s     6.9 GB  pass
replay_three_resets  39,664,854    183,436,459   1,677 s   2.9 GB  pass
tag_pipeline         102,591       427,796       3 s       0.0 GB  pass
===================  ============  ============  ========  ======  ========

replay_three_resets explores its states in 322 s and spends the rest in the
liveness pass. replay_power_on is checked for safety only (section 2.2).
The run of ``run.sh --faults`` made alongside ended every fault of section 6
in its counterexample, each within 13 s and 0.1 GB.

During the cuts, the symmetric model with writes and reads from both hosts,
two frames in flight and two resets passed 35 million states without
finishing in 280 s. That is why the traffic became one-sided and the
reads configuration was given one frame in flight and one reset.

6. Planted faults
=================

``run.sh --faults`` removes one check at a time from the passing models and
runs the link start rule as first written. The four replay link start faults
run in the writes configuration with one frame in flight per direction, the
zero step in the replay_power_on configuration, and the repeated answer to
an INIT of the answering end's own session in the replay_three_resets
configuration. Every fault is caught. The state count at which a safety
counterexample is found depends on thread timing. The range given for the
own session answered again covers eight runs of that fault. A liveness
counterexample is found after the whole state space has been explored, so
its count is fixed. These counts are those of the model with rule 5 as it
now stands (section 7.1), which reaches fewer states than its first form.

=====================  =============================  ===========  ========================================
Fault                  Change                         States       Result
=====================  =============================  ===========  ========================================
No session check       completion session not         30k to 40k   completion of a read from before the
                       compared with the bridge's                  restart accepted
Old start rule         the higher end in INIT         148,080      liveness: both ends wait in INIT with
                       answers only its own session,               different sessions
                       ANSWER goes up on any frame,
                       INIT_ACK of another start
                       ignored, no power-on
Answer any INIT        the higher end in INIT         449,130      liveness: both ends wait in INIT with
removed                answers only its own session                different sessions
Answer session check   ANSWER goes up on a frame of   14k to 76k   ack outside the window of
removed                any session                                 unacknowledged frames
Zero step              a powered-on end answers from  260k to      completion of a read from before the
                       its cleared session            330k         restart accepted
Own session answered   an INIT of the answering       105k to      ack outside the window of
again                  end's own session is           296k         unacknowledged frames
                       answered again with the same
                       session, no restart
Back to INIT removed   an INIT_ACK of another start   464,738      liveness: one end up, the other
                       is ignored in UP and ANSWER                 answering for good
No bypass              S2 uses the S1 read even       90 to 296    invariant ``no lost update`` fails
                       when the previous cycle wrote
                       the same slot
=====================  =============================  ===========  ========================================

7. Findings and decided rules
=============================

7.1 Link start
--------------

The rules below pass in every replay configuration. Each counterexample of
the first model, with resets only while the link was up, became a testbench
case (section 8). The traces with resets during a link start are described
in section 7.2.

1. The session number is kept through a core reset. Otherwise two ends reset
   together restart from the same value and can agree on a new session equal
   to the old one, so completions of reads issued before the reset and
   returned by the far host after it are accepted.
2. INIT carries the sender's session (byte 15, bits 3:0).
3. A bridge answering an INIT takes its session plus 1, or plus 2 when plus 1
   equals the session in the INIT, so the new session differs from the old
   session of both ends. A bridge whose session was cleared by a power-on,
   and that has taken no session since, steps from the session in the INIT
   instead, because the far end holds the latest session of the link
   (case TB-R6).
4. INIT_ACK carries the new session in byte 15 bits 3:0 and echoes the
   session of the INIT it answers in bits 7:4. A bridge in INIT adopts only an
   INIT_ACK whose echo equals its own session. Any other INIT_ACK is a stale
   repeat and is ignored (case TB-R1).
5. An INIT of another session received while answering (before the first
   frame without INIT) is answered again with the same session, without a
   new restart, session step or read abort. An INIT of the bridge's own
   session received while answering is answered as a new start under
   rule 3, and the bridge stays in ANSWER and sends INIT_ACK at once.
6. A bridge in INIT discards every frame without INIT, including its ack
   and NAK fields. A bridge in ANSWER moves up on the first frame of its own
   session without INIT and then processes that frame in full. It discards a
   frame of another session as in INIT.
7. A bridge that adopts an INIT_ACK owes an ACK at once, and so sends a
   control frame within ACK_DELAY even with no traffic. ANSWER repeats
   CTRL|INIT_ACK every INIT_INTERVAL, and an up bridge that receives an
   INIT_ACK of its own session owes an ACK. Without this, an idle link
   whose first ACK after start is lost leaves one end unable to send
   sequenced frames (case TB-R3).
8. When a bridge in INIT receives an INIT, only the bridge with the higher
   MAC_SRC answers, and it answers an INIT of any session. The other ignores
   it and waits for the INIT_ACK.
9. An up bridge that receives an INIT_ACK of another session, and the lower
   bridge in ANSWER on any INIT_ACK, go back to INIT. The bridge restarts
   both sequence numbers, aborts its read and keeps its session.

The sequence rules of the specification hold unchanged. A frame whose
distance (seq - expected) mod 4096 is 1 to 2047 is ahead and owes one NAK per
gap. Any other non-zero distance is a duplicate and owes an ACK. A NAK with
nothing unacknowledged is ignored. The rules rely on each direction
delivering frames in the order sent, which the point-to-point link and the
receive frame store guarantee.

7.2 Resets during a link start
------------------------------

With the old start rule of section 6, where the higher end answers only an
INIT of its own session, the writes configuration fails once resets may fire
during a start. Bridge 1 holds the higher MAC_SRC. Bridge 0 is reset and
sends INIT. Bridge 1 answers, and is reset before its INIT_ACK leaves. Both bridges are then in INIT with different
sessions, and each ignores the other's INIT for good. A power-on of one end
at session 0 against an end in INIT leads to the same wait.

Rules 6, 8 and 9 remove it, and each part is needed (section 6).

* Without the session check of rule 6, bridge 1 is reset after a start and
  answers a stale INIT of bridge 0, while bridge 0 is still up. Bridge 1 then
  goes up on a data frame of bridge 0's old link, and its ACK of that frame
  lies outside bridge 0's window after bridge 0 has answered bridge 1's INIT.
* Without rule 9, one bridge can stay up on a session that the far end has
  left by a reset, while the far end keeps answering with a new session.
* Rule 9 acts in ANSWER on any INIT_ACK, not only one of another session.
  After a power-on of bridge 0 and a reset of bridge 1, bridge 1 can answer
  a stale INIT of bridge 0 while bridge 0 answers bridge 1's INIT. Both take
  the same new session, so an INIT_ACK of another session never arrives and
  both would repeat INIT_ACK for good.

With reads over resets (replay_power_on, rule 3 without its power-on part),
bridge 1 reads under session s and bridge 0's host holds the completion.
Bridge 1 powers on, and bridge 0, still up, answers its INIT with s+1.
Bridge 0's core is reset before that INIT_ACK arrives, so both ends wait in
INIT, bridge 0 with s+1 and bridge 1 with its cleared session. Bridge 1
answers bridge 0's INIT from its cleared session, which can step to s, and
bridge 0's host returns the held completion into a new read of session s.
With rule 3 as it stands, bridge 1 steps from the INIT's session s+1 to s+2
and drops the completion.

Three core resets of bridge 0 within one start broke the first form of
rule 5, under which every INIT in ANSWER was answered again with the same
session. Bridge 0 adopts bridge 1's answer (session s+1) and is reset before
bridge 1 has left ANSWER, so its next INIT carries s+1, and bridge 1 answers
it again with the echo s+1. Bridge 0 adopts and bridge 1 goes up. After a
third reset a repeat of that INIT_ACK, still in flight, reaches bridge 0 in
INIT, and its echo equals bridge 0's session, so bridge 0 adopts it and
restarts its sequence numbers while bridge 1 does not. The model then
reports an acknowledgement outside the window (fault "Own session answered
again" of section 6).

Rule 5 now answers an INIT of the bridge's own session in ANSWER as a new
start. Bridge 1 restarts and answers with session s+2 and echo s+1, so
bridge 0 adopts s+2, and no INIT_ACK still in flight echoes s+2.
replay_three_resets passes with it, liveness included (section 5).

7.3 Tag pipeline
----------------

1. A slot is freed (pass or drain) only when every accepted unit has been
   written (``written`` equals ``received``), also when the read has ended
   and its data is dropped. In the first model, a sibling slot of a failed
   read was drained in the cycle its final completion was accepted, while
   that completion's write was still in the write stage. The write then lands
   in the slot after the splitter has allocated and initialised it for a new
   sub-request, which corrupts ``written`` and the buffer of the new owner
   (case TB-T1). The same hazard applies to slots freed at a link restart,
   whose accepted writes may still be in the write entry or the skid.
2. The one-deep bypass is sufficient. With the S1 read taken before the S2
   write of the same cycle, only the immediately preceding completion can be
   missing from the read value. Without the bypass, two back-to-back
   completions to one slot count once (case TB-T2).
3. The rules of the plan hold at this size. Releases in address order never
   overtake writes, error status ends the read with one completion while
   sibling slots stay allocated until their own final completion, and
   releases cover only accepted completions.

8. Testbench cases
==================

Each counterexample became a testbench case. The table below gives the
sequence of events and the expected outcome. A is the bridge under test
unless stated otherwise. The far end is played by the testbench.

=======  ====================================================  =============================================
Case     Sequence                                              Expected outcome
=======  ====================================================  =============================================
TB-R1    Reset A's core. Let A send two INITs. Answer the      A ignores the held INIT_ACK, because its echo
         first with INIT_ACK (session s+1, echo s) and hold    s differs from A's session s+1. A keeps
         the answer to the second. Let A go up and send one    sending INIT, adopts the answer to its new
         write. Reset A's core again, deliver the held         INIT (session s+2) and restarts at seq 0. No
         INIT_ACK, then answer A's new INIT (INIT carries      ack outside the window, and every write sent
         s+1).                                                 after the second start is delivered once
TB-R2    Reset A's core and answer its INIT. After A is up     A does not restart and keeps its session. It
         and has sent one write, drive a repeat of the same    sends an ACK control frame within ACK_DELAY.
         INIT_ACK (same session and echo). Then drive a        The second INIT draws an INIT_ACK of the same
         second INIT to an A that is still answering a far     session, with no new restart and no read
         end INIT (no frame without INIT yet received).        abort
TB-R3    With no traffic, reset A's core. Answer A's INIT,     A sends a control frame (ACK) within ACK_DELAY
         then drop A's first control frame after it adopts.    of adopting. After the drop, the far end's
         Keep A's host idle.                                   repeated INIT_ACK draws another ACK. A write
                                                               from the far end is then delivered to A's host
TB-R4    Issue a read from A (slot k, session s). Reset A's    A accepts the new read's own completion and
         core. Complete the link start (session s+1). Issue    drops the old one (CNT_UNKNOWN_TAG + 1). A's
         a new read that takes slot k. Return the old          host sees correct data for the new read
         completion (tag {s, k}) first, then the new one.
TB-R5    With A's MAC_SRC above the far end's and the link     The far end is in INIT with session s and A
         up, let the far end send INIT (session s). A          in INIT with its new session. A answers the
         answers with a new session and its INIT_ACK is        far end's next INIT of session s, the far end
         lost (bad FCS). Reset A's core for 22 core cycles     adopts, and the link is up again within 5 us,
         0, 70, 140 and 200 ns after the loss.                 at every offset
TB-R6    With A's MAC_SRC above the far end's, power on both   A answers the far end's next INIT with the
         ends, and A answers (session 1). Issue a 256-byte     INIT's session plus 1 (4), and the far end
         read from A (slot k, TC 2), whose completion the far  adopts it. The held completion is dropped and
         host holds. Restart the far end twice (sessions 2     counted in CNT_UNKNOWN_TAG (+1). The new read
         and 3), which ends the read with Completer Abort.     completes with its own data and TC 5, at
         Restart it again and lose A's INIT_ACK (session 4).   every offset
         Power on A for 1 us, 0, 40 and 100 ns after the
         loss. Issue a new read (TC 5) that takes slot k.
         Return the held completion (tag {1, k}) in the next
         frame, then the new one.
TB-R7    With the link up and the far end sending writes,      A answers the far end's second INIT, which
         reset the far end's core and let A answer its         carries A's session, as a new start with a
         INIT. Lose the far end's frames without INIT until    new session. The far end does not adopt the
         its second core reset, whose INIT carries A's         earlier INIT_ACK repeat, and every write that
         session. Let the far end adopt and A go up, then      it frames after its last start reaches A's
         reset the far end a third time and lose its next      host once and in order. Played with A as the
         INIT.                                                 lower and as the higher end
TB-T1    Read split into two sub-requests. Answer the first    The sibling slot is freed only after its last
         with Unsupported Request. Return the second           unit is written. A new read reusing the slot at
         sub-request's last completion and, in the next        once returns its own data, never the old bytes.
         cycles, let the splitter reuse that slot for a new    One UR completion for the first read, nothing
         read.                                                 more
TB-T2    One sub-request of 64 bytes answered by two           Both completions counted, the sub-request
         completions of 32 bytes on consecutive cpl_* sop      completes, data released once in order
         beats (back to back, same tag), with and without a
         third completion to the same tag right after.
=======  ====================================================  =============================================

TB-R2 and TB-R1 exercise rules 4, 5 and 7, and TB-R5 the answer to an INIT
of another session in the INIT state. TB-R6 covers the session taken by a
powered-on end (:doc:`interface`, section 4.5), the stale completion trace
of section 7.2, and TB-R7 the three-reset trace of section 7.2. The other
traces of section 7.2 have no testbench case yet.
