.. ============================================================================
.. doc/interface.rst : ports, wire format, TLP rules and registers
.. ============================================================================

==============================
Tarragon-PEB interface
==============================

This document specifies what is seen at the ports and registers of
``tarragon_peb``. The design behind it, the reset behaviour of each domain and
the derivation of the sizes are in :doc:`specification`.

==============================
1. Ports
==============================

1.1 Clocks, resets and test
---------------------------

The clock, reset and test inputs are listed below. Every reset is active low
and asynchronous at the pin. Each is synchronized in its own domain.

=============  ===  =====  ==========================================================
Port           Dir  Width  Function
=============  ===  =====  ==========================================================
core_clk       in   1      1.125 GHz, shared with the PCIe transaction layer
eth_clk        in   1      850 MHz, from the MAC PLL
apb_clk        in   1      100 MHz
scan_clk       in   1      100 MHz, shift only
core_rst_n     in   1      reset of the core domain
eth_rst_n      in   1      reset of the eth domain
apb_rst_n      in   1      reset of the APB domain
test_mode      in   1      static, selects scan_clk at every domain root and holds every
                           synchronized reset inactive
scan_en        in   1      shift enable and test enable of every clock gate
scan_in        in   32     chain inputs
scan_out       out  32     chain outputs
=============  ===  =====  ==========================================================

1.2 PCIe receive stream (egress)
--------------------------------

The pcie_rx ports carry TLPs from the PCIe controller. All are on core_clk.

================  ===  =====  ============================================================
Port              Dir  Width  Function
================  ===  =====  ============================================================
pcie_rx_valid     in   1      beat valid
pcie_rx_ready     out  1      beat accepted when high with valid (registered)
pcie_rx_data      in   256    byte i at bits 8i+7:8i, TLP byte 0 (Fmt and Type) at 7:0
pcie_rx_sop       in   1      first beat of a TLP
pcie_rx_eop       in   1      last beat of a TLP
pcie_rx_empty     in   3      empty DWs at the high end of the eop beat, 0 to 7
pcie_rx_error     in   1      on the sop beat: the TLP is bad and is dropped whole
pcie_rx_np_stop   out  1      high: start no new non-posted TLP (registered, section 2.3)
================  ===  =====  ============================================================

1.3 PCIe transmit stream (ingress)
----------------------------------

The pcie_tx ports carry TLPs to the PCIe controller. All are on core_clk.

================  ===  =====  ============================================================
Port              Dir  Width  Function
================  ===  =====  ============================================================
pcie_tx_valid     out  1      beat valid (registered)
pcie_tx_ready     in   1      beat accepted when high with valid
pcie_tx_data      out  256    byte order as on pcie_rx
pcie_tx_sop       out  1      first beat of a TLP
pcie_tx_eop       out  1      last beat of a TLP
pcie_tx_empty     out  3      empty DWs at the high end of the eop beat
================  ===  =====  ============================================================

1.4 MAC transmit stream
-----------------------

The mac_tx ports carry frames to the MAC client. All are on eth_clk.

================  ===  =====  ============================================================
Port              Dir  Width  Function
================  ===  =====  ============================================================
mac_tx_valid      out  1      beat valid (registered)
mac_tx_ready      in   1      beat accepted when high with valid
mac_tx_data       out  256    frame byte 0 (first on the line) at bits 7:0
mac_tx_sop        out  1      first beat of a frame (the header beat)
mac_tx_eop        out  1      last beat of a frame
mac_tx_empty      out  5      empty bytes at the high end of the eop beat, a multiple of 4
================  ===  =====  ============================================================

1.5 MAC receive stream
----------------------

The mac_rx ports carry frames from the MAC client. All are on eth_clk.

================  ===  =====  ============================================================
Port              Dir  Width  Function
================  ===  =====  ============================================================
mac_rx_valid      in   1      beat valid
mac_rx_ready      out  1      beat accepted when high with valid (registered)
mac_rx_data       in   256    byte order as on mac_tx
mac_rx_sop        in   1      first beat of a frame
mac_rx_eop        in   1      last beat of a frame
mac_rx_empty      in   5      empty bytes at the high end of the eop beat
mac_rx_error      in   1      on the eop beat: bad FCS or other MAC error, the frame is
                              discarded
================  ===  =====  ============================================================

1.6 APB
-------

The APB slave follows AMBA APB with wait states and error response, without
protection or strobes. All ports are on apb_clk.

