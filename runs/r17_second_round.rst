===============================================================
r17: clock trees on M6 and M7, a second global route and repair
===============================================================

Scope
=====

r17 starts from r16's tree stage (synthesis of 34d6a34, every stage up to
and including the trees unchanged, so their databases are the same) and
changes what follows:

- Clock nets are routed on M6 and M7 only (r16: M4 to M7).
- After the first global route and its repair, the block is routed
  globally again from scratch and repaired a second time on those routes
  (stage 5_1b). That stage also puts a buffer on every input port, other
  than the clocks, whose loads were not all buffers or inverters.
- The one detailed route runs iterations 0 to 6 (r16: 0 to 3).
- The threshold-swap stage holds the cells of tight hold paths out of the
  setup swaps, and then repairs failing hold by swapping cells to a slower
  flavour where their setup slack allows.

Timing is at the slow corner (SS) unless stated, with the flow SDC, 5%
derates and the specification's uncertainty; figures before the detailed
route are on global-route parasitics read as SPEF over placement
estimates.

First round (5_1)
=================

.. code-block:: text

   5_1, clocks on M6-M7            before repair     after repair
   core_clk setup WNS (ps)             -289.2            -199.4
   setup TNS (ps)                    -168,581.8          -20,135
   core_clk hold SS / FF (ps)       -83.9 / -86.6      -8.3 / -9.9
   eth_clk setup WNS (ps)              +178.8            +165.2

r16's first round, with clocks on M4 to M7, stood at -402.6 ps before its
repair and -218.1 ps (TNS -89,622 ps, hold -44.3 ps at FF) after it. The
repair inserted 8,376 hold buffers and resized 871 cells; standard-cell
area 36,073 um2. The global route left 422 units of overflow, most of it
on M6 and M7.

Second round (5_1b)
===================

A fresh global route of the repaired block lays many nets differently
from the incremental routes that the first round ended on: the same
netlist that stood at -199.4 ps on those gave -422.3 ps on the fresh
routes. The second round repairs against the fresh routes:

.. code-block:: text

   5_1b                            fresh routes      after repair
   core_clk setup WNS (ps)             -422.3             -84.6
   setup TNS (ps)                    -37,389.8           -3,904.5
   core_clk hold SS / FF (ps)       -6.0 / -18.6       +22.5 / +7.1
   eth_clk setup WNS (ps)              +184.6            +171.1

35 input ports got a buffer (pcie_tx_ready, mac_rx_valid, mac_rx_data
bits going straight into their capture flops, and scan_in ports going
straight into the first flop of their chain). The stage's comment gives
41 for that count; the stage itself counted 35. The repair resized 431
cells, inserted 76 buffers for slew and capacitance and 718 hold buffers;
standard-cell area 36,145 um2. The fresh route has 352 units of overflow
(M6 189, M7 160), 1.718 m of wire. The worst paths left end at the
reorder SRAM ram2's write-data pins and at pcie_tx_data registers.

Threshold swaps with a hold guard
=================================

The guarded stage was tried on r16's detailed route (with r16's OpenRCX
parasitics read back) before r17 reached its own:

.. code-block:: text

   r16's route, SS unless stated     r16 stage (unguarded)   guarded stage
   setup swaps                              1,209                1,208
   core_clk setup WNS (ps)                 -173.3               -173.3
   setup TNS (ps)                         -40,388              -40,487
   hold swaps to a slower flavour              -                   147
   core_clk hold SS / FF (ps)                  -              -12.6 / -19.1
   hold FF on the final database            -50.8                  -

The guard held 32,412 cells of 43,276 hold paths under 15 ps out of the
setup swaps and cost no setup. The hold swaps took the endpoints failing
hold from 327 to 148 in two rounds; the third found no cell left with a
slower flavour and over 40 ps of setup slack. The guarded figures are
from a fresh load of the saved database: in the stage's own session,
after the swaps, the total negative slack read -7,916,098 ps at SS,
while its worst slacks agreed with the fresh load.

Two faults of the first versions were found in those trials: the
database keeps the brackets of array flops' names escaped, so looking
instances up by name missed every array flop (the guard found 6,945
cells instead of 32,412), and reading a path after a swap crashed the
timer, since a timing update frees the paths already found.

Detailed route
==============

The one detailed route (10 threads, iterations 0 to 6) took 2 hours 55
minutes (17 minutes of pin access), at a peak of 47.8 GB with up to 9 GB
in swap:

.. code-block:: text

   iteration   kind              minutes   violations after   r16 (same iteration)
   0           every net             45          64,357            66,003
   1           every net             47          13,415            12,994
   2           every net             35          10,679            11,239
   3           near violations       20             767               539
   4           near violations        3              43                 -
   5           guides tiles           2              20                 -
   6           guides tiles           1               6                 -

