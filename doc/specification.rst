.. ============================================================================
.. doc/specification.rst : plan and specification of the bridge
.. ============================================================================

==============================
Tarragon-PEB specification
==============================

Tarragon-PEB is a PCIe Gen5 x8 to 200GbE TLP encapsulation bridge, one of the
port bridges of a disaggregation switch. It is a flat block named
``tarragon_peb`` in ASAP7, clocked at 1.125 GHz, with nine SRAM macros. It was
planned at about 50,000 instances, and its first full-size synthesis is about
2.6 times that (section 6.1). Everything seen at its ports and registers is specified
in :doc:`interface`, the notes for chip integration are in :doc:`integration`,
and the design review of this plan is kept in :doc:`design_review`. The
protocol models and their results are described in :doc:`protocol_models`.

==============================
1. Design
==============================

1.1 Normal operation
--------------------

The bridge carries transaction-layer packets (TLPs) between a PCIe
controller's 256-bit transaction-layer stream and a MAC's 256-bit client
stream. Both streams are valid/ready with framing sidebands.

In the egress direction, TLPs arrive on ``pcie_rx``. Memory reads are queued
and cut by the read splitter into fabric sub-requests of at most 256 bytes,
each aligned to a 256-byte address boundary and carrying a fabric tag from a
free list. Posted writes, completions and every other TLP go straight to the
frame builder and pass reads that wait for a tag. The frame builder packs TLPs
DW-dense behind a one-beat Ethernet and transport header, and every frame
that carries TLPs takes the next sequence number. Each frame body is kept in
the replay buffer until the far end acknowledges it, and the frames cross to
eth_clk through the transmit FIFO to ``mac_tx``.

In the ingress direction, frames arrive on ``mac_rx`` and are stored whole in
the receive frame store. A frame is passed to the core side only after the
MAC has ended it without error. The frame receiver checks its address and
sequence number, uses its acknowledgement, owes an ACK or NAK in return, and
extracts its TLPs. Completions of the bridge's own sub-requests go to the
completion reorder unit, which stores their data by address in one 256-byte
slot per tag. The completion builder releases the data of each original read
in address order as it arrives and sends it on ``pcie_tx`` under completion
headers rebuilt from the tag table and the per-tag state. Every other TLP
passes straight through to ``pcie_tx``.

Both directions move one 256-bit beat per core cycle, less one bubble for
each frame header. Configuration and counters are held in APB registers.

1.2 Link
--------

The two bridges at either end of a fabric path run a go-back-N protocol. Every
frame header carries the sender's cumulative acknowledgement of the other
direction. When an acknowledgement has been owed for ACK_DELAY core cycles
with no frame to carry it, a header-only control frame is sent, which takes
no sequence number and is never kept for replay. A NAK, or REPLAY_TIMEOUT
without progress, resends every unacknowledged frame in order with a freshly
built header. After a core reset a bridge starts the link again with INIT
control frames. The end that answers takes a new session number, different
from the old session of both ends, and the restarted end adopts it. The
session also marks every fabric tag, so that completions of reads issued
before the restart are recognised as stale. The frame format and the protocol rules are given in
:doc:`interface`, sections 3 and 4.

1.3 Parameters
--------------

NUM_TAGS, the number of outstanding fabric sub-requests, is the only sizing
parameter, and values from 48 to 64 are accepted. It is set to 48, the value
that brings the instance count nearest the planned 50,000 (section 6.1). At
48 the read bandwidth at a 600 ns round trip is 20.5 GB/s, slightly under the
line's 21.3 GB/s ceiling for read data (section 11.3). The testbench never
overrides it.

==============================
2. Clocks and modes
==============================

The block has four clocks. Their port names are also their SDC names.

=========  =================================================  =========  =========  ==========================================
Clock      Source                                             Frequency  Period     Contents
=========  =================================================  =========  =========  ==========================================
core_clk   core PLL, shared with the PCIe transaction layer   1.125 GHz  888.9 ps   TLP processing, replay and reorder
                                                                                    buffers, tag table, core side of both FIFOs
eth_clk    MAC PLL, asynchronous                              850 MHz    1176.5 ps  MAC client ports, eth side of both FIFOs,
                                                                                    storage of the receive frame store
apb_clk    fabric, asynchronous                               100 MHz    10 ns      APB slave and register file
scan_clk   tester                                             100 MHz    10 ns      every register in shift mode
=========  =================================================  =========  =========  ==========================================

Each domain root has a clock multiplexer (``peb_clock_mux``) that selects
scan_clk while test_mode is high. Every clock gate is a ``peb_clock_gate``
around the ICG cell, with its test enable on scan_en, so that every register
shifts. Coarse gates are written in the RTL for each SRAM group (replay RAMs,
reorder RAMs, tag table). Gates that synthesis infers use
the same cell and the same test-enable connection.

The domains exchange data only through these crossings:

* the transmit FIFO (core to eth) and the receive frame store (eth to core),
  both with Gray-coded pointers and flop storage,
* the settings bundle (apb to core) and the counter and status copies (core
  to apb), each held stable by a four-phase handshake,
* reset and level signals through two-flop synchronizers (``peb_sync``).

The block has two modes. The locked limits use these names.

======  =========  =======  ========================================
Mode    test_mode  scan_en  Clocks timed
======  =========  =======  ========================================
func    0          0        core_clk, eth_clk, apb_clk
shift   1          1        scan_clk through each domain's multiplexer
======  =========  =======  ========================================