================  ===  =====  ============================================================
Port              Dir  Width  Function
================  ===  =====  ============================================================
apb_paddr         in   12     byte address, bits 1:0 ignored
apb_psel          in   1
apb_penable       in   1
apb_pwrite        in   1
apb_pwdata        in   32
apb_prdata        out  32     read data, 0 for a write or an error
apb_pready        out  1
apb_pslverr       out  1      unmapped address, or a write to a read-only register
================  ===  =====  ============================================================

==============================
2. Stream protocols
==============================

2.1 Valid and ready
-------------------

A beat moves on a clock edge at which valid and ready are both high. The
bridge never makes an output's valid depend on its ready. Once it raises an
output's valid it holds valid and every data and sideband bit until the beat
moves. pcie_tx_ready and mac_tx_ready act in the same cycle, so the bridge
holds its beat in any cycle in which the ready is low and never loses or
repeats a beat. The bridge does not require its senders to hold a beat that
was not taken, because its inputs take every beat offered while their ready
is high.

Data and sideband inputs are ignored while their valid is low.
pcie_rx_error is read only on sop beats, mac_rx_error only on eop beats, and
empty only on eop beats. Valid may be low between sop and eop on every
stream. Note that mac_tx can
therefore pause within a frame when the PCIe side pauses within a TLP (see
:doc:`integration`, section 5).

2.2 Framing
-----------

sop marks the first beat and eop the last beat of a TLP (on pcie_rx and
pcie_tx) or of a frame (on mac_tx and mac_rx). Both may be high on one beat.
Every TLP on pcie_rx and pcie_tx starts at byte 0 of its sop beat. empty
counts the unused DWs (PCIe side) or bytes (MAC side) at the high end of the
eop beat and is ignored on other beats. TLP and frame lengths are whole DWs.
On mac_rx a frame whose empty is not a multiple of 4, or that reaches a 19th
beat, is malformed and is discarded as if mac_rx_error were set. A sop inside
a frame ends the earlier frame as a bad frame in the same way. A beat outside
a frame is dropped and not counted.

pcie_rx_error is read on the sop beat. A TLP marked bad is dropped whole,
counted in CNT_RX_ERRORS, and takes no part in ordering. mac_rx_error is read
on the eop beat, and the frame is discarded whole and answered with a NAK.
Frames on mac_tx and mac_rx exclude the FCS, which the MAC appends and checks.
A frame cut by a reset on mac_tx ends without eop, and the next beat after it
carries sop.

2.3 Non-posted stop
-------------------

pcie_rx_np_stop stops memory reads only. While it is high the controller
must not start a new memory read on pcie_rx, except that up to 8 may still
arrive after the first cycle in which it is seen high. The bridge passes
every other TLP, so it is free whether the controller also stops other
non-posted TLPs. Posted TLPs and completions continue to be accepted while
it is high. It is high during a core reset and until the classifier's queue
has room again. A controller that
exceeds the allowance of 8 stalls pcie_rx (pcie_rx_ready low) until the queue
has room, and nothing is dropped. pcie_rx_ready is low while the link is not
up, whatever np_stop shows, except to finish a TLP whose first beat was
taken. The rest of that TLP is then taken at up to one beat every second
cycle, and no further TLP is taken.

==============================
3. Frame format
==============================

3.1 Header beat
---------------

Every frame starts with one 32-byte header beat. Its fields are:

=======  ===================================================================================
Bytes    Field
=======  ===================================================================================
0-5      destination MAC (MAC_DST), byte 0 is the most significant byte of the address
6-11     source MAC (MAC_SRC), same byte order
12-13    EtherType (ETHERTYPE), byte 12 is the high byte
14       flags: bit 0 CTRL, bit 1 NAK, bit 2 INIT, bit 3 INIT_ACK, bits 7:4 zero
15       bits 3:0 the sender's current session number, bits 7:4 the echo in
         INIT_ACK frames (section 4.5) and zero in every other frame
16-17    sequence number, 12 bits, little-endian (byte 16 holds bits 7:0, byte 17 bits
         3:0 hold bits 11:8), zero in control frames
18-19    acknowledgement, 12 bits, same layout: the next sequence number that the sender's
         receiver expects
20-31    zero
=======  ===================================================================================

A frame with CTRL set is a control frame. It takes no sequence number and is
never kept for replay. Every other frame is a sequenced frame.

3.2 Body
--------

TLPs follow from byte 0 of beat 1 and are packed DW-dense, so a TLP may start
at any DW of a beat. A TLP never spans two frames. The receiver finds each
TLP's length from its own header (Fmt, Length and TD), and the frame ends at
the MAC's end of frame. The header carries no frame length. A frame is closed
before a TLP that would take it past MAX_FRAME_BEATS beats, header included.
A TLP that alone needs more beats than that is sent alone in a frame of up to
18 beats.

