.. ============================================================================
.. runs/r15_split_row.rst : split macro row, swapped banks, clock trees
.. ============================================================================

=============================================================================
r15: split macro row, swapped banks, gates as tree leaves
=============================================================================

Scope
=====

r15 takes r14's netlist (RTL 262f4c0, synthesis unchanged) through a new
floorplan and clock tree stage:

- the macro row is broken into two banks with a 49 um gap of full-height
  logic below the inner corner, the reorder bank in the SW quarter ending
  at the corner's x and the replay bank flush east
  (``flow/scripts/2_2_macros.tcl``); the corner density boxes of r14 are
  dropped;
- core_clk's pin moves from the west edge to the notch's west edge at the
  inner corner, beside eth_clk (``flow/scripts/2_3_pins.tcl``);
- clock gates drive their registers directly, as leaves of the tree, with
  clones of at most 24 registers within 30 um, sized ICGx5; the scan-clock
  balance cells sit on each mux's scan input (``flow/scripts/4_1_cts.tcl``);
- the repair stage on the routed database sizes the SRAM clock gates up
  and hangs them early on the tree (``flow/scripts/5_3_eco_repair.tcl``,
  not yet run);
- detailed routing runs to a clean result or 40 iterations.

Figures are at SS with the flow SDC unless a line says otherwise.

Floorplan trials
================

r14's global route after the trees overflowed on 1,302 edges, in a strip
below the inner corner over the second replay pair. Its congestion report
named the completion builder's buses to the reorder pipeline
(``tag_received_dw``, ``tag_length_dw``) and the reorder pipeline's
``s3_data``. With the row unbroken from x = 95.8 um to the east edge, the SE
quarter is joined to the rest of the block only by the 60 um band above the
row. Counted on r14's placement, about 2,600 nets crossed that band between
x = 155 and 170 um, and the completion builder alone has 4,254 nets to the
reorder pipeline.

Four placements of r14's netlist were routed globally without trees, with
the stage's router settings (M2 to M7, adjustment 0.25, ten congestion
iterations):

.. code-block:: text

   Trial                               Overflow  Wire (m)  Placed WNS  GRT WNS   GRT TNS (ps)
   r14 row, corner density boxes           257     1.62       -16.7    -569.7     -164,433
   gap below the corner, boxes kept         17     1.56       -22.5    -394.5     -150,835
   gap below the corner                      1     1.53      -102.4    -191.6      -14,549
   gap, reorder bank west (r15)              5     1.52        -6.3    -310.5      -24,786

