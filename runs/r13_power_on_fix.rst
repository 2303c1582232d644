.. ============================================================================
.. runs/r13_power_on_fix.rst : run from synthesis after the power-on fix
.. ============================================================================

===========================================================================
r13: synthesis to global route with the power-on fix and the routing fixes
===========================================================================

Scope
=====

r13 runs the flow from synthesis on 262f4c0 (RTL with the settings transfer
held off while the APB domain is in reset), with the flow SDC carrying the
functional budget of scan_in and scan_out, the scan reorder stage, and
repair on global-route parasitics with the router's congestion allowance
given on every call. Figures are at SS with the flow SDC unless a line
says otherwise.

Placement
=========

.. code-block:: text

   slow  core_clk   max  0.9
   slow  eth_clk    max  253.9
   slow  tns_setup  0.0
   slow  path_delay max  26.5

Both clocks meet setup at detailed placement on placement estimates with
ideal clocks; the chains hold 35,665 flops (four more than r12: the core
domain's copy of the APB reset synchronizer and its wait flag).

Skew trim trial on r12's tree
=============================

A trial stage inserted BUFx2 delay cells in front of the registers of every
leaf net whose registers arrive more than 12 ps ahead of their domain's
median, one per 18 ps, at most four (524 leaf nets, 770 cells). The clock
report, func mode, placement estimate:

=========  ======  ==============  ==============
Clock      Corner  r12 tree        With the trim
=========  ======  ==============  ==============
core_clk   SS      95.1 / 521.6    124.9 / 552.1
eth_clk    SS      117.1 / 474.3   63.1 / 476.2
core_clk   FF      not run         71.6 / 334.3
eth_clk    FF      not run         37.2 / 278.6
=========  ======  ==============  ==============

(skew / latest insertion, ps). eth_clk meets 80 ps; core_clk got worse,
because a BUFx2 driving a whole leaf of up to 24 registers is slow and
gives 183 ps of clock-pin slew, and because the medians were taken from
arrivals that mix scan_clk with the functional clock. The trim is not in
the flow. Delay cells in front of each leaf buffer's input, and medians
taken with test_mode held at 0, are the next step.

Mutants on the fixed RTL
========================

``signoff run --only mutants`` on 262f4c0 with the bench of c2f47b5 (1,781 s):
26 of 30 over all modules and 16 of 20 in control logic are caught, above
the bars of 26 and 14. The survivors:

======  =======  ===========================================================
Number  Draw     Change
======  =======  ===========================================================
1       all      frame builder room_fresh[0] stuck at 0 (room of a fresh frame)
14      all      round-robin pick, first request of a quad inverted
15      all      counter bit 29 stuck at 0 (not reached within a bench run)
30      all      classifier sop_is_completion stuck at 0 in the posted load
97      control  counter bit 17 stuck at 0
99      control  reorder write_skid order inverted
105     control  reorder aborted term, outstanding[i] stuck at 1
108     control  reorder aborted term, outstanding[i] inverted
======  =======  ===========================================================

The same eight survive on the RTL before the fix. With the bench before
c2f47b5, mutant 14 was caught, by test=reset_core only; the bench no longer
reads the ports inside a reset window, and that accidental catch went with
it. The others survived both benches.

A second trial put the delay cells in front of each early leaf buffer's
input instead, with the medians taken at test_mode 0 (522 leaf nets, 768
cells). It made both clocks worse (core_clk 125.1 ps, eth_clk 118.1 ps of
skew at SS, latest sinks 552.3 and 531.2 ps): insert_buffer was given no
location, so the delay cells were legalized away from the leaf buffers
and their wires added far more than 18 ps each. A trim needs the cells
placed at the leaf buffer's input.

Clock trees and repair
======================

.. code-block:: text

   clock gates: 616 gates, 1051 clones added
   domain balance: u_eth_clock_mux/u_mux     4 delay cells, mean 610.6 ps against 609.2 ps
   leaf changes      27607 before, 5137 after (hops between flops on different leaf nets)
   [INFO RSZ-0094] Found 2383 endpoints with setup violations.
   final | ... | -223.973 | ... | 424 | u_frame_store/storage\[21\]\[251\ ...
   [INFO RSZ-0032] Inserted 11208 hold buffers.

==========================  ===============  ===============
After tree and repair, SS   r12              r13
==========================  ===============  ===============
core_clk setup              -3.3 ps          -44.9 ps
eth_clk setup               +2.9 ps          +2.3 ps
path_delay (max delay)      +4.2 ps          -220.7 ps
TNS                         -4.3 ps          -5,944 ps
Hold, worst SS / FF         +5.4 / +5.3 ps   +8.9 / +6.3 ps
Hold buffers                6,654            11,208
==========================  ===============  ===============

Two causes. The core_clk miss runs from the reorder's aborted flags into
the completion builder's pick through an INVx1 driving 15.6 fF (243 ps of
slew), a placement that setup repair without rebuffering cannot mend. The
path_delay miss is new and comes from the flow SDC's functional budget on
scan_in: a chain that holds only eth_clk flops starts at scan_in, which
that budget times against core_clk, so the path falls under the core to
eth crossing bound of 888.9 ps, and the bound counts from the reference
register's clock arrival (about 510 ps) plus the 355 ps budget. func.sdc
has the same budget, so sign-off's func mode sees the same path. Either
every chain must start in the domain whose clock its scan_in is budgeted
against, or the functional budget of scan_in must follow the chain's
first domain. The hold buffers also grew, since the functional budget now
reaches every chain head.

The latency run of aadd2e3 now loads all four slots of a block at once and
catches mutant 14 (27 of 30, 16 of 20; the other seven survivors remain).

The bench of fdffb44 adds three scenarios: oneway fills two frames exactly
with an odd-length TLP opening the second (mutant 1), ordering sends a
host completion and then reads queued behind posted writes with mac_tx
held (mutant 30), and reset_core holds all 48 slots at the far-end INIT
and reads STATUS for zero tags in use afterwards (mutant 108). The
mutants check then catches 29 of 30 and 17 of 20. Four survivors remain:

======  =======  ===========================================================
Number  Draw     Why no test catches it
======  =======  ===========================================================
15      all      CNT_RX_DISCARDS bit 29 needs 2^29 discarded frames
97      control  CNT_REPLAYS bit 17 needs 131,072 replays, over 300 us of
                 simulated time, beyond the bench's 40 s
99      control  swaps two write-skid entries of one bank; outputs differ
                 only for a completion that breaks the 32-byte boundary
                 rule or a slot reused within a few cycles (argued, not
                 proved)
105     control  sets aborted[19] only while slot 19 is free; every reader
                 masks it with the slot's outstanding flag (2-step
                 induction with sby, not part of the repository)