3.3 Padding and control frames
------------------------------

A frame must be at least 60 bytes, the header beat and 7 body DWs. A shorter
frame is padded to exactly 60 bytes with DWs of 0xFFFFFFFF. Where the
receiver expects a TLP header and finds a DW whose byte 0 has Fmt 111 (a
reserved code), it stops extracting TLPs and ignores the rest of the frame. A
frame is never padded beyond 60 bytes, and a frame that is 60 bytes or longer
ends at the last DW of its last TLP.

A TLP whose length runs past the end of its frame is cut at the frame end.
A good frame from a bridge never holds one.

A control frame is the header beat and one beat of 7 pad DWs, 60 bytes with
mac_tx_empty = 4. Its flags carry CTRL and any of NAK, INIT and INIT_ACK.

3.4 Frame acceptance
--------------------

The receiver discards a frame, counts it in CNT_RX_DISCARDS and ignores its
header in these cases:

* mac_rx_error on its eop beat, or a malformed frame (section 2.2), which also
  owes a NAK,
* EtherType other than ETHERTYPE, or destination other than the receiver's
  own MAC_SRC, which owes nothing.

Every other frame is good. The header of every good frame is used as
section 4 describes, whether or not its sequence number is accepted. The
source MAC of a received frame is not checked, and the session field of a
frame without INIT or INIT_ACK is checked only in the ANSWER state (section
4.5).

==============================
4. Link protocol
==============================

4.1 Sequence numbers
--------------------

Each direction numbers its sequenced frames with its own 12-bit sequence
number, starting at 0 after a link start. Comparisons are modulo 4096. A
received seq is later than the expected value when (seq - expected) modulo
4096 is 1 to 2047, and earlier when it is 2048 to 4095.
The sender keeps at most 128 frames unacknowledged. It starts a new frame
only while the replay ring has room for 17 body beats.

4.2 Receiving
-------------

A good sequenced frame is handled by its sequence number (seq) against the
receiver's expected value (expected):

=========================  ===========================================================================
Case                       Outcome
=========================  ===========================================================================
seq = expected             accepted: TLPs extracted, expected incremented, an ACK owed, counted in
                           CNT_RX_FRAMES
seq earlier (duplicate)    discarded and counted, an ACK owed again
seq later (gap)            discarded and counted, a NAK owed
any, in INIT state         discarded, and counted if sequenced (section 4.5)
other session, in ANSWER   discarded, and counted if sequenced (section 4.5)
=========================  ===========================================================================

Only one NAK is sent for each gap. Once a header with the NAK flag has been
sent, no new NAK is owed until a frame has been accepted. A bad frame (section
3.4) owes a NAK under the same rule, except in the INIT state, where it owes
nothing. It is owed when the frame store discards
the frame, ahead of good frames stored before it, so the NAK can carry an
acknowledgement that does not yet count them. An owed NAK is withdrawn when a
frame is accepted before a header has carried it.

4.3 Acknowledgement
-------------------

Every header carries the receiver's current expected value as its
acknowledgement. An acknowledgement n confirms every frame with seq earlier
than n. A header with the NAK flag and acknowledgement n also asks for replay
from n. The sender takes an acknowledgement only if it lies between its last
acknowledgement and its next sequence number, and ignores any other value.
When an ACK or NAK has been owed for ACK_DELAY core cycles and no header has
carried it, a control frame carries it. The acknowledgement sent never goes
backwards.

While pcie_tx_ready and mac_tx_ready stay high, an accepted frame is
acknowledged on mac_tx within 300 ns of its last beat on mac_rx, plus the
excess of ACK_DELAY over its reset value. The path
takes about 100 ns at most: the skid and the frame store commit (about 8 ns),
reading up to 32 stored beats (28 ns), ACK_DELAY (21 ns), a frame being sent
(24 ns) and the transmit FIFO (20 ns).

4.4 Replay
----------

The sender replays on a NAK, or when the oldest unacknowledged frame has
waited REPLAY_TIMEOUT core cycles without the acknowledgement moving. A replay
resends every unacknowledged frame in order, from n after a NAK and from the
oldest after a timeout, with its original sequence number and body and a
freshly built header (current acknowledgement, NAK and INIT_ACK flags,
session). A frame being sent when the replay is requested is finished first,
and the replay starts at the next frame boundary. New sequenced frames wait
until the replay has ended. Each replay counts once in CNT_REPLAYS. A NAK
or timeout that finds nothing unacknowledged is ignored.

