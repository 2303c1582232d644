====================
Tarragon-PEB runs
====================

Each run of the flow that decided something is listed below, with a short
record of its own. Commits name the RTL that was synthesized; "+wt" marks RTL
that was still uncommitted in the working tree at that commit. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, the
specification's uncertainty and the scan flops in, on placement estimates.
Figures on the SRAM paths rest on the typical-only SRAM views and are
estimates.

The table gives every run so far.

=====  =============  ===============  ===============  ===========  ========  ========  ======  =========  =========
Run    Commit         Stage reached    WNS core / eth   TNS (ps)     Hold      Overflow  DRC     Area um2   Instances
=====  =============  ===============  ===============  ===========  ========  ========  ======  =========  =========
r01    3097551 +wt    synthesis        n/a              n/a          n/a       n/a       n/a     26,658     214,015
r02    3097551 +wt    synthesis (48)   n/a              n/a          n/a       n/a       n/a     25,696     206,657
r03    3097551 +wt    global place     stopped          stopped      n/a       n/a       n/a     27,124     216,396
r04    3097551 +wt    global place     stopped          stopped      n/a       n/a       n/a     27,069     216,291
r05    3097551 +wt    detailed place   -558.7 / 29.3    -2,041,187   -13.7 FF  n/a       n/a     31,054     229,663
r06    wt 21:40       synthesis        n/a              n/a          n/a       n/a       n/a     18,458     132,225
r07    5f3bc8d        detailed place   -509.1 / 327.6   -440,074     -14.4 FF  n/a       n/a     19,920     140,855
r08    0059d09        detailed place   -382.8 / 266.0   -68,547      -13.5 FF  n/a       n/a     18,930     128,342
r09    0059d09        global route     -382.5 / -82.1   -217,469     -82.1 SS  stopped   n/a     26,062     170,456
r10    8d39a36        detailed place   -54.3 / 359.9    -450         -11.2 FF  n/a       n/a     19,079     129,144
r11    739c48a        detailed place   -5.9 / 211.6     -32          -13.3 FF  n/a       n/a     19,255     129,701
r12    739c48a        global route     -287.0 / -13.4   -55,552      -93.6 FF  1,222     n/a     25,535     n/a
r13    262f4c0        detailed route   -44.9 / 2.3      -5,944       +6.3 FF   1,829     28,638  n/a        159,430
r14    262f4c0        detailed route   -42.5 / 5.9      -217         +1.0 FF   1,302     75,042  36,389     154,595
r15    262f4c0        GDS              -748.3 / 172.4   -311,966     -46.5 FF  28        12,599  35,869     159,041
r16    34d6a34        detailed route   -254.7 / 181.3   -108,159     -27.2 FF  30        539     36,480     166,351
r17    34d6a34        GDS              -75.1 / 178.8    -2,573       +0.4 FF   422       6       36,145     161,747
r18    34d6a34        GDS              -75.1 / 178.8    -2,573       +0.4 FF   422       6       36,145     161,747
r19    34d6a34        GDS              -47.7 / 179.3    -892         +2.2 FF   445       26      36,402     n/a
r20    70106c9        GDS              -62.1 / 157.5    -709         +2.1 FF   359       3       36,438     163,741
r21    ae2eb8f        global route     -130.7 / 112.9   -2,958       -6.4 FF   313       n/a     36,420     n/a
r22    7150b82        GDS              -76.7 / 123.6    -1,763       +1.9 FF   363       155     36,301     n/a
r23    7150b82        GDS              -112.4 / 120.3   -1,236       +2.3 FF   310       0       36,533     n/a
=====  =============  ===============  ===============  ===========  ========  ========  ======  =========  =========