======  =======  ===========================================================

The bench's CPU time stays near 36 s for the twelve runs with three run
side by side on a loaded machine (29 s on a quiet one), close to the 40 s
allowed.

Global route
============

One round of 10 congestion iterations (13.5 minutes, non-default rules
taken off 3,382 nets first) left more overflow than r12, 1,829 edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1278574        530185           41.47%             6 /  1 / 722
   M3             1871793        867393           46.34%             1 /  8 / 169
   M4             1436822        462335           32.18%             6 /  1 / 561
   M5             1494031        376597           25.21%             1 /  3 / 82
   M6             1067308        251047           23.52%             4 /  0 / 280
   M7             1139964         61428            5.39%             1 /  3 / 15
   Total          8288492       2548985           30.75%            19 / 16 / 1829
   [INFO GRT-0018] Total wirelength: 1801061 um

The stage first repaired on global-route parasitics. repair_design
(388 slew and one capacitance violation, 779 buffers in 382 nets) and
the setup repair (1,439 resized cells, WNS from -364.8 to -225.7 ps)
finished in 45 minutes. The hold repair that followed found 1,455
endpoints (worst -106.0 ps) and had not ended its first pass after 70
minutes: a stack trace showed each inserted buffer rerouting the whole
grid incrementally (Graph2D::rebuildUsedGrids under updateParasitics).
It was stopped, and the stage now routes, reports and writes the guides
without repair (c93de55). Repair moves to an ECO on the routed database.

The overflow sits at the inner corner of the L (runs/r13_congestion.png,
drawn by scripts/congestion_map.py from the stage's congestion report,
with the notch in light grey and the SRAMs in dark grey). The four
busiest 8 um tiles, between x 144 and 160 um and y 128 and 152 um, hold
1,064 of the 1,779 units of overflow that the report places, and a few gcells inside the notch
carry a wire over zero capacity:

.. code-block:: text

   x  144-152  y  144-152  overflow 524
   x  144-152  y  136-144  overflow 243
   x  144-152  y  128-136  overflow 149
   x  152-160  y  144-152  overflow 148
   x  112-120  y   80-88   overflow 41

Nets between the two arms of the L that the placer puts near the corner
on both sides have no shorter way than through the corner's few gcells,
and the placer's wirelength model does not see the notch. Fainter trails
run from the tops of the replay SRAMs (y 86 um) up to the corner.

Timing on the global-route parasitics of that stage, without repair:

.. code-block:: text

   corner  group       setup      hold
   slow    core_clk   -465.2     -90.3
   slow    eth_clk     -11.7     -33.2
   slow    path_delay -263.5      30.6
   fast    core_clk    -21.9    -111.5
   fast    eth_clk     318.6     -55.2
   slow    TNS     -143,979.7