4.5 Link start and session
--------------------------

Each bridge is in one of three link states. The rules below were checked in
the replay model (see :doc:`protocol_models`), with core resets and a
power-on at either end at any point of a link start. They rely on frames in
each direction arriving in the order they were sent, with loss allowed, which
a point-to-point Ethernet path and the receive frame store give.

======  ================================  ==========================================  ==============================
State   Entered                           Sends                                       Left
======  ================================  ==========================================  ==============================
INIT    core reset, or an INIT_ACK of     an INIT control frame once the settings     INIT_ACK adopted: UP.
        another start                     are loaded, then every 1024 core cycles.    INIT answered: ANSWER
                                          Nothing sequenced
ANSWER  INIT answered                     an INIT_ACK control frame at once and       first good frame of its own
                                          every 1024 core cycles, INIT_ACK in every   session without INIT: UP.
                                          header. Nothing sequenced                   INIT_ACK at the lower end:
                                                                                      INIT
UP      as above                          everything, without INIT flags              INIT answered: ANSWER.
                                                                                      INIT_ACK of another session:
                                                                                      INIT
======  ================================  ==========================================  ==============================

Every header carries the sender's session in byte 15 bits 3:0. An INIT_ACK
also carries, in bits 7:4, the session of the INIT that it answers (the
echo). pcie_rx_ready is low in the INIT state. The acknowledgement and NAK
fields of frames that carry INIT or INIT_ACK are ignored.

A good frame is handled by the link state and the frame's flags as the table
below gives. The higher end is the bridge whose own MAC_SRC is above the
source MAC of the frame, and the lower end is the other one. The session of a
frame is compared with the bridge's own session.

======  ===============================  ===================================  ===================================
State   INIT                             INIT_ACK                             Frame without INIT or INIT_ACK
======  ===============================  ===================================  ===================================
INIT    higher end: answered as a new    adopted if its echo equals the       discarded whole, and counted if
        start, whatever its session.     bridge's session, otherwise          sequenced
        Lower end: ignored               ignored as a stale repeat
ANSWER  own session: answered as a new   higher end: ignored. Lower end:      own session: UP, then handled
        start, because the far end       back to INIT, because both ends      normally. Another session:
        adopted the answer and was       answered                             discarded whole, and counted if
        reset since. Another session:                                         sequenced
        answered again with the same
        session, with no new session,
        restart or abort
UP      answered as a new start          own session: a frame without INIT    handled normally (sections 4.2 to
                                         is owed within ACK_DELAY. Another    4.4)
                                         session: back to INIT, because it
                                         answers a start that the bridge
                                         has left
======  ===============================  ===================================  ===================================

A bridge that answers an INIT as a new start does the following:

1. it restarts both sequence numbers (next seq 0, expected 0) and empties
   its replay ring,
2. it ends every outstanding read with a Completer Abort completion (section
   5.4),
3. it takes a new session, its own plus 1, or plus 2 if its own plus 1 equals
   the session in the INIT (modulo 16), so that the new session differs from
   the old session of both ends. A bridge whose session was cleared by a
   power-on, and that has taken no session since, takes the session in the
   INIT plus 1 instead, because the far end still holds the latest session
   of the link,
4. it enters the ANSWER state.

The restart is applied between frames. A sequenced frame whose header has
already left is finished with its old sequence number and session, takes no
further TLP after the one under way, and is not kept. A frame still being
filled, whose header has not left, is dropped whole. TLPs in these frames
and in the replay ring are lost, posted TLPs included. TLPs taken on pcie_rx
but not yet placed in a frame are sent after the restart.

Reads still in the non-posted queue, and a read in the splitter that has not
yet taken a tag, are not outstanding. They are split after the restart under
the new session.

A bridge that adopts an INIT_ACK takes the new session, restarts both
sequence numbers, enters the UP state, and sends a frame without INIT within
ACK_DELAY, a control frame if no other frame is ready. A bridge that goes
back to INIT restarts both sequence numbers, empties its replay ring and ends
every outstanding read with Completer Abort, as when it answers, but keeps its
session. It sends INIT at once.

An INIT answered again in the ANSWER state does not restart the periodic
INIT_ACK, which keeps its own 1024-cycle period, so it can follow such an
answer within a few ns. Whether a bad frame received in the ANSWER state draws
a NAK is free. The far end recovers it by a later NAK or by its replay
timeout.

