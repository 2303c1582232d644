=====================================================================
r22: the RTL with the three-reset rule, to GDS
=====================================================================

Scope
=====

r22 runs the committed flow from synthesis on commit 7150b82, whose RTL
adds to r21's two mends a third: an INIT of the bridge's own session in the
ANSWER state is answered as a new start (link control, two terms of the
answer decode). It is the layout of the RTL that holds the function mends,
the power-on session rule and the three-reset rule, on a new build folder
from a clean start. The flow's scripts are r21's, at eight threads, except
that the detailed route runs at 14 threads instead of 10 (commit 40e103a),
so that the route and the stages before it fit one working session.

Stage times
===========

The table gives the wall-clock time of each stage on this machine (15
cores, 47 GB and 24 GB of swap), with CI and model runs beside it for part
of the time.

.. code-block:: text

   stage                              start    minutes
   synthesis                          14:17       8
   floorplan, macros, pins, grid      14:25       3
   global placement, scan chains      14:28       5
   detailed placement and repair      14:33       7
   clock trees, scan order            14:40      14
   tree repair (hold)                 14:54      20
   first global route and repair      15:14      42
   second global route and repair     15:56      50
   detailed route (14 threads)        16:46     158
   extraction                         19:25       7
   threshold swaps                    19:33      12
   fill, final report, GDS            19:45      11

Placement, trees and first global route
=======================================

.. code-block:: text

   Stage       core_clk WNS  eth_clk WNS  TNS (ps)    Hold SS / FF   Other
   synthesis        n/a          n/a          n/a       n/a          127,042 cells (r21 127,056), 30,076 um2 with the SRAMs
   3_dpl            +0.4        +375.5          0.0     +16.2 / -1.6   33,685 um2
   4_cts            +1.8        +114.2          0.0     +19.8 / +4.9   11,073 hold buffers, 35,578 um2
   5_1 repaired   -258.6         +98.6       -7,150      -8.1 / -37.0  1,579 hold buffers, 36,023 um2, overflow 430

The mend adds no cells to speak of at synthesis (14 fewer than r21).
Placement meets the setup bar (-44 ps). The first global route and its
repair end 108 ps behind r21's (-150.7 ps, TNS -4,151 ps) with a quarter of
its hold buffers (1,579 against 6,379), and hold is left failing at FF for
the second round, as on r20.

Second global route (5_1b)
==========================

.. code-block:: text

   5_1b                              fresh route    after pass 1    after pass 2    r21 after pass 2
   core_clk setup WNS (ps)              -265.4          -123.3          -112.5          -130.7
   setup TNS (ps)                      -10,142          -3,289          -2,075          -2,958
   core_clk hold SS / FF (ps)        -14.8 / -36.6   +19.4 / -7.7    +27.9 / +7.6    +23.9 / -6.4
   eth_clk setup WNS (ps)               +113.3          +113.3           +98.7          +112.9
   path delay max (ps)                    +7.3            +7.9           -43.1           +54.3
   overflow                                367             356             363             313

Pass 1 added 1,028 buffers on 789 nets for slew and long wires and 768
hold buffers, pass 2 16 buffers and 120 hold buffers; standard-cell area
is 36,301 um2. Setup is 18 ps better than r21's at the same point, hold is
met at SS and FF, and the one max-delay miss is scan_out[25] from
u_frame_store/storage[16][140] (-43.1 ps; r20 had the same port at
-29.2 ps here and -7.1 ps on its final database).

The worst core_clk path runs from u_reorder/skid_beat[1][0] to reorder
SRAM ram2's write data: an OA222x2 drives 52.1 fF at 437.5 ps of slew into
an INVx2 that takes 250 ps, the same kind of net round the SRAM row that
r21's record describes. The next paths run from u_reorder/return_select
to the pcie_tx skid and data registers (-71.6 and -65.4 ps).

The core_clk port registers spread 56.8 ps at SS before the leaf moves,
12 leaves were moved, and they spread 47.4 ps on the fresh route and
48.1 ps after the repair (limit 44.4 ps; r21 85.8 ps, r20 57.0 ps).

Detailed route
==============

The one detailed route ran at 14 threads, iterations 0 to 8, in 2 hours
22 minutes of routing after 13 minutes of pin access (r20: 2 hours 54
minutes at 10 threads, 18 of them pin access), at a peak of 47.8 GB with up to 13 GB in swap:

.. code-block:: text

   iteration   kind              minutes   violations after   r20 (same iteration)
   0           every net             37          67,443            66,667
   1           every net             44          14,002            13,583
   2           every net             30          11,930            11,723
   3           near violations       15           1,132             1,244
   4           near violations        4             440               314
   5           near violations        3             320               143
   6           near violations        3             210               107
   7           near violations        2             165                47
   8           guides tiles           4             155                 3

The route left 155 violations where r20 left 3: 26 shorts, 12 metal
spacing, 87 end-of-line keep-out, 23 end-of-line spacing and 7 cut
spacing markers. Every one lies in one spot of 30 by 20 um at x 40 to 70
um, y 160 to 180 um, 109 of them in the 10 um square at x 50 to 60, y 160
to 170, mostly on M2 (77) and M3 (37). The nets are the reorder unit's
s1_select and local nets and the tag_received_dw and tag_start_dw buses
between the tag table and the reorder unit. It is the place of r20's three
M3 spacing markers (x 51.1 um, y 162.6 to 163.6 um). On the routed
database the 600 um2 of the spot hold 2,631 cells of 354 um2 (59%
of the area, taps aside), 1,625 of the completion builder and 958 of the
reorder unit, well clear of the SRAM row (y up to 86 um) and the tag table
(x up to 16 um). It is the crossing of the reorder unit's select logic
with the completion builder's data path, which iterations 3 to 8 did not
clear this time. The antenna check finds no violation and
every supply pin is connected.

The route needs a repair of that spot before the layout can pass the
routing and DRC checks: either an incremental detailed route of the spot on
the routed database, with the cells there spread first, or a placement
keep-out of lower density over it ahead of the second global route.
Neither has been run.

Routed timing and threshold swaps
=================================

Extraction (OpenRCX) took 7 minutes and the swap stage 12. On the routed
database, before the swaps:

.. code-block:: text

   SS unless stated              5_1b after pass 2   routed, OpenRCX   r20 routed
   core_clk setup WNS (ps)            -112.5             -154.6          -127.6
   setup TNS (ps)                     -2,075            -8,029.3        -4,718.8
   failing setup endpoints             n/a                 240             167
   core_clk hold SS / FF (ps)      +27.9 / +7.6        +19.9 / -4.2     +6.3 / -3.4
   eth_clk setup WNS (ps)              +98.7              +123.6          +157.5
   scan_out max delay (ps)             -43.1               -45.1           -40.3

The route cost 42 ps of setup against the second global route (r20: 6
ps). The worst paths are those of the second global route: u_reorder
skid_beat[1][0] to reorder SRAM ram2's write data (-154.6 ps), and
u_reorder/return_select[2] to the pcie_tx skid and data registers (-135.7
and -125.0 ps). The swap stage held 33,827 cells on 43,871 hold paths
under 15 ps out of the setup swaps, repaired against 240 failing
endpoints, swapped 139 cells to slower flavours for hold (310 failing
endpoints in the first round, 8 in the second) and 49 drivers for slew
(122 pins over the limit before, 66 after), 379 cells in all with no wire
changed. The SLVT share went from 18.8% to 19.0%.

Final database
==============

Fill and the final database took 4 minutes, the final extraction and
report 2 and the GDS 5; the flow ended at 19:56, 5 hours 39 minutes after
synthesis started. The final database reads, at SS in the flow's view:

.. code-block:: text

   final (after swaps)           r22          r20
   core_clk setup WNS (ps)      -76.7        -62.1
   setup TNS (ps)             -1,763.3       -708.9
   core_clk hold SS / FF (ps)  +19.9 / +1.9  +14.1 / +2.1
   eth_clk setup WNS (ps)      +123.6       +157.5
   scan_out max delay (ps)      -11.1         -7.1

93 core_clk endpoints fail setup. The worst path runs from
u_reorder/skid_beat[1][0] to reorder SRAM ram2's write data (-76.7 ps); the others run from
u_reorder/return_select[1] and [2] to the pcie_tx data and skid registers
(-73.9 ps and less), and the one max-delay miss is scan_out[25] from
u_frame_store/storage[16][140]. 892,012 fillers were placed, and
standard-cell area is 36,301 um2.

Repair of the route's spot (not landed)
=======================================