The worst core_clk path (return_select_free_low[2] to pcie_tx_data[240])
spends 282 ps in an AO222x2 driving 25 fF and 330 ps behind an OR4x1
driving 45 fF with a 508 ps slew, on nets to which the placement
estimate gave far less load. The trees met hold on the placement estimate
(+8.9 ps SS, +6.3 ps FF), so the hold misses on the global route most
likely come from the clock nets' routed lengths. Neither cause has been
traced net by net.

Detailed route
==============

With ten threads and 40 GB of swap beside the 47 GB of memory, pin access
took 14 minutes. The first iteration took 57 minutes and peaked at 44.5 GB
(20 GB of it in swap while another check ran), and left 91,603 violations.
The second iteration was stopped, since seven more at that pace would not
end within the day. The stage was bounded with -droute_end_iter 1 and
run again; the router counts that bound inclusively and runs iterations 0
and 1, so the script's comment, which speaks of the first iteration only,
is wrong on that point. The rerun's first iteration gave the same 91,603
violations in 56 minutes, spread over every layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   1492      0    858      0    136      0     61      0
   EOL                  0   3733      0   1626      0    911      0    173      0     69      0      9
   Metal Spacing      671   2170      0   4484      0   1109      0    224      0    110      0     15
   Recheck             29   8976      0   6848      0   2096      0    452      0     73      0      4
   Short                0  10723   2816   6374    127   2104     84    510     30    271     19     35
   eolKeepOut           0  19419      0   6547      0   5154      0    793      0    193      0     73

Wire length after it was 1,493,579 um (M3 514,318 um, M4 321,905 um) with
2,001,684 vias.

The second iteration (58 minutes, 1 hour 54 minutes for the stage) brought
the count down to 28,638, with 1,488,925 um of wire and 1,970,453 vias:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    839      0    667      0     61      0     37      0
   EOL                  0   1212      0    817      0    659      0    171      0     40      0      9
   Metal Spacing      333    582      0   2418      0    553      0    153      0     48      0     11
   Recheck             15    825      0    620      0     93      0      3      0      0      0      0
   Short                0   2174    185   1566     37   1317     42    284      3    135      3     23
   eolKeepOut           0   5268      0   2707      0   3607      0    870      0    220      0     30

The router was still converging at a third of its violations per
iteration when the bound stopped it. Antenna checks find nothing (the
kit's LEF has no antenna rules), and every supply pin is connected.

Fill, final database and GDS
============================

filler_placement first stopped with DPL-0050 (no fillers for RVTN): a gap
takes a filler of its neighbours' threshold voltage, so all three
flavours are now offered (a7de34e). The stage then filled the rows,
wrote the database, DEF and netlist, and extracted 153,368 nets with
OpenRCX (1,731,864 wires). Its timing on those parasitics, with the flow
SDC and no repair since the trees:

.. code-block:: text

   corner  group       setup      hold
   slow    core_clk   -471.2     -97.1
   slow    eth_clk     -33.0     -27.4
   slow    path_delay -258.9      29.3
   fast    core_clk    -19.5    -115.4
   fast    eth_clk     306.0     -46.9
   slow    TNS     -206,117.7

The GDS (330 MB) was streamed with the kit's cell layouts, and
doc/layout_routed.png shows its metal layers M2 to M7.

Sign-off on the final layout
============================

A first sign-off of the final database and GDS ran the logic, layout,
deck and timing checks (lock, size, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs and the
timing group) with 8 jobs; bench, coverage, mutants, gatesim and rtl were
left out for time. The session ended before it did, so only the results
below were read:

===========  ======================================================================
Check        Result on r13's final layout
===========  ======================================================================
size         pass
structure    pass (listed latches, constant outputs and unread inputs aside)
antenna      pass (the kit has no antenna rules)
equiv        pass, with scan_en and test_mode at 0
crossings    13 of 15: the scan_out entry named r12's chain ends (now r13's)
drc          3 of 18 items, 15 rules fail (below)
grid         pass
placement    pass
timing       shift mode at SS: setup +850.6 ps, hold -97.1 ps (the run's
             own extraction; func mode and the other corners not read)
===========  ======================================================================

The DRC deck ran on 180 of the die's 900 windows (46 minutes) and passed 3
of its 18 items. Fifteen rules fail, among them M4.S.2 (840 markers),
M4.AUX.3 (348), M4.S.1 (292), M5.S.2 (248), M6.S.2 (54) and M7.S.2 (18);
the places it prints lie at x 126 to 154 um, y 97 to 138 um, below the
inner corner where global routing overflows. Another 112,445 markers lie
in 17 rules that the kit's own blocks break too, which the check does
not judge.

