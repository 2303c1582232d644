.. ============================================================================
.. runs/r14_corner_eco.rst : corner density, arrays by word, repair after routing
.. ============================================================================

=============================================================================
r14: corner density, flop arrays by word, and timing repair after routing
=============================================================================

Scope
=====

r14 runs the flow from synthesis on the RTL of 262f4c0 with four changes
to the flow:

- synthesis maps flop arrays word by word ahead of the stock coarse memory
  pass (``flow/scripts/1_synth.tcl``), so that each flop keeps its array
  word's name for the sign-off's RTL comparison;
- the flow SDC no longer gives scan_in a functional budget: the func mode
  holds scan_in at 0 by case analysis, as the chip ties it low;
- global placement holds the cell density at 35% in two boxes beside the
  inner corner of the L (``flow/scripts/3_1_global_place.tcl``), which are
  taken off again before legalization;
- two new stages repair timing on the routed database
  (``flow/scripts/5_3_eco_repair.tcl``) and route the changed nets
  (``flow/scripts/5_4_eco_route.tcl``); the final stage reads the latter.

Figures are at SS with the flow SDC unless a line says otherwise. The
trials below ran outside the flow, in a scratch folder, from r13's
databases.

Synthesis
=========

.. code-block:: text

   floorplan: 125144 instances, 35526 flops, cells 18779.5 um2,
              after scan 21394.0 um2, macros 11323.6 um2
   floorplan: W = 292.68 um, L core area 61736.1 um2, starting utilization 53.0%

Mapping the arrays word by word gave 4,492 fewer instances and 139 fewer
flops than r13 (129,636 and 35,665) and a die 2.7 um narrower.

Corner trials at placement
==========================

Three trials on r13's netlist compared the global route of the legal
placement, before the clock trees, with the stage's own router settings
(M2 to M7, adjustment 0.25, ten congestion iterations):

.. code-block:: text

   Trial                              Overflow  Wire (m)  core_clk  TNS (ps)
   r13's placement                         355     1.61     -272.7   -44,805
   35% density at the corner               68     1.66     -331.5   -74,025
   routability-driven placement           287     1.62     -298.1   -39,068

(Overflow in edges summed over the layers; timing on global-route
parasitics without repair.) The density boxes took the overflow down to a
fifth; the routability-driven placer, at one more global route per
round, to four fifths. The boxes cost 3% of wire and setup slack on the
global route, which repair has to recover. The flow takes the boxes.

Placement and clock trees
=========================

.. code-block:: text

   stage    core_clk  eth_clk  TNS (ps)  hold (SS / FF)
   3_dpl       -16.7    318.1     -19.1  -8.8 / -11.6 (ideal clocks, no hold repair)
   4_cts       -42.5      5.9    -217.1  6.0 / 1.0

Placement meets the bar of -44 ps. After the trees and their repair,
10,983 hold buffers (r13: 11,208); standard-cell area 36,389 um2, 44% of
the core. The 32 chains hold 1,110 to 1,111 flops.

Global route
============

.. code-block:: text

   Layer  Overflow (r13)
   M2       212   (722)
   M3        41   (169)
   M4       483   (561)
   M5        27    (82)
   M6       531   (280)
   M7         8    (15)
   Total  1,302 (1,829)

The peak at the corner fell from 524 to 166 units
(``runs/r14_congestion.png``). What is left runs in a strip at x 152 to
160 um from the macro row's top (y 86 um) down over replay banks 1 and 2,
whose pins face the channel at x 161 to 176 um: the nets there are mostly
the reorder unit's write data (s3_data), the tag tables' buses
(tag_received_dw, tag_length_dw) and completion-builder nets, which cross
from the logic at the corner to the reorder banks at x 193 to 291 um. The
placement picture shows why: the frame store, the largest unit, is placed
in two halves, one in the upper arm and one at the east end of the lower
arm, and the reorder unit and completion builder are spread round the
corner and down between the banks. Unit regions are the next step.

Timing on the global route is worse than r13's: core_clk -635.0 ps, eth_clk
+28.6 ps, TNS -415,081 ps, hold -68.7 ps at SS and -97.7 ps at FF. The worst
path starts at u_completion_builder/return_2, whose inverter drives 20
loads and 52 fF, and a NAND2x1 behind it 65 fF with 754 ps of slew; the
placement estimate had shown none of this, and repair only ever saw the
estimate. On the clock side a leaf buffer of core_clk takes 237 ps behind a
branch buffer driving 72.8 fF.

Repair on the routed database (trial on r13)
============================================

``5_3_eco_repair.tcl`` ran on r13's routed database. The OpenRCX
extraction at its start gave the same figures as r13's final stage and
sign-off (core_clk -471.2 ps, eth_clk -33.0 ps, hold -115.4 ps at FF).
Then, with extracted parasitics on every routed net and placement
estimates on the nets that repair changes:

.. code-block:: text

   step            result
   repair_design   623 slew and 4 capacitance violations: 597 buffers, 180 resized
   setup repair    1,878 failing endpoints, 375 repaired: WNS -342.0 -> -46.4 ps
                   (1,123 cells resized, 967 of them to a faster threshold)
   hold repair     3,356 endpoints: 1,753 buffers, worst hold +8.0 ps
   legalization    7,390 new, resized or moved cells; 8,096 wires removed
   global route    10,854 nets rerouted incrementally, 1,110 edges still over

.. code-block:: text

   corner  group      setup    hold
   slow    core_clk   -49.1    24.8
   slow    eth_clk     27.6    15.4
   fast    core_clk   231.8     8.0
   fast    eth_clk    339.7     8.0
   slow    TNS      -4,530.3

The stage took 89 minutes, 30 of them in the incremental global route,
which spent them in maze routing round r13's congested corner.
``5_4_eco_route.tcl`` on the result was stopped in its first iteration:
beside the sign-off run and r14's global route it had reached 41.5 GB of
memory and 13.6 GB of swap, with the swap nearly full. It has not yet run
alone.

Detailed route
==============

Pin access and the first iteration ran as on r13 (ten threads, peak 45.7
GB); the first iteration took 56 minutes and left 75,042 violations, 18%
fewer than r13's 91,603, with fewer shorts on M2 (7,454 against 10,723)
and V2 (474 against 2,816):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1166      0    619      0    111      0     22      0
   EOL                  0   3515      0   1354      0    753      0    113      0     33      0      3
   Metal Spacing      630   1891      0   4316      0   1094      0    123      0     52      0      4
   Recheck             34   8538      0   6317      0   1907      0    448      0     81      0     11
   Short                0   7454    474   3284     97   1650     75    519     23    300      6      9
   eolKeepOut           0  18852      0   4492      0   3877      0    642      0    144      0      9

Wire after it was 1,515,900 um. The second iteration was at half its
work, with 48,650 violations, when the kernel stopped the router for
memory: the sign-off run of r13 had started its routing check beside it.
r14 has no routed database, and the repair and final stages have not run
on it.

What was not run
================

- r14's detailed route to its bound, the repair stages, fill, GDS and
  sign-off;
- ``5_4_eco_route.tcl`` to its end on any database.