The implementation SDC leaves test_mode and scan_en free, so that the shift
paths also get hold repair. The sign-off SDC of each mode holds them by case
analysis. Scan capture is not a timed mode.

==============================
3. Resets
==============================

3.1 Reset scheme
----------------

Each domain has its own active-low reset input (core_rst_n, eth_rst_n,
apb_rst_n). The ASAP7 scan flop has no asynchronous reset, so every register
has a synchronous reset driven from a three-stage synchronizer
(``peb_reset_sync``) in its own domain. The synchronized reset therefore
asserts on the third edge of the domain's clock after the input falls and
releases on the third edge after it rises. The clock of a domain must run for
the whole of its reset. test_mode holds every synchronized reset inactive.

No port accepts a transfer while the logic behind it is in reset. The ports
reach the levels below by the fourth edge of their own clock after the reset
input falls, and hold them until the release shown. Because either side's
reset clears both sides of each FIFO, a core reset also reaches the MAC ports,
by the tenth eth_clk edge.

===========  =========================================  ===================================================
Reset        Ports held                                 Released
===========  =========================================  ===================================================
core_rst_n   pcie_rx_ready low, pcie_rx_np_stop high    when the settings are reloaded and the link is up
core_rst_n   pcie_tx_valid low, mac_rx_ready low        at the end of the reset
core_rst_n   mac_tx_valid low, a frame in progress      at the end of the reset
             left without eop
eth_rst_n    mac_rx_ready low, mac_tx_valid low         at the end of the reset
apb_rst_n    apb_pready low, an access is held          at the end of the reset, when a held access
                                                        completes
===========  =========================================  ===================================================

A transfer made between the reset input falling and the ports reaching these
levels is lost with the rest of that domain's state. The exception is mac_rx
during a core reset, whose port registers and skid are in the eth domain and
keep the beats they hold (section 3.2).

3.2 Reset of one domain alone
-----------------------------

A core reset alone clears every core register, including the counters, the
per-tag state, the replay ring pointers and the link state, but not the
session number (see :doc:`interface`, section 4.5). The core sides of both
FIFOs are cleared, and the eth sides follow through their synchronizers. The
mac_rx port registers and skid keep their beats through a core reset, so a
frame whose first beat they hold is received after the reset, in the INIT
state. Beats they hold from the middle of a frame are dropped as beats
outside a frame. A frame that the clear cuts on mac_tx ends without eop, and
the far end's frame store discards it as a bad frame when the next sop arrives. Outstanding reads of the local
host are lost, and the host's completion timeout ends them. After the reset
the core loads every setting from the APB register file through the
settings handshake, then sends INIT until the far end answers. pcie_rx_ready
stays low until both are done. The far end, on answering the INIT, ends its
own outstanding reads with Completer Abort.

An eth reset alone clears the transmit FIFO and the receive frame store on
both sides. The core state is kept. Frames lost in the FIFOs are recovered by
the replay protocol, through a NAK for the gap or through the replay timeout.
To keep the streams whole, the core side of each FIFO is cleared at a frame
boundary. The transmit side drops the rest of a frame cut by the reset and
resumes with the next header beat. The receive side finishes reading a frame
that was already committed, because TLPs of that frame may already be on
pcie_tx. Its read side then stays cleared until the cleared frame counts
have reached it through their own synchronizers, so a count from before the
reset is never taken for a new frame. A frame cut on mac_tx or mac_rx by the
eth reset itself is left unfinished at the port, so the MAC client must be
reset with it. The eth domain holds no settings.

An APB reset alone returns the register file to its reset values, and these
values are sent to the core as if they had been written. The core counters
are not cleared, and the counter registers read 0 until the next snapshot.
Note that an APB reset in mid-traffic therefore changes the MAC addresses,
EtherType and limits in use to their reset values.

A reset of every domain together is the normal power-on case. It clears the
session number, which only an APB reset overlapping a core reset does. The order in which the inputs are
released is free.

3.3 Minimum reset lengths
-------------------------

Each reset input must stay low long enough for its own synchronizer, for the
other side of every FIFO that it clears, and for any handshake in flight to
settle. The lengths below are given in cycles of the slowest clock involved.

===========  ===================================  ===============================================================
Reset        Minimum low time                     Reason
===========  ===================================  ===============================================================
core_rst_n   16 eth_clk cycles (18.8 ns, 22       the FIFO clear and its echo back to core (6 eth and 3 core cycles,
             core_clk cycles)                     about 10 ns), and one apb_clk period plus setup (10 ns) for the
                                                  APB side of the snapshot and STATUS handshakes to see it
eth_rst_n    16 eth_clk cycles (18.8 ns)          the FIFO clear and its echo back to eth (6 core and 3 eth cycles,
                                                  about 9 ns)
apb_rst_n    4 apb_clk cycles (40 ns)             3 cycles to assert and one cycle of reset for the register file
===========  ===================================  ===============================================================

A FIFO side that is reset holds its ready or valid low at once, but clears
the Gray values it publishes only when its reset has been echoed back from
the other side, so that a running side never reads a pointer jump as data.
A settings or snapshot handshake in flight when either end is reset is
withdrawn and started again once both sides are out of reset. The settings
reload after a core reset completes at most about 46 ns after the reset
ends, so it needs no extra reset length. The reset takes three core_clk
edges to release. The core's reload request then takes three to four
apb_clk cycles to be seen on the APB side and answered with a bundle, which
the core takes on the third core_clk edge after that.