RTL check on the netlist after the trees
========================================

``signoff run --only rtl`` on r13's 4_cts database failed with 18,626
register points (175 differ, 18,451 unmatched through registers without
a partner), 560 macro inputs and 117 undecided points. Only 794 RTL and
929 netlist registers have no partner at all. The stock synthesis
script's coarse memory pass (memory_share and opt_mem_widen) merges the
words of each flop array into wide rows and names the flops after the
row, so u_reorder's byte_count (48 words of 13 bits) becomes
byte_count[0..2][0..207]. 164 of the 175 differing pairs are flops whose
new name equals an RTL name of another word (netlist byte_count[1][0] is
word 16, bit 0). memory_dff also leaves 43 flops with generated numbers.

A synthesis that maps the arrays word by word (``memory -nowiden
-nordff`` ahead of the stock script's synth) was tried outside the flow
on the same RTL:

================================  ==========  ==========
Figure                            Stock       Arrays by word
================================  ==========  ==========
Flops                             35,665      35,526
ICGs from synthesis               613         553
Synthesis area (um2)              30,357      29,862
Failing register points           18,626      3,788
Differing registers               175         7
Unpartnered RTL / netlist regs    794 / 929   78 / 14
Failing macro inputs              560         2
================================  ==========  ==========

The second column was checked on the synthesized netlist, before scan
and trees. Seven registers still differ (remaining_bytes[9..11] of the
read splitter, whose room_bytes bits synthesis merged, and three
stream_header bits and stream_header_only of the completion builder, not
yet analysed), and 3,781 points stay unmatched behind merged equal
registers (init_* of the read splitter), recoded state machines
(plan_state, action, shift_hot) and 24 window_data bits. The change
reruns every stage, so it waits for the next run from synthesis.

Whole sign-off run
==================

``make signoff`` at 3ef5512 (every stage's inputs unchanged since r13 was
built, so only the sign-off ran; eight threads, 4 h 42 min) ran every
check of ``signoff run`` to its verdict, SIGNOFF FAIL:

.. code-block:: text

   passed       lock, size, design, structure, bench, coverage, equiv,
                mutants, grid, placement, goals
   failed only  gatesim, crossings, macros, power, ir, corners,
   on a stale   parasitics, sdc, constrained, exceptions: each passed its
   pending row  items, and its row in signoff/pending named a miss that
                was gone ("nothing fails under the pending row")
   open         rtl, routing, drc, lvs, slack, clocks, electrical, record
   N/A          frozen, antenna, rebuilt, levels, faults

Figures: setup -471.2 ps SS, -172.3 ps TT, -37.3 ps FF; hold -97.1 ps SS,
-110.5 ps TT, -115.9 ps FF; shift setup +850.6 ps; power 95.2 mW at TT
(40.4 mW of it the SRAMs as locked, clock 22.4 mW, leakage 1.6 mW); IR
drop 1.48% (10.3 mV); clock latency 590.6 ps and skew 195.0 ps; eth_clk
port registers spread 96.3 ps; clock-pin slew 296.3 ps at TT; 2,339 pins
over the 320 ps slew limit at SS; 5,058 shorts in the routing check and
664 in LVS; DRC as above on the same 180 windows; wire 1,488,926 um. The
crossings entry for scan_out, naming r13's chain ends, passed.

Of the project's own checks, the X-check passed; the scan shift
simulation stopped on the final layout's filler cells, which the netlist
writer kept. With fillers left out as well as taps
(``scripts/scan_shift_sim.py`` since 53ea04e) it passed on the same final
database: 32 chains of up to 1,115 flops, 1,179 cycles, 0 wrong bits
(Verilator build 369 s). The SLVT share of the final layout is 18.85%
(limit 32%). The floorplan check counted the fillers as placed cells
(99.1% of the L); without them (``scripts/check_floorplan.py`` since
042573b) the placed utilization is 58.7% and every item passes. The hold
report (func at SS, TT and FF) counts 11,208 hold buffers, 3.22% of the
standard-cell area, and fails on slack (-97.1, -110.5 and -115.9 ps). The
clock report, run beside the sign-off with three sessions at a time, gives
at func SS core_clk skew 195.0 ps and insertion 609.9 ps (25,235 sinks)
and eth_clk 142.4 and 559.0 ps (9,749 sinks); the SRAM clock pins arrive
at 440 to 492 ps. The shift sessions of the hold report and the
sequential clock report of ``make signoff`` were still running when the
run was stopped to record it.

Not run
=======

The repair and routing of changed nets on the routed database, which r14
adds to the flow, did not run in r13 itself (see ``r14_corner_eco.rst``
for the trial on r13's database).