After a core reset of either end, at any point and also during a link start,
the link starts again under these rules. The same holds for a power-on of one
end while the other keeps running, provided the power-on lasts longer than a
fabric round trip (see :doc:`integration`, section 2).

The session number survives a core reset, because two ends that both
restarted from 0 could agree on a session equal to the old one. It is
cleared only while apb_rst_n is low and the core has not loaded its settings
since its own last reset, as at power-on, when both ends start from session
0 and their first link start leaves them on session 1. An APB reset alone
keeps it, because outstanding reads carry it in their tags. After a link
start both ends hold the same session, and after a power-on of one end the
link's next session follows the latest one that either end has used.

4.6 Fabric tags
---------------

Every sub-request carries a 10-bit fabric tag. Bits 9:6 hold the current
session and bits 5:0 the slot, 0 to NUM_TAGS - 1. A fabric completion is
dropped and counted in CNT_UNKNOWN_TAG when its tag holds another session,
its slot is not outstanding, its sub-request has already received all its
data or an error, its read has been ended by a link restart (also when its
frame was accepted just before the INIT), or its payload would run past the
end of its sub-request. This holds across a power-on of either end, because
the powered-on end takes its next session from the far end (section 4.5).
The session has 4 bits, so a completion delayed across 16 link starts would
not be recognised as stale.

==============================
5. TLP rules
==============================

5.1 TLP classes
---------------

The bridge treats the TLPs it receives by their Fmt and Type:

========================================  ========================  =============================================
TLP                                       Fmt, Type                 Handling
========================================  ========================  =============================================
Memory read (MRd), 3DW and 4DW            000/001, 00000            egress: split into sub-requests (5.2).
                                                                    ingress: passed through as non-posted
Memory write (MWr)                        010/011, 00000            passed through, posted
Completion (Cpl, CplD)                    000/010, 01010            egress: passed through. ingress: to the
                                                                    reorder buffer (5.3)
Any other TLP                             any                       passed through unchanged, ordered as posted
========================================  ========================  =============================================

TLPs with TD set pass unchanged and their digest is not checked. The digest
of a fabric completion is dropped in the reorder buffer, because the bridge
builds its own completions, with TD 0. TLP prefixes and TLPs longer than 528
bytes (512 bytes of payload behind a 4DW header) are not supported, and the
controller must not present them.

5.2 Read splitting
------------------

An MRd covering bytes [start, start + count) is cut at every 256-byte address
boundary. Sub-request k covers its part up to the next boundary, so every
sub-request is at most 256 bytes and at most 64 DWs. A read of 4096 bytes,
which cannot cross a 4 KB boundary and so starts on one, becomes 16
sub-requests. Each sub-request is an MRd with these fields:

===================  =============================================================================
Field                Value
===================  =============================================================================
Fmt                  4DW (001) if its address is 4 GB or above, otherwise 3DW (000)
Length               DWs covered, 1 to 64
First DW BE          the original's First DW BE if it holds the original's first DW, the
                     original's Last DW BE if its only DW is the original's last, otherwise 1111
Last DW BE           0000 if it is one DW, the original's Last DW BE if it holds the original's last
                     DW, otherwise 1111
Requester ID         BRIDGE_ID
Tag                  fabric tag {session, slot}
TC, Attr             copied from the original (Attr with all three bits)
AT, EP, TH, PH       copied from the original
TD                   0, because no digest follows
Address              first DW of its part
===================  =============================================================================

Every other header bit is zero. A read must not cross a 4 KB address
boundary, as PCIe requires, and the splitter keeps the address bits above
bit 11 of the original.

A slot is taken from a free list for each sub-request. When none is free the
splitter waits, and reads wait behind it while posted TLPs and completions
pass. The original's requester ID, 10-bit tag and RO and NS attributes are
written to the tag table at the first sub-request's slot. Sub-requests of one
read leave in address order, and reads leave in the order they arrived.

5.3 Completions
---------------

Completions for the sub-requests return as fabric completions and are
released on pcie_tx in address order for each original read. A completion is
sent under a header as soon as data for it has arrived (cut-through), and the
header covers only bytes of fabric completions already accepted from released
frames. Bytes of a later fabric completion go out under a new header.

A completion covers bytes of more than one sub-request only when each
following sub-request has received all its data before the completion
builder plans its header.
Every completion except the last of a read ends on a 64-byte address boundary
(the read completion boundary), and none carries more than MAX_PAYLOAD bytes.
The first completion of a read starts at the read's first enabled byte. A
completion spans at most two sub-requests, and within that it is never cut
shorter than these rules require when all its data is present as the
completion builder plans its header. A header can be planned well before
its completion starts on pcie_tx, while pcie_tx is busy or stalled, and it is
sent unchanged, so a completion can go out shorter than the data present by
then.