The APB side of the settings handshake, including the bundle it holds, is
undefined at power-on until the APB reset reaches it, which can be later
than the end of the core reset. apb_rst_n therefore also enters a
three-stage synchronizer in the core domain. While it shows the APB domain
in reset, and afterwards until the request from the APB side has been seen
low, the core takes no bundle. This holds for any release order and needs
no extra reset length.

==============================
4. Units and pipeline
==============================

The RTL has one module per file, each with the prefix ``peb_``. The units and
their domains are listed below.

=========================  ======  ======================================================================
Unit                       Domain  Function
=========================  ======  ======================================================================
peb_pcie_rx_port           core    port registers and two-entry skid buffer of pcie_rx
peb_tlp_classifier         core    header decode, non-posted queue of 16 headers, pcie_rx_np_stop,
                                   posted stamps, steering of reads to the splitter
peb_read_splitter          core    256-byte sub-requests, tag allocation, tag table write, per-tag
                                   initial state
peb_frame_builder          core    DW-dense packing of TLPs into frame bodies, padding, read ordering
                                   behind earlier posted TLPs
peb_replay_buffer          core    512-beat replay ring, header beat build, ACK/NAK use, go-back-N replay
peb_link_control           core    INIT state, session number, link restart
peb_frame_receiver         core    address and sequence checks, ACK and NAK owed, TLP extraction
peb_completion_reorder     core    per-tag completion state (one-cycle read-modify-write loop), reorder
                                   buffer writes with a two-entry write skid
peb_completion_builder     core    cut-through release in address order, completion headers, merge and
                                   split, tag release
peb_pcie_tx_port           core    output registers of pcie_tx, round-robin choice between completions
                                   and pass-through TLPs at TLP boundaries, count of posted TLPs sent
peb_byte_realigner         core    staged DW rotator used by the builder, receiver and completion builder
peb_async_fifo             both    transmit FIFO, 8 entries
peb_frame_store            both    receive frame store, 32 entries, commit and rewind on the write side
peb_mac_tx_port            eth     output registers of mac_tx
peb_mac_rx_port            eth     port registers and two-entry skid buffer of mac_rx
peb_apb_regs               apb     register file, settings handshake, counters and snapshot, STATUS
common modules             any     peb_skid_buffer, peb_link_skid, peb_settings_sync, peb_capture_sync,
                                   peb_counter_bank, peb_round_robin_pick
wrappers                   any     peb_sram_256x128, peb_sram_64x28, peb_clock_gate, peb_clock_mux,
                                   peb_sync, peb_reset_sync
=========================  ======  ======================================================================

Every port that switches is registered next to its pin with no logic between
the pin and the register, with one exception. pcie_tx_ready and mac_tx_ready
drive the load enable of their stream's output registers through one
multiplexer and a buffer tree of about 265 loads, because an output register
that learns of a stall a cycle late either loses a beat or halves the rate.
That path is about 150 ps at SS. The input streams register their ready, so
each input port has a two-entry skid buffer.

The byte realigners follow the staged shifter of "Artificial neuron cell with
high precision and speed", section 3, with one stage for each bit of the DW
shift and a register between stages where timing needs one. TLPs are packed
on DW boundaries, so the shift is in DWs and has three stages.

The per-tag completion state is the hardest loop. Each completion reads its
tag's state, updates the received count, and writes it back, and the next
completion can carry the same tag. The tag is decoded one stage ahead, so the
NUM_TAGS-to-1 read of the state registers lies outside the loop. The loop
holds only the update logic and a bypass multiplexer that forwards the value
being written when the next tag matches, so completions to one tag are taken
in consecutive cycles. Besides what the tag table holds, each tag's state
holds the original request's remaining byte count and first-byte offset, the
completion status, the poisoned (EP) flag, the traffic class of the latest
completion and its posted stamp. The state is 73 bits per slot in the reorder
unit and 11 bits of release state in the completion builder, 5,376 flops at
64 slots.

==============================
5. Memories
==============================

The nine macros are kit fakeRAMs behind the project's wrappers. The instance
inside each wrapper is ``u_macro``.

=====================  ===============  ==============  ===========================================================
Instances              Macro            Size (um)       Use
=====================  ===============  ==============  ===========================================================
u_replay_ram0 to 3     fakeram_256x128  16.72 x 84.00   replay ring, 512 body beats in two banks
u_reorder_ram0 to 3    fakeram_256x128  16.72 x 84.00   reorder buffer, 64 slots of 8 beats in two banks
u_tag_table            fakeram7_64x28   14.63 x 6.00    requester ID (16 bits), tag (10) and attributes RO and NS (2)
                                                        of each original read, indexed by its first slot
=====================  ===============  ==============  ===========================================================

In each group of four, ram0 and ram1 hold bits 127:0 and 255:128 of bank 0,
and ram2 and ram3 those of bank 1. The bank is bit 0 of the beat address and
the row is the rest. In the reorder buffer the beat address is
{slot, address bits 7:5}, and data is stored at its absolute DW lanes.

The replay ring is written as frames leave and read only during a replay,
when no new frame is written, so one port per bank is enough. The reorder
buffer is written and read in the same cycle. Reads take priority, and a write
that meets a read in its bank waits in a two-entry write skid, from which a
read can also take its beat. Read data appears one cycle after the read and
is registered before any logic.