("Placed WNS" is core_clk after the placement's own repair; the global-route
columns carry no repair.) The gap alone removed the overflow. With the
reorder bank east, the reorder pipeline and the completion builder sat in
the gap and the completion builder's handshake with the pcie_tx port
crossed the block twice (-102.4 ps, ``stream_active`` to
``pending_outputs``). With the banks swapped, the reorder pipeline, the
completion builder and the pcie_tx port share the SW quarter, the frame
store is placed in one piece above the replay bank, and the placed slack
is -6.3 ps. The worst global-route paths of that trial were unbuffered
high-fanout nets (``u_reorder/skid_valid[0]`` into SRAM write data, and the
core reset synchronizer's output), which the repair after the trees
buffers.

Clock tree trial
================

The tree stage was taken apart on r14's placement. At SS on placement
parasitics, core_clk's earliest sink was 412 ps from its port: 125 ps from
the west-edge pin to the mux that the tree builder places at the sinks'
centre, about 215 ps of tree to a gate, and 46 ps for the root and two leaf
buffers that the builder put under each of the 1,645 gates. The builder
then padded every other branch to the slowest gated subtree. Gate clones of
24 registers spread over up to 115 by 90 um gave 505 clock pins over 60 ps
of slew at TT.

.. code-block:: text

   Tree (r14 placement)        core_clk min/mean/max  skew   eth_clk min/mean/max  skew   pins > 60 ps (TT)
   r14 tree stage                    412 / 476 / 520   108         379 / 427 / 505   126        505
   gates as leaves, 30 um clones     331 / 404 / 455   124         252 / 312 / 375   124          9

Repaired, the second tree left core_clk at -6.1 ps (r14: -42.5 ps) with
10,817 hold buffers (r14: 10,983). Its SRAM clocks arrived 24 to 37 ps after
the register mean, where the clock plan asks for 30 ps before it.

Flow run
========

.. code-block:: text

   Stage            core_clk WNS  eth_clk WNS  TNS (ps)   Hold SS / FF   Other
   3_dpl                 -1.8        +373.8        -9.5   +16.2 / -10.2
   4_cts                 -0.3        +178.3        -0.3   +15.1 / +1.2   9,027 hold buffers, 35,139 um2, 149,596 instances
   5_1_grt             -364.5        +158.2    -132,304  -118.8 / -111.6 overflow 28, 1.68 m of wire

(5_1's timing is on global-route parasitics without repair.) The floorplan
check passes on 3_dpl. The clock report on the tree stage (placement
parasitics, arrival midway between early and late, SS, func):

.. code-block:: text

   clock     sinks     min    mean     max    skew   latest_sink
   core_clk  25097   283.1   332.5   390.3   107.3   u_reorder/u_reorder_ram2/u_macro/clk
   eth_clk    9748   240.5   276.9   302.7    62.2   u_mac_tx_port/skid_beat[149]$_DFF_P_/CLK
   apb_clk     692   230.6   252.1   264.1    33.5   u_apb_regs/u_settings_sync/holding[118]$_DFFE_PP_/CLK

eth_clk meets both its targets at this stage. core_clk's latest sinks are
its SRAMs (seven of nine between 364 and 390 ps), each behind its unit's
clock gate, which is a leaf of the tree like any other gate.

SRAM clocks on the tree
=======================

The repair stage on the routed database now sizes the SRAM gates to
ICGx8DC and moves each to the tree net whose driver's arrival, plus about
0.5 ps/um of wire, brings its SRAMs 30 ps ahead of the register mean. Tried
on the repaired tree database with placement parasitics (late arrivals):

.. code-block:: text

   SRAM clocks (late, SS)      before        after      register mean   target
   9 SRAM clock pins           417 - 467     350 - 381          389.5     359.5

A gate with two SRAMs took 94 ps as ICGx5 and 62 ps as ICGx8DC. The move
takes the same time from the gates' enable paths, which had 99 ps of setup
slack or more in the tree trial.

Detailed routing
================

A first detailed route without an iteration bound was stopped halfway
through its first iteration (25,552 violations, 37 GB), because the
router saves nothing until it ends and the stage would have outlasted the
working session. Bounded at three iterations, its first iteration ended
after 52 minutes with 61,704 violations (r14: 75,042), at a peak of 47.7 GB:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    821      0    260      0     34      0     12      0
   EOL                  0      0   3105      0   1000      0    439      0     33      0      2      0      0
   Metal Spacing      614      0   1567      0   3517      0    531      0     39      0     19      0      0
   Recheck             25      0   8468      0   5976      0   1721      0    415      0     74      0      7
   Short                0      1   6023    322   2463     60    810     24    191     13     87      3      6
   eolKeepOut           0      0  17199      0   3293      0   2349      0    171      0      9      0      0

The second iteration took 57 minutes and left 11,781 violations (r14's
second iteration was stopped halfway, at 48,650), 5,397 of them on M2 and
3,844 on M3. The third took 37 minutes and left 9,722 (M2 4,383, M3
3,036, M4 1,378), and the stage saved its database with no antenna
violation. With the global overflow gone, the first iteration's count fell
by only a fifth. Two thirds
of the violations are on M2 and M3, next to the cells' pins, so they
follow the local cell density rather than the global route. Their cause
and cure (placement density, padding of pin-dense cells) are still to be
found.

Repair on the routed database
=============================

Extracted with OpenRCX, the routed block before repair missed setup by
440.5 ps at SS (TNS -184,443 ps) and hold by 133.0 ps. The worst paths end
at the reorder SRAMs' write data, where single-stage gates drive long
wires to the macro pins (an OA222x2 into 64.8 fF, then an INVx1 with 498 ps
of delay). On the routed clock tree the register mean was 392.5 ps, so the
SRAM gates were aimed at 362.5 ps, and three of the six moved:

.. code-block:: text

   sram clocks: u_read_splitter/u_table_gate/u_icg   397.4 ps at its SRAMs, 1.6 ps off after the move
   sram clocks: u_reorder/u_ram_gate/u_icg           431.2 ps at its SRAMs, 2.9 ps off after the move
   sram clocks: u_reorder/u_ram_gate/u_icg_clone1    464.8 ps at its SRAMs, 1.1 ps off after the move

The first run of the stage stopped at ``repair_design`` with
``[ERROR EST-0104] inconsistent parasitics state``: the gate moves edit the
database behind the parasitics estimator. The stage now estimates again
and reads the extraction over the estimates before the repair; the SPEF
reader then warns for the six pins that moved. Reading the SPEF once for
each corner by name stopped the same way and was dropped.

.. code-block:: text

   5_3, SS                     routed, before     after repair
   core_clk setup WNS (ps)            -440.5            -45.4
   setup TNS (ps)                   -184,443           -1,436
   hold WNS (ps), SS / FF       -133.0 / -120.5      +8.3 / +8.0
   cells changed                           -   10,609 (3,468 hold buffers, 253 slew buffers, 1,434 resized)
   nets stripped for routing               -   18,725
   standard-cell area (um2)                -   35,869

Setup repair is held to sizing and pin swaps (no new buffers), and 101
endpoints still fail. The worst remaining paths run from reorder
registers through the completion builder's tag picker into plan_copy, with
an INVx1 driving 15.6 fF (182 ps of slew) at their end.

Routing after the repair
========================

The repair stripped the wires of 18,872 nets. Two ways of routing only
those nets on the routed block ran out of memory:

.. code-block:: text

   attempt                                      track assignment         first pass
   every net's guides, router's schedule        761k + 596k wires        47 GB resident, 21 GB swapped, CPU at 5%
   stripped nets' guides only, stepped passes   103k + 83k wires         48 GB resident, 20 GB swapped at 10% of the tiles

On a routed database the router spends its first three iterations on
incremental passes, which visit every tile with all routed nets loaded.
Both attempts were stopped once the machine was swapping with its cores
idle. The stepped version (one incremental pass, then the router's
violation-driven steps through ``drt::step_dr``) also showed that steps
which rip up only around violations do nothing on a database read from
disk, because the router keeps its violation markers in memory only.

The repair's routing stage now clears every signal wire and routes the
block again from the global route that the repair stage updated, bounded
at two iterations. Pin access took 16 minutes, the first iteration 52
minutes (67,311 violations, against 61,704 before the repair) and the
second 53 minutes, at a peak of 47.8 GB:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    307      0    141      0     14      0      5
   EOL                  0    708      0    298      0    235      0     22      0      0      0
   Metal Spacing      288    218      0   1783      0    206      0     16      0      0      0
   Recheck             12    846      0    604      0     73      0      1      0      0      0
   Short                0    491     26    497      4    253      3     25      0     11      0
   eolKeepOut           0   3342      0    967      0   1092      0    111      0      0      0

That leaves 12,599 violations (11,781 after the same two iterations
before the repair), 1,310 of them shorts, on 1,482,590 um of wire; the
antenna check finds nothing.

Final database
==============

The final stage filled the rows, wrote the database and GDS, and timed the
block on OpenRCX parasitics. The second route undid the repair:

.. code-block:: text

   6_final, OpenRCX        SS setup    SS TNS      SS hold    FF setup    FF hold
   core_clk (ps)             -748.3    -311,966      -22.0      -201.0      -46.5
   eth_clk (ps)              +172.4           -      +20.5      +444.8       +5.5

The worst path (u_completion_builder/rd_beat[1] to
u_reorder/forward_data_1[31]) spends 725 ps in a BUFx2 whose net now
carries 24 fF over 5.8 kohm of routed segments, behind a repair buffer
(wire11576, BUFx6f) that drives 92.5 fF. The repair was sized against the
first route's wires, and the second route, unconverged at 12,599
violations, lays at least these nets out differently. Only this path was
traced. Repair and route have to work on the same wires: either the
routing of the changed nets alone is brought within memory, or the repair
runs again on the final routes.

Not run
=======

Sign-off has not been run on r15's final database. The routed picture in
the README is r15's GDS.