Each fabric completion must end on a 32-byte address boundary or at the end
of its sub-request, because the reorder buffer writes whole beats. A far host
that splits completions only at its read completion boundary (64 or 128
bytes), as PCIe requires, meets this.

The bridge builds each completion header from the tag table, the per-tag
state and BRIDGE_ID:

===================  =============================================================================
Field                Value
===================  =============================================================================
Fmt, Type            CplD (010, 01010), or Cpl (000, 01010) for an error completion
TC                   from the latest fabric completion of its first sub-request, or the read's
                     own TC for an abort before any completion arrived
Attr                 RO and NS from the tag table, IDO 0
EP                   1 if it covers data of a sub-request that had received a poisoned fabric
                     completion when the header was planned (section 5.4), 0 for Cpl
Length               DWs of data carried
Completer ID         BRIDGE_ID
Status               000 (SC), or the failing status for an error completion
BCM                  0
Byte Count           bytes remaining in the original read from this completion's first byte
                     (4096 is sent as 0)
Requester ID, Tag    from the tag table, with tag bits 9 and 8 in the T9 and T8 fields
Lower Address        bits 6:0 of the address of its first byte
===================  =============================================================================

Fabric completions are matched by fabric tag alone. Their requester ID is
not checked. A zero-length read (one DW with First DW BE 0000) is sent as one
sub-request and completed with one DW and a Byte Count of 1.

5.4 Errors and aborts
---------------------

A fabric completion with a status other than SC ends its original read with
one completion without data and with that status. Its Byte Count and Lower
Address give the first byte not yet delivered. Data already received for
lower addresses may be sent before it or dropped, and that order is free. No
completion of the read follows it. Each tag of the read stays allocated
until its own final fabric completion has arrived and been written into
the reorder buffer, so that no late completion can meet a reused tag, and
then returns to the free list. A tag whose sub-request had already completed returns at once. A
fabric completion is final when it ends its sub-request's byte count or has a
status other than SC.

A poisoned fabric completion (EP set) is carried as data. EP is kept for
each sub-request, so every completion that covers data of a sub-request
which had received a poisoned fabric completion before its header was planned has
EP set, even where its own bytes came from a clean one.

When a bridge answers INIT, every outstanding original read ends with one
Completer Abort completion (Cpl, status 100) under the same rule, even when
part of its data has already been sent, and its tags are freed once every
completion that the reorder unit had taken for them has been written. The far end has lost
those sub-requests, so no fabric completion will follow,
and any that does carries the old session. No sub-request of such a read
leaves after the restart. One not yet in a frame is discarded, and a frame
being filled that may hold one is dropped (section 4.5).

5.5 Ordering
------------

In egress, posted TLPs, completions and other pass-through TLPs keep their
order among themselves. A sub-request never leaves before a posted TLP that
was accepted on pcie_rx before its original read, but it may pass a
completion. Posted TLPs and completions
may pass reads that wait in the queue or for a tag.

In ingress, pass-through TLPs (posted, reads and others) keep their order
among themselves. A completion is not started before every posted TLP that
was extracted before the latest fabric completion that it covers has been
sent, unless that fabric completion had RO set. Posted TLPs are never held
behind a completion that waits for data, but they may wait for a completion
that is already being sent.

A Completer Abort completion does not wait for posted TLPs, and its order
against them is free. Both rules hold however many posted TLPs pass while a
read or a completion waits.

==============================
6. Registers
==============================

6.1 Register map
----------------

The registers are 32 bits wide at byte addresses in the APB domain. Bits not
listed read 0 and ignore writes. The map is:

=======  ================  ======  ============  ==============================================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  ==============================================================
0x000    ID                RO      0x7EB00100    block identifier
0x004    MAC_DST_LO        RW      0x00000002    destination MAC bits 31:0
0x008    MAC_DST_HI        RW      0x00000200    destination MAC bits 47:32 in 15:0
0x00C    MAC_SRC_LO        RW      0x00000001    own MAC bits 31:0
0x010    MAC_SRC_HI        RW      0x00000200    own MAC bits 47:32 in 15:0
0x014    ETHERTYPE         RW      0x000088B5    15:0
0x018    MAX_PAYLOAD       RW      0x00000001    1:0, 0 = 128, 1 = 256, 2 = 512 bytes, 3 is stored as 2
0x01C    MAX_FRAME_BEATS   RW      0x00000012    4:0, header included, stored clamped to 4..18
0x020    ACK_DELAY         RW      0x00000018    7:0, core cycles, 0 acts as 1
0x024    REPLAY_TIMEOUT    RW      0x00000800    15:0, core cycles
0x028    BRIDGE_ID         RW      0x00000100    15:0, requester and completer ID
0x030    SNAPSHOT          WO      0x00000000    any write copies the counters, reads 0
0x034    STATUS            RO      0x00000000    bit 0 link up, bit 1 settings loaded, 11:4 tags in use,
                                                 19:16 session