The three iterations added after r16's four took 6 minutes together. The
six violations left are no shorts: five at one place in the completion
builder (x 85.5, y 171.2 um; M2 spacing and end-of-line keep-outs between
two of its nets, M3 spacing to VSS) and one V3 cut spacing on
tag_received_dw[335]. 1,418,319 um of wire, 1,904,356 vias, no antenna
violation.

Timing on the routed block
==========================

.. code-block:: text

   SS unless stated          5_1b global routes   routed, OpenRCX   r16 routed
   core_clk setup WNS (ps)          -84.6              -139.4          -254.7
   setup TNS (ps)                 -3,904.5            -8,299.0        -108,159
   failing setup endpoints             -                  314            2,120
   core_clk hold SS / FF (ps)    +22.5 / +7.1       +13.6 / +0.4     -12.6 / -27.2
   scan_clk hold FF (ps)               +7.1               -1.2               -
   eth_clk setup WNS (ps)            +171.1             +178.8          +181.3

The route costs 54.8 ps of setup against the global routes of the second
round (r16: 36.6 ps against its first round's). The worst path runs from
u_reorder/skid_valid[0] through the write-data mux of reorder SRAM ram2
into its wd_in pins, along a chain of hold buffers for the SRAM's input
hold; one of them, hold3178 (BUFx2, SLVT), drives 48.4 fF of wire to the
next, with a slew of 271.6 ps and 248.0 ps of delay at the receiver.
The paths that follow end at the same SRAM, at ram0, and at the
pcie_tx_port data registers from u_reorder/read_data_q.

Threshold swaps
===============

In the stage's first run the guard held 30,101 cells of 42,214 hold
paths under 15 ps out of the setup swaps. The setup swaps changed 190
cells (resizer's own view: -139.4 to -69.1 ps, TNS -8,299 to -1,359 ps,
88 failing endpoints), 186 of them from RVT straight to SLVT, and the
hold swaps 4 more, which in the stage's session left no hold path
failing. SLVT share 19.0% before, 19.1% after.

The swap stage destroyed wires
==============================

The final stage on that first swapped database reported core_clk -60.2
ps setup (TNS -1,018 ps) at SS and -30.5 ps hold at FF, with 626 signal
nets without a wire, and hold paths whose cells had become several times
faster than on the route (u_reorder/_17528_, OA222x2, 57.3 ps on the
route at FF, 11.9 ps on that final database). The global router, which
the swaps run inside, deletes the detailed wire of every net of a cell
whose swap is reported to it. The figures and GDS of that final stage
are void; r16's final stage had done the same (2,933 nets without a
wire), which its record now says.

The stage now records every net's wire (by the size of its encoding)
after its extraction and checks them after the swaps. With the
incremental route no longer ended, its second run stopped on that check:
609 nets of swapped cells had lost their wires. In its third run the
stage detaches every wire from its net before the swaps and attaches it
again afterwards, and the check passed: 141 cells swapped (137 for
setup, 4 for hold), no wire changed, no net without a wire on the saved
database.

Final database
==============

.. code-block:: text

   6_final, flow SDC               SS                 FF
   core_clk setup WNS (ps)        -75.1             +154.9
   setup TNS (ps)               -2,573.4               0.0
   core_clk hold WNS (ps)         +13.6               +0.4
   scan_clk hold WNS (ps)         +17.2               +0.4
   eth_clk setup / hold (ps)    +178.8 / +19.5    +421.9 / +4.0

Hold is met at both corners in the flow's view, and setup at SS misses
by 75.1 ps on 149 endpoints, against -139.4 ps and 314 on the route
before the swaps. The worst path is still the write data of reorder SRAM
ram2 from u_reorder/skid_valid[0] (above); the next run from
u_frame_builder/fb_valid into u_replay/u_tx_skid slot_data registers.

161,747 instances (8,153 taps and the nine SRAMs included, fillers not),
36,145 um2 of standard cells. ``doc/layout_routed.png`` is drawn from
this GDS. The swap and final stages were run once more with the swap
stage exactly as committed (its last edit before the commit was to a
comment); the final summary came out identical.

DRC and LVS
===========

``signoff run --only drc,lvs`` on r17's GDS (commit eca7da4, 35 minutes
for DRC on 180 of the die's 900 windows, 11 for LVS):