The SRAM views are typical only (0.7 V, 25 C). Their clock-to-output is
218 ps and their setup and hold are 50 ps on every pin. Sign-off derates the
macro arcs by 10% at every corner. Every figure in this document that rests on
these views is marked as an estimate. The kit's model of fakeram_256x128 ORs
writes into the word and fakeram7_64x28 has no model, so the project writes
its own models of both, in which a write replaces the word and the output
holds while ce_in is low.

==============================
6. Floorplan
==============================

6.1 Outline and size
--------------------

The outline is an L inside a square of side W. The MAC and PCS take the
northeast quarter (the notch) beside their SerDes. The west arm (NW and SW
quarters) and the south arm (SW and SE quarters) hold the block. The core is
the L inset by a margin m of 2.16 um (eight rows) on every edge, notch edges
included, so its area is (W - 2m)^2 - (W/2)^2.

W is set by 53% starting utilization of the core L. The cell area is taken
after the scan swap, because every DFFHQNx1 (0.292 um2) becomes an SDFHx1
(0.365 um2), and it includes one DLLx1 lockup latch (0.219 um2) for each of at
most three domain changes in each of 32 chains. It also includes the receive
frame store. The required core area is

   A_core = (A_cells + 0.073 N_flops + 0.219 N_lockup + A_macros) / 0.53

where A_cells is the synthesized cell area and A_macros = 8 x 1404.5 + 87.8 =
11,324 um2. The plan's estimate of 11,000 um2 of cells after the swap gives
A_core = 42,160 um2 and W = 242.9 um, which is rounded up to two rows
(243.0 um) so that the notch corner falls on a row edge. Each further
1,000 um2 of cells adds about 5 um to W.

The plan's estimate proved far too low. The first full-size synthesis (run
r01) counted 214,015 instances, 37,377 flops and 26,658 um2 of cells at
NUM_TAGS 64, because every enabled flop was mapped to a flop and a
multiplexer. With clock gates inferred by synthesis on every group of four or
more flops that share an enable, NUM_TAGS at 48 and a transmit FIFO of 8
entries (runs r06 and r07), the count is 132,225 to 140,855 instances and
18,458 to 19,920 um2 of cells. Most of it is flop storage of 256-bit beats
with its read multiplexers: the receive frame store (8,400 flops), the
per-tag state and reorder pipeline and the replay buffer's descriptors. By
the formula W is then 298.1 um and each arm 149 um wide. The floorplan stage
computes W from the netlist, so the outline follows the design as it
changes.

The floorplan stage first tries a polygon die with the L's six corners. If the
flow cannot carry it to GDS, the die is the square, the notch has no rows, and
a placement blockage and an obstruction on every routing layer cover it.

6.2 Macro row and channels
--------------------------

An arm is W/2 wide, 122 um at the plan's W and 146 um at W = 292.7 um, less
than two macro heights (168 um). The eight large macros therefore stand
along the south edge, and the logic uses the NW quarter, the band above the
macros and the gap between their two banks. The macro pins are on the west
face (M4), so each pair is one macro mirrored (MY, pins east) and one in R0
(pins west), facing a shared pin channel that holds 14.15 um of rows between
two 0.54 um macro halos. The channel holds the pair's interface registers and
hold buffers, and opens north into the band. The two pairs of a bank stand
back to back with no rows between them, because rows narrower than 14 um
beside a macro get no tap cells.

A pair is 2 x 16.72 + 15.23 = 48.7 um wide. The row is broken into two banks
of two pairs (97.3 um each) with 49 um of full-height logic between them,
right below the inner corner. The reorder bank ends at the x of the inner
corner (W/2 - m) and the replay bank is flush with the east core edge, both
on the south core edge. At W = 292.7 um the reorder bank starts at x = 46.8
um, which leaves 44.7 um of the south edge west of the row for the APB and
scan pins and the PCIe transmit port. The tag table is flush with the west core
edge, centred on y = W/2 and mirrored so that its pins face east into the
logic, between the splitter that writes it and the completion builder that
reads it. The west-edge pins leave its span free.

6.3 Regions and data flow
-------------------------

The floorplan follows the two streams. Egress enters on the west edge of the
NW quarter, is framed in the NW quarter, crosses the gap between the banks to
the replay pairs in the SE quarter, and leaves on the notch's west edge just
above the gap. Ingress enters on the notch's south edge, is stored in the band
below it, is checked in the gap, writes the reorder pairs in the SW quarter,
and leaves through the completion builder on the west edge of the SW quarter.
The regions are:

=========================================  =============================================================
Region                                     Contents
=========================================  =============================================================
NW quarter                                 pcie_rx port, classifier, splitter, frame builder, transmit
                                           FIFO next to the mac_tx pins
South row, west bank (SW quarter)          reorder macros, two pairs
South row, east bank (SE quarter)          replay macros, two pairs
Band above the east bank                   mac_rx port and receive frame store
Gap between the banks                      frame receiver, replay buffer logic
SW quarter above and west of the bank      reorder pipeline, per-tag state, completion builder, tag
                                           table, pcie_tx port, APB registers
=========================================  =============================================================

Placement density per region is read at the first global placement, and the
arrangement is revised from that picture and the congestion map.