0x040    CNT_TX_FRAMES     RO      0x00000000    new sequenced frames sent, not replays
0x044    CNT_RX_FRAMES     RO      0x00000000    sequenced frames accepted
0x048    CNT_REPLAYS       RO      0x00000000    replays started
0x04C    CNT_NAKS_SENT     RO      0x00000000    headers sent with the NAK flag
0x050    CNT_RX_DISCARDS   RO      0x00000000    frames discarded (bad, malformed, wrong address, duplicate,
                                                 out of order, sequenced during INIT)
0x054    CNT_UNKNOWN_TAG   RO      0x00000000    completions dropped as stale or unknown (section 4.6)
0x058    CNT_RX_ERRORS     RO      0x00000000    pcie_rx TLPs dropped for pcie_rx_error, counted when the TLP
                                                 leaves the pcie_rx skid, behind the TLPs ahead of it
0x05C    CNT_READS         RO      0x00000000    original reads taken from the non-posted queue
=======  ================  ======  ============  ==============================================================

Every other address is unmapped. A read of an unmapped address returns 0
with apb_pslverr, and a write to it or to a read-only register has no effect
and returns apb_pslverr.

6.2 Access
----------

Outside an APB reset every access has exactly one wait state, because the
slave registers the bus before decoding it, so apb_pready is high in the
second cycle of the access phase. A write to SNAPSHOT instead holds apb_pready low until the copy
is complete, which takes a few cycles of each clock and lasts until the end
of a core reset in progress. MAX_PAYLOAD and MAX_FRAME_BEATS store the clamped value and read
it back. Every other field reads back as written (ACK_DELAY written as 0
reads 0). The reset
defaults of MAC_DST and MAC_SRC are the same at both ends of a link, so at
least one end must be programmed before the link can come up.

6.3 Settings
------------

The settings (every RW register) are held in the APB domain and sent to the
core as one bundle through a four-phase handshake after every write, after a
core reset and after an APB reset. The last value written always follows.
STATUS bit 1 (settings loaded) is set once the core has taken its first
bundle after a core reset, and an APB reset leaves it set. After a core
reset alone this takes at most about 46 ns from the end of the reset,
whatever its length. It takes 35 to 46 ns when the APB side is idle, and 3
to 4 ns when a bundle is already waiting, as after a setting written during
the reset. Until the reload is done, received frames are checked against the
reset values of MAC_SRC and ETHERTYPE, and no header changes the link state,
so a frame addressed to a programmed MAC_SRC is discarded and counted in
CNT_RX_DISCARDS, and an INIT is not answered. The core takes no bundle while
apb_rst_n is low, so after a reset of both domains the first bundle is taken
at most about 42 ns after the later of the two releases, and sooner when
apb_rst_n rises first.
Each unit applies a new value at a boundary:

===============  ==========================================================================
Setting          Applied
===============  ==========================================================================
MAC_DST          at the next header beat built, replayed frames included
MAC_SRC          at the next header beat built and the next frame checked
ETHERTYPE        at the next header beat built and the next frame checked
MAX_PAYLOAD      at the next completion header built
MAX_FRAME_BEATS  at the next frame start
ACK_DELAY        at the next ACK or NAK owed
REPLAY_TIMEOUT   at the next start of the replay timer
BRIDGE_ID        at the next sub-request and the next completion header built
===============  ==========================================================================

Writes that follow each other closely may reach the core in one bundle, and
the order in which fields of one bundle take effect is free. A MAC address
takes two writes, so frames sent or checked between them use a mixed address
and are discarded by one end and recovered by replay. The addresses are meant
to be set before the link is used.

6.4 Counters and status
-----------------------

The counters are 32 bits in the core domain, wrap, and are cleared only by a
core reset. A write to SNAPSHOT copies all eight into the counter registers
at one core cycle, so they read as a consistent set. An event in the cycle of
the copy is counted in that snapshot or the next, never lost. The counter
registers read 0 after an APB reset until the next snapshot. STATUS is
refreshed continuously through a handshake of its own, about every five
apb_clk cycles, and lags the core by that much. A core reset clears link up,
settings loaded and tags in use in STATUS within four apb_clk cycles of
core_rst_n falling, and the session field keeps its value.