.. code-block:: text

   LVS    6 of 7 items pass; no short between nets (r13: 664)
          fail: 21 wires, vias or pins of the database missing from the
          GDS, all on M2 (176.694 22.563, 190.374 45.855, 122.556 53.037,
          74.676 92.997, 214.314 112.743 um and 16 more)
   DRC    2 of 9 items pass
          V1.M2.EN.2   48,522   V1 enclosure by M2 on one side, 5 nm
          M3.S.6        5,346   M3 corner-to-corner spacing, 20 nm
          M2.S.6        1,003   M2 corner-to-corner spacing, 20 nm
          V1.S.3           34   V1 corner-to-corner spacing without end-caps
          M4.S.2            6   M4 horizontal spacing
          M2.S.2            2   M2 spacing
          and the 21 missing M2 shapes above

The rules r13 broke below the inner corner (M4.S.2 840 and others) are
gone with the router's shorts. The ones left are spread over the block
(the first markers sit near x 83 to 86, y 156 to 166 um, where the
router's last violations were) and are broken by no stock block, so
their cause lies in this flow's route or in the writing of the GDS. The
cause was found afterwards (record r18): the swap stage's extraction
dropped the router's patches from the wires before the database was
saved; r18's GDS, which keeps them, passes DRC and LVS.

Whole sign-off
==============

``make signoff`` at 1f3b04f (the commit that records r17's DRC and LVS;
build stamps equal to it, so no stage was redone) ran sign-off at six
cores to its verdict in 17,069 s, SIGNOFF FAIL:

.. code-block:: text

   pass   lock, design, size, bench (18 items), coverage (99.0% lines,
          98.7% branches), mutants (96.7%, control 85.0%), gatesim,
          equiv, rtl, grid, placement, macros, power (87.3 mW at TT),
          ir (1.13%), parasitics, corners, sdc, constrained, exceptions,
          goals
   open   slack       setup func SS -75.1 ps (149 of 75,548 endpoints,
                      TNS -2,573 ps), TT +131.5, FF +173.8; hold SS +17.2,
                      TT +9.7, FF output hold -0.07 ps (pcie_tx_data[16]
                      and two more); shift +857.6 setup, +0.7 hold FF
          electrical  slew over 320 ps: 726 pins SS, 79 TT, 50 FF
          clocks      core_clk port registers spread 101.1 ps SS (at most
                      44.4), 90.5 TT, 83.7 FF; clock-pin slew 162.0 ps at
                      TT on 15 of 35,605 pins (at most 60)
          routing     63,909 markers, no short, no open net
          drc         54,913 markers in 180 of 900 windows
          lvs         21 M2 shapes of the database missing from the GDS
          record      no runs/signoff.csv
   fail   structure   two [[allow]] entries matched nothing
          crossings   entries named after r13's netlist
          rtl         passed; failed only because its pending row
                      remained

The routing, DRC and LVS failures share one cause, found during this run
(record r18): the swap stage saved the database after an extraction that
had dropped the router's patches; sign-off's routing check says as much
in a note. Of the routing markers, minimum area (41,271) and corner
spacing (22,567) are nearly all; the others are 5 markers at the
router's 6 leftover violations and 66 end-of-line and spacing markers on
M3 and M4. Structure
and crossings failed on configuration that followed r13's netlist; with
the entries corrected both pass on r18.

The worst setup path is the one the flow reported (ram2's write data
through hold buffers); the flow's final summary and sign-off agree on it
to 0.1 ps. Slew: the worst pins are an SI pin of u_apb_regs (1,045 ps)
fed from the port buffer of scan_in[11] across the block, and nets of
u_completion_builder (287 pins) and u_reorder (283); slew was repaired on
the global routes before the hold buffers of the same stage were added.

The project's own checks ran beside the sign-off, on the same database
and sign-off parasitics with the scripts of 1f3b04f (``make signoff``
then ran its own phase: scan shift and the X-check passed, the hold report
gave the same figures, and the run was stopped by hand during the clock
report to land the results within the working session): scan shift passes through all 32 chains (1,113
flops at most, 1,177 cycles), the X-check passes, SLVT share 19.04%, the
final floorplan check passes. The hold report fails only at func FF
(-0.1 ps, pcie_tx_data[16]); 19,556 hold buffers, 5.80% of standard-cell
area (scan 1.59%, SRAM inputs 0.95%, I/O 0.44%, register to register
2.83%). The clock report at func SS:

.. code-block:: text

   clock      sinks    min    mean     max    skew
   core_clk   25,169   248.6  316.6   458.1   209.5
   eth_clk     9,753   208.2  260.4   285.5    77.3
   apb_clk       692   212.6  238.0   281.2    68.5

SRAM clocks arrive from 31 ps before to 23 ps after core_clk's mean.

Not run
=======

The stage 5_1b's comment gives 41 as
the number of bare input ports; the stage counted 35 on this run, and
the comment is to be corrected with the next change upstream of the
route, since any edit to the stage reruns it and the route.