Area is standard-cell area, macros excluded (11,324 um2 for the nine SRAMs).
r09's figures are after the clock trees and hold repair, with propagated
clocks and no setup repair; its eth_clk entry is its setup slack, and its
area and instances include 23,837 hold buffers. r10's are after the setup
repair that was then added to detailed placement. r12's timing is on global-route
parasitics without repair. r13's timing is after the tree and its repair,
and its overflow is that of its global route, which runs without repair
since c93de55. Its DRC figure is the router's count after its second
iteration; instances are counted on the database after the trees, taps
included. r14's timing is after the tree and its repair; its DRC figure is
the router's count after its first iteration, the second having been stopped
by the kernel for memory halfway; its area and instances are after the
trees.
r15's timing is that of its final database on OpenRCX parasitics, after
the repair on the first routed database and a second detailed route from
scratch; its overflow is that of its first global route, its DRC figure
the router's count after the second route's two iterations, its area that
after the repair, and its instances are counted without fillers. After its
trees and their repair r15 stood at -0.3 / +178.3 ps, and after the repair
on the first routed database at -45.4 ps and +8.0 ps of hold.
r16's timing is that of its detailed route on OpenRCX parasitics, before
the threshold swaps (after the repair on the global routes it stood at
-218.1 ps, TNS -89,622 ps, hold -44.3 ps FF there); its swap stage
deleted the wires of 2,933 nets, so its final database and GDS are void; its overflow is that
of its first global route, its DRC figure the router's count after its fourth
iteration, and its area and instances are after that repair (commit
34d6a34 for synthesis, 27eca37 for the stages after the trees).
r17's timing is that of its final database on OpenRCX parasitics, after
the guarded threshold swaps (on its detailed route before them -139.4 ps,
TNS -8,299 ps, hold +0.4 ps FF on core_clk); its overflow is that of its
first global route (the second's was 352), its DRC figure the router's
count after its seventh iteration, its area after the second repair, and
its instances are counted without fillers, taps and SRAMs included
(commit 34d6a34 for synthesis, r16's databases up to the trees, and
d112f47 for the stages after them, with the swap stage as committed
after it, which keeps the wires). Its final layout went through the
whole sign-off (``make signoff`` at 1f3b04f), whose figures its record
gives.
r18 is r17 with the extraction moved out of the swap stage, so that the
final database keeps the router's patches; every figure is r17's, and
its GDS passes DRC (180 windows) and LVS (commit 34d6a34 for synthesis,
r17's databases up to the detailed route).
r19's timing is that of its final database on OpenRCX parasitics (on
its second global route after the repair's second pass it read -129.0
ps, TNS -1,394 ps, +7.1 ps hold FF), and its overflow that of that route (the first route is
r18's, 422); its DRC figure is the router's count after its seventh
iteration, five of them shorts (commit 34d6a34 for synthesis, r18's
databases up to the first global route, 4936eb2 for the stages after
it); its path to scan_out[26] misses by 169.8 ps.

r20's timing is that of its final database on OpenRCX parasitics (after
its second global route and the repair's second pass it read -121.5 ps,
TNS -1,575 ps, +7.7 ps hold FF, and on its detailed route before the
swaps -127.6 ps, TNS -4,719 ps), and its overflow that of its second
global route (the first's was 377); its DRC figure is the router's count
after its ninth iteration, no short among them (commit 70106c9 for
synthesis, the RTL with the function mends, 4936eb2's stages, and
b430692's detailed route of nine iterations); scan_out[25] misses its
max delay by 7.1 ps.

r21's timing is that of its second global route after the repair's second
pass, with the flow's stages of b430692 (commit ae2eb8f for synthesis, the
RTL with the power-on session rule); its detailed route has not run.
r22's timing is that of its final database in the flow's view, after the
threshold swaps, on the RTL with the three-reset rule; its overflow is
that of its second global route, and its DRC figure the detailed route's
own count after iteration 8.
r23's timing is that of its final database in the flow's view, on r22's
RTL with the flow of 417e026 (a partial blockage over r22's route spot in
global placement, the detailed route bounded at iteration 16); its
overflow is that of its second global route, and its DRC figure the
detailed route's own count, which reached 0 after iteration 8.

Records:

- ``r01_first_synthesis.rst``: r01 and r02, size against the plan.
- ``r03_first_placement.rst``: floorplan on the polygon L, the floorplan
  check and its failing case.
- ``r08_timing_round.rst``: r08, placement after the first RTL timing round.
- ``r06_clock_gates.rst``: r06 and r07, clock gates inferred in
  synthesis, NUM_TAGS 48, and placement on the result.
- ``r09_clock_trees.rst``: r09, clock gate cloning, domain balance, the
  first clock trees, hold repair and the global route that did not
  converge.
- ``r10_placement_repair.rst``: r10 and r11, the second timing round and
  setup repair at detailed placement.
- ``r12_scan_order.rst``: r12, scan chains reordered along the clock
  trees, repair after the tree, global and detailed routing.
- ``r13_power_on_fix.rst``: r13, the run from synthesis after the power-on
  fix, the skew trim trial, the mutant survivors and the first whole
  sign-off run.
- ``r14_corner_eco.rst``: r14, corner density, flop arrays by word, the
  placement trials at the corner and the repair on r13's routed database.
- ``r15_split_row.rst``: r15, the macro row split into two banks with the
  reorder bank west, core_clk at the inner corner, gates as tree leaves, and
  the SRAM clock gates hung early on the routed tree.
- ``r16_one_route.rst``: r16, repair on the global routes' parasitics
  before one detailed route, the clock tree timed on its global routes,
  and the trial with clocks on M6 and M7.
- ``r17_second_round.rst``: r17, clock trees on M6 and M7, a second
  global route and repair with port buffers, seven route iterations, and
  threshold swaps with a hold guard, and the whole sign-off of its final
  layout.
- ``r18_route_patches.rst``: r18, the router's patches lost by the
  extraction in the swap stage, and DRC and LVS on the GDS that keeps them.
- ``r19_port_clocks.rst``: r19, the core_clk port registers' clocks
  brought within a window, registers moved off trunk nets, long wires
  split, a second repair pass on the router's own routes, and slew and
  hold margin in the swap stage.
- ``r20_function_mends.rst``: r20, the RTL with the function mends
  from synthesis to GDS, nine route iterations, and the sign-off checks
  run on its final layout.
- ``r21_power_on_session.rst``: r21, the RTL with the power-on session
  rule, to its second global route; the RTL comparison of r20's layout
  stage by stage, and the sign-off's patience.
- ``r23_spot_blockage.rst``: r23, r22's RTL with the route spot held
  open in global placement, from a clean build to GDS; the detailed route
  ends with no violation.
- ``r22_three_resets.rst``: r22, the RTL with the three-reset rule, from
  a clean build to GDS with the detailed route at 14 threads, the stage
  times, and the one spot that the route left with 155 violations.
- ``r04_placer_repair.rst``: why the placer's own repair was made virtual,
  and the placed figures of r05, whose global placement was neither timing-
  nor routability-driven.