==============================
7. Meeting points
==============================

The table gives the outcome, or states that the order is free, wherever two
requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two completions to one tag in consecutive cycles
     - Both are taken, in consecutive cycles, and the second sees the first's
       update through the bypass. No stall.
   * - One sub-request returned in several fabric completions
     - Taken in the order of the link, which for one request is address
       order. Each is released under its own header if the first has already
       started, or merged if all have arrived before the completion builder
       plans the header.
   * - Sub-requests of one read completed out of order
     - Held in their slots and released in address order.
   * - Completions of different reads
     - Released as their data allows. The order between reads is free.
   * - Reorder buffer read and write in one bank in one cycle
     - The read goes first and the write waits in the two-entry write skid. A
       read of a beat still in the skid takes it from there. A beat is never
       read before it is written. When the skid is full, completion intake
       stalls for a cycle, which can hold mac_rx through the frame store. No
       beat is lost or reordered.
   * - NAK or timeout while a new frame is being sent
     - The frame is finished, then the replay starts at the next boundary.
       New frames wait until the replay ends.
   * - NAK during a replay
     - The replay stops at the next frame boundary and starts again from the
       new NAK's sequence number.
   * - ACK during a replay
     - Acknowledged frames are released from the ring. Whether the replay
       still resends a frame acknowledged after it began is free, and the
       receiver discards such a frame as a duplicate.
   * - ACK owed while frames are sent
     - It rides in the next header. A control frame is sent only if
       ACK_DELAY passes with no header leaving.
   * - Replay, control frame and new frame ready at one boundary
     - A replay goes first, then a control frame for the link start, then a
       new frame. An owed ACK rides in the new frame's header if one can
       start, and otherwise goes in a control frame.
   * - Duplicate and new frame with one sequence number
     - Only the frame whose seq equals the expected value is accepted.
   * - Egress posted or completion against a waiting read
     - The posted TLP or completion passes.
   * - Pass-through TLP and eligible sub-request at one TLP boundary of the
       frame builder
     - Taken alternately when both are ready.
   * - Egress read against an earlier posted TLP
     - The read's sub-requests leave after it.
   * - Ingress completion against an earlier posted TLP
     - The completion leaves after it, unless the fabric completion had RO
       set, in which case the order is free.
   * - Ingress posted TLP against a completion waiting for data
     - The posted TLP leaves first. It waits only for a completion already
       being sent.
   * - Ingress read against an earlier posted TLP
     - The read leaves after it.
   * - Completion and pass-through TLP ready at pcie_tx
     - Taken round robin at TLP boundaries, within the ordering rules of
       section 5.5. A TLP once started is sent to its eop.
   * - INIT answered while a frame is being sent or filled
     - A frame whose header has left is finished and not kept. A frame
       whose header has not left is dropped with its TLPs (section 4.5).
   * - INIT answered while a TLP is taken on pcie_rx
     - The rest of the TLP is taken (section 2.3), so a frame that carries
       it ends and the INIT_ACK follows at that frame boundary.
   * - Core reset of either end during a link start
     - The link starts again under the rules of section 4.5, whatever the
       two sessions are.
   * - Slot freed and taken again
     - A slot returns to the free list only after its last fabric completion
       has been accepted and written (section 5.4), so no completion or write
       of the old sub-request can follow. Completions of an earlier session
       are dropped.
   * - Counter event in the cycle of a snapshot
     - Counted in that snapshot or the next.
   * - APB write during traffic
     - Applied at the boundary of section 6.3. A TLP or frame already started
       is finished with the old value.
   * - APB access during a core or eth reset
     - Completes normally. Settings written then reach the core by the reload
       after the core reset. A SNAPSHOT write completes when the core is out
       of reset and copies the cleared counters.
   * - APB access during an APB reset
     - Not taken while the domain is in reset, which lasts until the third
       apb_clk edge after apb_rst_n rises. apb_pready stays low, and an
       access still in progress then completes once the domain is out of
       reset, against the reset values.
   * - APB access in the first cycle after a reset
     - After an APB reset, held as above and then completed against the
       reset values. After a core or eth reset, completes normally, and
       after a core reset STATUS shows bit 1 clear until the reload is done
       and bit 0 clear until the link is up.
   * - Setting changed while the core domain is in reset
     - Held in the register file and loaded with the rest after the reset.