The first arrangement had one unbroken row flush with the east edge, replay
pairs to the west and reorder pairs to the east. The SE quarter was then
joined to the rest of the block only by the band above the row, 60 um high
at W = 292.7 um. About 2,600 nets crossed that band's west end, the
completion builder's 4,254 nets to the reorder pipeline among them, and
global routing overflowed there (run r14: 1,302 edges after the trees, 257
on the placed design without trees). With the gap between the banks, the
same netlist placed without trees overflowed on one edge. With the banks
also swapped, so that the reorder pipeline, the completion builder and the
pcie_tx port share the SW quarter, it overflowed on five, and placed setup
slack improved from -102.4 ps to -6.3 ps (run r15).

6.4 Pins
--------

Pins sit on the edges named below. No pin faces a macro. Pins use M4 on
vertical edges and M5 on horizontal ones, on every fifth track at least
(0.24 um, above the 0.2 um floor), and keep 2 um from corners. A placeable
row lies within 5 um of every pin.

=======================================  =========  =============================================  ===========
Interface                                Pins       Edge                                           Edge needed
=======================================  =========  =============================================  ===========
pcie_rx (with pcie_rx_np_stop)           265        west, above the tag table                      64 um
core_clk                                 1          notch west edge, at the inner corner
pcie_tx                                  263        west, below the tag table                      63 um
mac_tx                                   265        notch west edge (x = W/2)                      64 um
eth_clk                                  1          notch south edge, at the inner corner
mac_rx                                   266        notch south edge (y = W/2)                     64 um
APB, scan, resets and test               152        south, west of the macro row                   37 um
=======================================  =========  =============================================  ===========

The south group holds the APB and scan ports, apb_clk, scan_clk, test_mode
and the three reset inputs.

==============================
7. Clock trees
==============================

core_clk and eth_clk must each reach 80 ps of skew and 350 ps of insertion
delay at the slow corner over all their sinks, macros included. core_clk
drives most of the registers and all nine macros. eth_clk drives the MAC
ports, the eth sides of both FIFOs and the storage of the receive frame
store, which lie along the notch's two inner edges. apb_clk and scan_clk have
no skew target beyond what hold needs. Each tree starts at its domain's
``peb_clock_mux``. The trees use the M5 wire resistance for clock estimates
and large buffers at the root.

Each SRAM is clocked through its own unit's clock gate, which the tree
builder treats as a leaf like any other gate. The timing repair on the
routed database therefore sizes every SRAM gate up (ICGx8DC) and moves it
up the register tree, to the tree net that brings its SRAMs about 30 ps
early at SS against the register mean. The derivation of that offset is in
section 11.7.

==============================
8. Hold and threshold voltage
==============================

Flip-flops, clock gates, clock multiplexers and clock buffers are LVT. Logic
may use RVT, LVT and SLVT, and SLVT must stay within 32% of instances.

Hold buffers may take at most 10% of standard-cell area. The hold report
attributes every buffer, in each mode and corner, to one of the sources below
and sums them against that cap.

=================================  ================================================================
Source                             Plan
=================================  ================================================================
Macro inputs (1,140 pins)          early macro clock, interface registers in the pin channel, at
                                   most one buffer per input
PCIe and MAC inputs                port registers at the pins, clocked near the mean arrival
Scan shift                         chains stitched by location, a lockup latch at each domain change
Crossings                          Gray pointers and handshakes only, with the hold check removed
                                   and the data delay bounded
=================================  ================================================================

Register-to-register paths within one domain are expected to need none. Any
that do are listed in the report as a fifth row, so that the sum stays whole.

==============================
9. Scan
==============================

Full scan uses 32 chains balanced to within one flop, with scan_in and
scan_out on the south edge. The flip-flops are swapped from DFFHQN to SDFH by
an odb script after the floorplan, because scan_replace fails on ASAP7. The
chains are stitched by location after global placement. SDFH has only an
inverted output, so the data inverts at every flop of a chain, and the shift
simulation accounts for it. A chain that passes from one domain's tree to
another does so through a DLLx1 lockup latch clocked by the launching domain,
which holds the data through the high phase. No chain ends on the first stage
of a synchronizer. Shift hold at the fast corner is met with no waiver.

==============================
10. Power grid
==============================

Signals route on M1 to M7. The grid has M1 and M2 followpins, M5 and M6
straps over the rows at a 5.4 um pitch, and M7, M8 and M9 straps at a
21.6 um pitch that bring the supply down from the block's supply pins on M9,
where the chip grid connects. M7 is also a signal layer, so its straps are
narrow. Over each macro, M5 straps at a 2.7 um pitch reach every M4 supply
bar of the macro and meet the M6 straps above. The IR check is fed at the M9
pins. Static drop must stay within 3% of the supply
on each rail (18.9 mV at 0.63 V) at the workload's power, with 3.5 mW for each
256x128 macro and 0.5 mW for the 64x28, 28.5 mW in all for the macros. The
share of the drop left to the chip grid is set out in :doc:`integration`.

==============================
11. Sizes and margins
==============================

11.1 Throughput
---------------

A beat is 32 bytes. The core side moves 36.0 GB/s, the eth side 27.2 GB/s,
and the 200GbE line 25.0 GB/s on the wire. Every frame on the wire also
carries 24 bytes that never cross the client interface (preamble and start
delimiter 8, FCS 4, inter-frame gap 12), so a maximum frame of 576 bytes
takes 600 bytes of line, and the client carries at most 24.0 GB/s in maximum
frames. Line rate in this document means this pacing. A PCIe Gen5 x8 link carries
about 31.5 GB/s in each direction, so the Ethernet side limits the bridge.

