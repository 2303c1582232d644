.. ============================================================================
.. doc/integration.rst : notes for chip integration of the bridge
.. ============================================================================

==============================
Tarragon-PEB integration notes
==============================

Tarragon-PEB is a flat L-shaped block that sits in the square left by the
MAC and PCS, which take its northeast quarter. It connects to the PCIe
controller's transaction layer on its west edge, to the MAC client on the
notch's two inner edges, and to APB and the scan tester on its south edge.
The ports and registers are specified in :doc:`interface`, and the design in
:doc:`specification`.

==============================
1. Clocks
==============================

The block needs four clocks, each from the source below. Every clock must run
during its domain's reset, because every register resets synchronously.

=========  ================================================  =========  ============================================
Clock      Source                                            Frequency  Note
=========  ================================================  =========  ============================================
core_clk   core PLL, the PCIe transaction layer's own clock  1.125 GHz  the pcie_rx and pcie_tx budgets assume one
                                                                        clock shared with the controller
eth_clk    MAC PLL                                           850 MHz    asynchronous to the others
apb_clk    fabric                                            100 MHz    asynchronous to the others
scan_clk   tester                                            100 MHz    shift only, used while test_mode is high
=========  ================================================  =========  ============================================

The core_clk and eth_clk pins are both on the notch's inner edges at the
inner corner of the L (core_clk on the west edge of the notch, eth_clk on its
south edge), so the chip's clock trees end there. The block's own trees for
core_clk and eth_clk have at most 80 ps of skew and 350 ps of insertion delay
at the slow corner. The port budgets below are
taken at the port registers, so the chip's clock to the controller and the
MAC must arrive at the mean of the block's port register clocks.

The port budgets at the slow corner (SS, 0.63 V, 100 C) with OCV are:

=========================  ====================  ====================  ===========================
Interface                  Input valid after     Output required       Hold (input, output)
                           the edge              before the edge
=========================  ====================  ====================  ===========================
pcie_rx, pcie_tx           355 ps                355 ps                25 ps, 20 ps
mac_tx, mac_rx             530 ps                530 ps                30 ps, 30 ps
APB                        5 ns                  5 ns                  0
=========================  ====================  ====================  ===========================

Inputs are driven by a BUFx4 and outputs load 4 fF in the block's
constraints. The block's SDC is given for each mode (section 6).

==============================
2. Resets
==============================

Each domain has its own reset input, active low. The inputs may be asserted
asynchronously and in any order, and each may be asserted alone. Each must
stay low for at least the minimum length given in the specification, section
3.3 (16 eth_clk cycles for core_rst_n and eth_rst_n, 4 apb_clk cycles for
apb_rst_n). A shorter pulse can leave one side of a FIFO uncleared.

At power-on the three may be released in any order. The link starts once the
core domain is out of reset, the settings are loaded and the far end answers.
pcie_rx_ready stays low until then. Power-on must assert core_rst_n and
apb_rst_n together, because only an APB reset overlapping a core reset clears
the session number. When one end of a path is powered on while the other end
keeps running, its core_rst_n must stay low for longer than a fabric round
trip, so that no frame of the old link is still in flight when it starts the
link again. A
PCIe hot reset should reset core_rst_n alone. The far end then ends with
Completer Abort the reads of its own host that were in flight through this
bridge, and this bridge's own outstanding reads are lost, so the local host
must clear them through its own reset. Resetting eth_rst_n alone loses only
frames in flight, which the link recovers. The MAC client must be reset
together with eth_rst_n, because a frame cut by an eth reset is left
unfinished on mac_tx and mac_rx.

An APB access made during an APB reset, or in the three apb_clk cycles after
apb_rst_n rises, waits with apb_pready low and completes once the domain is
out of reset. A SNAPSHOT write made while
the core domain is in reset holds the APB bus until that reset ends, so
software should not take a snapshot during a PCIe hot reset.

Note that an APB reset alone returns MAC_DST, MAC_SRC, ETHERTYPE and the
limits to their reset values in the running bridge. Software must program
them again before traffic resumes.

==============================
3. Test mode and scan
==============================

test_mode is static. It is high only on the tester, where it selects
scan_clk at every domain root and holds every synchronized reset inactive.
scan_en is the shift enable of the 32 chains and the test enable of every
clock gate. In functional use both must be tied low, and so must
scan_in[31:0]. scan_in[31:0] and scan_out[31:0] are on the south edge, and each chain runs on scan_clk alone
with a lockup latch wherever it changes domain. The flops are inverting scan
cells (SDFH), so the data inverts at each flop of a chain, and the chain
lengths are given in the scan report of the run that built the views. Only
the shift mode is timed. Capture at speed is not supported.

==============================
4. PCIe controller
==============================

The controller must:

* start every TLP at byte 0 of a beat, with byte 0 (Fmt and Type) at
  data[7:0], and give empty in DWs,