Two repairs of the spot were tried on r22's route database in a build
folder of their own, beside the whole sign-off below, with seven threads.
Both spread the 711 cells of the spot (x 46.6 to 64.4 um, y 160.6 to
173.6 um, the markers' boxes grown by 2 um) by one site of padding on
either side and legalised them: 248 cells moved, at most 0.81 um. The
wires of the 886 nets of the moved cells and of the markers were taken
off, and those nets routed again, globally and in detail.

- First try: the incremental global route was started on the attached
  wires. After the spreading only 57,483 of the block's 155,353 routed
  nets still had a wire, and the detailed router's first iteration went
  over the whole block (22.5 GB at 7 minutes, no 10% mark yet, with the
  sign-off's 17.7 GB beside it). Stopped.
- Second try (``flow/eco/spot_repair.py``): every wire detached before
  the global router started, and the 154,467 nets not routed again held as
  special wiring of the same 3,463,754 shapes, with their guides set
  aside. Pin access took 13 minutes; the router then routed only the 886
  nets, but reported 11,751 violations after iteration 0, 8,433 after 1
  and 8,163 after 2, shorts and end-of-line markers on M2 to M7. Stopped.
  A run stopped after iteration 0 wrote its report: all 10,496 markers
  that give a box lie within x 20 to 100 um and y 100 to 200 um, along the
  freed bus nets (tag_received_dw, tag_start_dw), and it then crashed in
  the router's write-back (odb::dbITerm::setAccessPoint). With every other
  wire held, the freed nets found no room where the first route had none.

The script stays in the tree outside the flow, at the commit that records
this run. The layout below is r22's as the flow built it, spot included.

Whole sign-off
==============

``make signoff`` at bedd5ea on r22's final layout (no stage rebuilt, eight
cores, 21:15 to about 01:55, the routing check last at 16,750 s), SIGNOFF
FAIL:

.. code-block:: text

   pass   lock, size, structure, design, bench (18 items), coverage,
          placement, crossings, grid, gatesim (24 items), rtl (7 items,
          3,359 s), equiv, mutants, macros, parasitics, corners, power
          (87.7 mW at TT), sdc, constrained, exceptions, ir, goals
   n/a    frozen, antenna, rebuilt, levels, faults, record (35 figures
          written to runs/signoff.csv, nothing to compare with)
   open   electrical  slew over 320 ps on 108 pins at SS, 86 TT, 89 FF in
                      each mode, worst u_apb_regs/u_settings_sync/_1588_/SE
                      at 789 ps
   fail   slack       setup func SS -76.7 ps on 93 of 75,513 endpoints
                      (TNS -1,752 ps, u_reorder/skid_beat[1][0] to ram2
                      wd_in[26]); scan_out[25] -11.1 ps; output hold at FF
                      -0.7 ps at pcie_tx_data[17] (no row then); the two
                      scan-link hold rows of r20 had nothing under them
          clocks      core_clk port registers 97.9 ps from the mean at SS
                      (101 of 551 over 44.4), 85.6 TT, 78.3 FF; eth_clk
                      port registers 63.9 ps at SS (24 of 531 over 58.8,
                      no row then); clock-pin slew 100.9 ps at TT on 43 of
                      35,608 pins in both modes (shift had no row)
          routing     26 shorts and 156 rule markers, all in the spot
          drc         M4.S.2 (8) and V4.S.1-2-3 (3), in the spot
          lvs         17 shorts between signal nets, in the spot

The setup and scan_out figures equal the flow's final view to 0.1 ps. The
project's own checks then ran in the same ``make signoff``: scan shift
passes through all 32 chains (1,112 to 1,113 flops, 1,177 cycles), the
X-check passes (225 core cycles), and the hold report passes in every mode
and corner but func FF (-0.7 ps at pcie_tx_data[17], the output hold
above); worst hold elsewhere +6.8 ps at SS, +0.1 ps in shift at FF. Hold
buffers: 17,574, 5.18% of the standard-cell area (limit 10%). The clock
report was still running when this record was written, and the SLVT share
and final floorplan checks come after it.

``signoff/pending`` now carries this run's figures and a row for each
failing item, the spot's routing, DRC and LVS items included.

Not done
========

A repair of the route's spot that leaves it clean (a wider window of freed
nets, or a lower placement density there before the second global route),
and a whole sign-off after it. The clock report, SLVT share and final
floorplan check of this ``make signoff`` are not recorded here.