11.2 Maximum frame length and replay ring
-----------------------------------------

The largest TLP is a 512-byte write with a 4DW header, 528 bytes. With the
32-byte header beat a frame that holds it needs 560 bytes, so the maximum
frame is 18 beats (576 bytes, 17 body beats). This is the reset value of
MAX_FRAME_BEATS and its upper clamp.

The ring holds 4 x 4 KB = 16,384 bytes of body beats (512 beats). It must
hold everything written between the first body beat of a frame and the moment
its acknowledgement takes effect. The terms of that interval at full rate are
below. Sizes of the far end's terms assume that it is a bridge of the same
design.

=================================================================  ===========  ===============
Term                                                               Time (ns)    Line bytes
=================================================================  ===========  ===============
Transmit FIFO full and mac_tx register (9 eth_clk cycles)          10.6         265
The frame itself on the line (600 bytes)                           24.0         600
Fabric round trip                                                  600.0        15,000
Far end's ACK_DELAY (24 core cycles)                               21.3         533
Control frame carrying the ACK, frame store commit, crossing and   12.0         300
frame receiver
Total                                                              667.9        16,698
=================================================================  ===========  ===============

Maximum frames carry 544 body bytes in every 600 line bytes, so the ring
receives 16,698 x 544 / 600 = 15,139 body bytes in that interval. A new
frame starts only while 17 body beats (544 bytes) are free, so the ring
needs 15,683 bytes and has 16,384, a margin of 701 bytes (31 ns). The replay ring's high-water mark in the workload run checks this.
Note that a MAC taking 25 GB/s of client data, which ignores the 24 bytes
of line overhead per frame, makes the same worst-case sum 16,291 bytes, 93
less than the ring holds. Every term above is taken at its worst, so the
ring's high-water mark in the workload run decides that case.

Frames shorter than the maximum use the ring in proportion to their length,
but at most 128 frames are outstanding. The window is far below half the
12-bit sequence space, so comparisons modulo 4096 are never ambiguous.

11.3 NUM_TAGS and read bandwidth
--------------------------------

A read's bandwidth is the number of outstanding 256-byte sub-requests times
256 bytes per read round trip. Completion data returns in frames of two
256-byte completions with 3DW headers (536 of 544 body bytes), so the line
carries at most 512 data bytes in every 600, 21.3 GB/s of read data. A far
host that splits its completions at a 64-byte RCB fits seven 76-byte
completions in a frame and lowers that ceiling to 18.7 GB/s.

========  ========================  =================================  ==========================================
NUM_TAGS  Bytes outstanding         Read data at a 600 ns round trip    Longest round trip that keeps the line full
========  ========================  =================================  ==========================================
64        16,384                    27.3 GB/s (line limits: 21.3)       769 ns
56        14,336                    23.9 GB/s (line limits: 21.3)       673 ns
48        12,288                    20.5 GB/s                           577 ns
========  ========================  =================================  ==========================================

The read round trip includes the far host's memory latency, so 64 tags are
planned and 48 is the least that is accepted. The reorder buffer has one slot
for each of 64 tags at any NUM_TAGS.

11.4 Frame store and transmit FIFO
----------------------------------

The receive frame store must hold one maximum frame (18 beats, header
included) while the core side reads the previous one, plus the beats written
while the commit crosses to core (3 eth cycles) and the freed entries cross
back (3 eth cycles), plus the two-entry skid behind the registered
mac_rx_ready. That is 18 + 6 + 2 = 26 entries, and the store has 32.
mac_rx_ready falls while fewer than 2 entries are free. A frame longer than
18 beats is malformed and is rewound, so the store never waits for a frame it
cannot hold.

The transmit FIFO needs the pointer round trip of about 6 eth cycles to run
at full rate and has 8 entries. Under sustained load it stays nearly full,
because the core side writes faster than the MAC reads, and the replay ring
derivation above counts it.

11.5 Non-posted queue and pcie_rx_np_stop
-----------------------------------------

The classifier queues up to 16 read headers for the splitter.
pcie_rx_np_stop is a register, set while more than 7 reads are held. Reads
are counted from the pcie_rx port register until they leave the queue, and a
read that may be landing in the port register in the current cycle counts
too, so the count already covers the read that the controller can start in
the cycle before it sees the stop. At most 8 entries are then taken, and the
controller may start up to 8 more reads after it first sees the signal
high. The queue therefore never fills while the controller keeps that
allowance, and posted TLPs and completions are never held behind a read that
waits for a tag. The other 8 entries let reads queue behind a read that is
being split, so that the splitter sees a new read every cycle that it can
take one.

11.6 Completion latency
-----------------------

A completion's last beat written to the reorder buffer must reach pcie_tx
within 10 core cycles when nothing else contends. Releasing a whole 256-byte
slot after its last beat would put 9 beats of serialization behind it, so the
release is cut-through. The completion builder reads each beat of the
completion it is sending as soon as the slot's written-beat count covers it,
never before, and the reorder unit serves a read of a beat still in its
write entry or write skid from there.

The budget counts from the cycle in which the last beat is held in the
reorder unit's write entry (cycle 0) to the cycle in which it is valid on
pcie_tx. When the completion builder has already planned the completion's
header, the beat follows this path:

=====  ==================================================================  ======
Cycle  Stage                                                               Cycles
=====  ==================================================================  ======
1      slot's written-beat count updated, read issued against it           1
2      read request register                                               1
3-4    SRAM or write-entry access, bank output register                    2
5      DW rotation, merge and header insertion into the builder's          1
       output register (its queue is bypassed when empty)
6      tail beat, where the last DWs straddle two returned beats           0 or 1
6-7    pcie_tx output register                                             1
=====  ==================================================================  ======

That is 6 or 7 cycles. When the last beat belongs to a completion whose
header has not yet been planned (a 32-byte completion, or the whole of a short
sub-request), the builder's planner must first choose and shape it. The
planner starts from the received count, which is updated two stages before
the write entry, and its six steps (candidates, pick, tag read, next read,
shape, commit) issue the first read in the commit cycle. That path is about
8 cycles. Both paths are inside the limit with at least 2 cycles to spare.
The testbench asserts the limit and measures it for 32, 64 and 256-byte
completions at max payload 256 and 512.

11.7 SRAM early clock
---------------------

The SRAM clock gates are hung early on the register tree. The offset is set
at SS, where it counts against skew. With the register sinks spread about
15 ps either side of their mean, a macro pin 30 ps early gives a skew of about
45 ps against the 80 ps limit.

Buffer delay at FF is about 0.55 of that at SS and the short wires barely
change, so the offset is about 17 ps at FF. A macro input's hold at FF needs
50 ps of macro hold (55 ps derated, an estimate) and 10 ps of uncertainty.
The interface register's clock-to-output of about 43 ps plus the 17 ps offset
gives 60 ps before any wire, so each macro input needs at most one hold
buffer. At SS the early clock costs 30 ps of setup on the writes, which start
at a register in the channel, and gives 30 ps to the reads, whose 240 ps
derated clock-to-output (an estimate) is the longer path.

11.8 Hold-buffer budget
-----------------------

At 27,100 um2 of cells (run r03) the cap is about 2,710 um2, some 37,000
buffers of 0.073 um2 (BUFx2). The plan's use is estimated below. Every figure is an
estimate until the hold report of a routed run replaces it.

==================================  ===========================================  ==========
Source                              Basis                                        Area (um2)
==================================  ===========================================  ==========
Macro inputs                        1,140 pins, at most one buffer each          83
PCIe and MAC inputs                 530 inputs, at most two buffers each         77
Scan shift                          one buffer on one link in ten of about       273
                                    37,400
Crossings                           none                                         0
Total                                                                            433
==================================  ===========================================  ==========

This leaves more than four fifths of the cap as margin at the FF corner,
where the 25 ps PCIe input hold is the largest unknown.

==============================
12. Protocol decisions
==============================

12.1 Link start
---------------

The replay model (see :doc:`protocol_models`) checks two bridges over a
lossy, in-order channel at its smallest colliding size, with core resets and
a power-on at either end at any point, also during a link start. Its
counterexamples decided the link start rules of :doc:`interface`, section
4.5. The decisions, their reasons and the testbench case of each are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Decision
     - Reason
     - Case
   * - The session survives a core reset
     - Two ends restarted from 0 could agree on a session equal to the old
       one, and a completion owed from before the reset would be taken as
       data of a new read with the same slot.
     - TB-R4
   * - INIT carries the sender's session, and INIT_ACK echoes it
     - A repeated INIT_ACK from an earlier start, still in flight when the
       end was reset again, was adopted and restarted the sequence numbers
       against a far end that had moved on.
     - TB-R1
   * - A further INIT of another session in the ANSWER state gets the same
       session, with no restart
     - A second increment made the ends disagree on the session, and a later
       reset of the other end could be handed its own old session.
     - TB-R2
   * - The adopting end sends a frame without INIT within ACK_DELAY, and the
       answering end repeats INIT_ACK
     - On an idle link whose first frame after the start was lost, one end
       could never send a sequenced frame.
     - TB-R3
   * - Only the higher MAC_SRC answers when both ends are in INIT, and it
       answers an INIT of any session
     - When both answered, neither could leave the ANSWER state correctly.
       When only an INIT of the bridge's own session was answered, an
       answering end reset before its INIT_ACK arrived, or one end powered
       on at session 0, left both ends in INIT with different sessions for
       good.
     - TB-R5
   * - The ANSWER state moves to UP only on a frame of the bridge's own
       session
     - An end that had answered a stale INIT went up on a frame of the far
       end's earlier link and took an acknowledgement outside its window.
     - model only
   * - An INIT_ACK of another session sends an up end back to INIT, and any
       INIT_ACK sends the lower end in ANSWER back to INIT
     - An end could stay up on a session that the far end had left through
       a reset, while the far end kept answering with a new one. After a power-on and a reset both ends could
       answer with one session, and neither left the ANSWER state.
     - model only
   * - An end whose session was cleared by a power-on answers an INIT with
       the INIT's session plus 1
     - A powered-on higher end stepped from session 0 and could give the
       link a session that it had used before the power-on. A completion
       that the far host still owed for a read of that session was then
       taken as data of a new read in the same slot.
     - TB-R6
   * - An INIT of the bridge's own session in the ANSWER state is answered
       as a new start
     - Such an INIT comes from a far end that adopted the answer and was
       reset since. Answered again, it gave the later INIT_ACKs an echo
       equal to the far end's session. After one more core reset the far end
       adopted a repeat still in flight and restarted its sequence numbers
       alone, and the frames that the answering end had accepted since were
       lost.
     - TB-R7