* present no TLP prefixes,
* flag a bad TLP with pcie_rx_error on its sop beat,
* start no new memory read while pcie_rx_np_stop is high, beyond the 8 that
  may still arrive after the first cycle in which it is seen high,
* never hold pcie_tx_ready low to wait for non-posted credit while a posted
  TLP or completion could move, because pcie_tx is one ordered stream and a
  read held at its head would block every TLP behind it,
* use a Max_Payload_Size of at most 512 bytes, equal to MAX_PAYLOAD, and
  split its own completions only at a read completion boundary of 64 or 128
  bytes,
* send no memory read that crosses a 4 KB boundary and no TLP longer than
  528 bytes,
* complete requests that carry 10-bit tags, since the sub-requests from the
  far end use tag bits 9:6 for the session.

The host's completion timeout must exceed a link restart (about 1 us) plus
the far host's read latency, because reads in flight at an INIT are ended
with Completer Abort only when INIT arrives.

==============================
5. MAC
==============================

The MAC client must:

* append the FCS on transmit, and check and strip it on receive,
* pass frames without padding them, since the bridge pads every frame to
  60 bytes itself,
* flag a bad FCS or any other receive error with mac_rx_error on the eop
  beat,
* accept a pause of mac_tx_valid within a frame. The bridge starts a frame
  before its last TLP has arrived from PCIe, so a pause on pcie_rx within a
  TLP reaches mac_tx. A MAC that cannot resume a frame after a pause must
  store each frame (at most 18 beats, 576 bytes) before sending it,
* end a frame with a bad FCS, or drop it, when a new sop arrives on mac_tx
  before its eop. A core or eth reset of the bridge can cut a frame that
  way.

The bridge sends frames of at most MAX_FRAME_BEATS beats and discards
received frames of more than 18 beats. Frames are addressed by MAC_DST and
MAC_SRC with EtherType ETHERTYPE, which the switch must forward between the
two bridges of a path.

==============================
6. Views
==============================

The flow reaches GDS (runs r15 and r17 to r19). The views for hand-off are
listed below with what builds each of them today. ``make final`` writes the
GDS, the final netlist and the parasitics of the kit's one extraction model
under ``build/pnr/``, and no target builds the other views yet.

==========================  ==============================================  ==========================
View                        Content                                         Built today
==========================  ==============================================  ==========================
tarragon_peb.gds            layout, with the kit's standard cells merged.   ``make final``
                            The kit has no layout for the SRAM macros, so   (``6_final.gds``)
                            none is merged for them
tarragon_peb.lef            abstract, with the L outline (or the square     no target
                            with the notch obstructed on every layer),
                            signal pins and power pins on M9
tarragon_peb_<corner>.lib   Liberty timing model at SS, TT and FF, func     no target
                            mode
tarragon_peb.v              final netlist, with scan chains and lockup      ``make final``
                            latches                                         (``6_final.v``)
tarragon_peb_<corner>.spef  parasitics extracted from the final layout      one extraction model
                                                                            only (``6_final.spef``)
tarragon_peb_func.sdc       functional constraints: core_clk, eth_clk,      no target (source in
                            apb_clk, port budgets                           ``constraints/``)
tarragon_peb_shift.sdc      shift constraints: scan_clk through each        no target (source in
                            domain's multiplexer                            ``constraints/``)
==========================  ==============================================  ==========================

The SRAM views of the kit are typical only, so figures in these views that
rest on them are estimates.

==============================
7. Power
==============================

The block has one supply (VDD) and one ground (VSS). Both are brought out as
pins on its M9 straps (21.6 um pitch), where the chip grid connects. Signals
use M1 to M7 only, and M8 and M9 carry nothing but the block's straps.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) is shared
between the levels, because their drops add. The block's sign-off feeds its
grid at its own pins and holds the drop from those pins to every cell within
the whole 3%. The chip grid's drop to those pins therefore adds on top, and
the chip team must either budget it from a separate chip allowance or ask for
a smaller block share, which the block grid then meets with denser straps.
The macros are counted at 3.5 mW for each 256x128 and 0.5 mW for the 64x28.
The block's total power is taken from the workload run's activity.

==============================
8. Not yet signed off
==============================

The items below are open. The failing sign-off checks are also listed, with
their figures and causes, in ``signoff/pending``.

* No final layout has passed sign-off. The figures of the latest runs are
  given in the README's table of targets and results.
* The block is about three times the planned 50,000 instances, so W is
  larger than planned (see :doc:`specification`, section 6.1). The outline,
  the pin positions and the LEF follow the netlist until it is frozen.
* The hold budget, the SRAM early-clock offset and every macro timing figure
  are estimates on typical-only SRAM views.
* The chip-level share of the IR budget is not agreed.
* Whether the MAC accepts pauses within a frame, and how it ends a frame
  cut by a reset, is not confirmed.
* The LEF, the Liberty views, the per-corner SPEF and the SDC views are not
  built yet (section 6), and the names of the views may still change.