A core reset of either end at any point, and a power-on of one end that
lasts longer than a fabric round trip, therefore leave a pair of states from
which the link starts again. When the answering end is reset before its
INIT_ACK arrives, both ends are in INIT with different sessions. The higher
end then answers the lower end's next INIT with a session that differs from
both, and the lower end adopts it. When one end powers on at session 0 while
the other is in INIT, the same exchange follows.

The end that keeps running through a power-on of the other holds the latest
session of the link, and its INIT carries it. A powered-on end that answers
therefore steps from that session, and the new session differs from every
session whose sub-requests the far host can still answer. The replay model
checks this with reads over two core resets of the far end and a power-on of
the requesting end.

The replay model also checks the rules with three core resets of one end
during one link start, while the other end may still be answering.

12.2 Tag pipeline
-----------------

The tag pipeline model follows the reorder and builder cycle by cycle. It
decided two rules:

* A slot is freed only when every completion accepted for it has been
  written into the reorder buffer, also when its read has ended and at a
  link restart. Otherwise the write of a sibling's final completion lands in
  the slot after it has been given to a new sub-request (TB-T1).
* One bypass from the previous cycle's write is enough for back-to-back
  completions to one slot. Without it two such completions count once
  (TB-T2).

12.3 Design decisions
---------------------

The link and read path designs settled these further points, which
:doc:`interface` states as rules:

* Control frames never make an ACK owed, or two idle ends would exchange
  control frames forever. While a new frame waits for ring or window room,
  an owed ACK or NAK is sent at once instead of after ACK_DELAY.
* A link restart is applied between frames. A frame already under way is
  finished with its old sequence number, takes no further TLP and is not
  kept. A frame still being filled is dropped whole, because it may hold
  sub-requests of reads that the restart ended. Their slots are freed and
  can be given to new reads, so they are neither sent nor given the new
  session.
* The ring reserves 17 beats for every new frame, whatever MAX_FRAME_BEATS
  is. REPLAY_TIMEOUT of 0 replays whenever a frame is unacknowledged.
* Fabric completions end on 32-byte boundaries, a completion merges at most
  one following sub-request, and EP is kept for each sub-request.
* Every APB access has one wait state, because the bus is registered at the
  pins before it is decoded.

==============================
13. Verification
==============================

A Python reference model follows this specification. The replay protocol and
the per-tag completion pipeline are model-checked in Murphi, and each
counterexample becomes a testbench case (see :doc:`protocol_models`). The
clear handshake of the receive frame store is proven with SymbiYosys while
every synchronizer of the store may deliver up to two cycles late, each on its
own, and eth resets of the minimum length or longer come at any time. The
proof uses one clock for both sides, so the crossing's asynchrony enters
only through the synchronizer delays, and a store of 4 slots of at most 2
beats. It fails with eth resets of 8 cycles: a reset that starts while the
write side still sees the answer to the previous clear can clear a frame
committed after it, so the minimum eth reset of section 3.3 is what the
handshake relies on. The
self-checking top-level testbench is written from this specification and
:doc:`interface` by someone other than the RTL's author. It acts as the
far-end bridge and the remote memory, paces its MAC at the line rate of
section 11.1, and acknowledges over a 600 ns round trip. The workload run
prints ``FIGURE egress_util_pct``, the share of the steady window's eth_clk
cycles with mac_tx_ready high in which mac_tx moves a beat (PCIe always
offering), and ``FIGURE ingress_util_pct``, the share of cycles with
mac_rx_valid high in which mac_rx is accepted (PCIe always ready). Both must
reach 99%. It also prints the replay ring's high-water mark and gives the
activity for power.

Case TB-R7 resets the far end's core three times within one link start,
with the bridge as the end that answers and posted writes offered by the far
end throughout. The far end's frames without INIT flags are lost while the
bridge answers its first INIT, so its second INIT, which carries the bridge's
session, reaches the bridge in the ANSWER state about 450 ns before the
bridge's second INIT_ACK repeat is due. The far end is reset a third time
after the bridge has accepted some of its sequenced frames and before that
repeat can reach it, and the INIT that follows is lost. Every posted TLP
that the far end frames after its last start must then reach pcie_tx once
and in order. The check uses the far end's record of the TLPs it sent, not
the testbench's model of the bridge. The reset_core run plays the case with
the bridge as the lower end and again as the higher end.

The testbench reaches some cases only in part. The link start after a core
reset during a start (case TB-R5) and the power-on of one end while the far
host holds a completion (case TB-R6) are run with the bridge as the higher
end only. The ACK race of interface 4.3 and the restart during a pcie_rx TLP
fall in windows of a few ns, which the runs hit at a few positions at the
nominal clock periods. A TLP taken on pcie_rx between the bridge's answer
to an INIT and its return to UP may travel in a frame that interface 4.5
lets the restart drop, so the testbench lets such TLPs go missing without
checking which frame held them. Case TB-R7 places the far end's third core reset
by the INIT_ACK period of the rule before the mend, when a repeat of the
bridge's earlier answer is in flight. Under the present rule no such
repeat is sent, so a pass does not show by itself that the window was met.
The case runs at the nominal clock periods, one fabric delay and one seed,
and the far end's model puts the whole round trip on the bridge's send
side.
