=====================================================================
r23: r22's RTL with the crossing spot held open, to GDS
=====================================================================

Scope
=====

r23 runs the committed flow at 417e026 from synthesis on a new build
folder (the machine's earlier build folder was gone), on the RTL of r22
(commit 7150b82, unchanged since). Two flow changes separate it from r22:

- Global placement puts a partial blockage of 60% over x 40 to 72 um, y
  154 to 184 um, the spot where every one of r22's route violations and
  LVS shorts lay (the tag_received_dw and tag_start_dw buses crossing the
  reorder unit's select logic and the completion builder's data path),
  and takes it off again before legalization.
- The detailed route may run to iteration 16 (was 8). On r22 it was still
  converging when it stopped (210, 165 and 155 violations after
  iterations 6 to 8), and the router stops by itself once none is left.

Everything else is r22's: eight threads for each stage, 14 for the
detailed route.

Stage times
===========

.. code-block:: text

   stage                              start    minutes
   synthesis                          06:29       8
   floorplan to global placement      06:37       7
   detailed placement and repair      06:44       8
   clock trees, scan order            06:52      15
   tree repair (hold)                 07:07      23
   first global route and repair      07:30      41
   second global route and repair     08:11      50
   detailed route (14 threads)        09:01     181
   extraction                         12:02       7
   threshold swaps                    12:09      16
   fill, final report, GDS            12:25      10

The spot
========

Cell area inside boxes of the spot (taps, fillers and SRAMs aside;
measured on the databases with a short odb script outside the tree):

.. code-block:: text

   box                               3_gpl    3_dpl    r22 routed
   x 40-70, y 160-180 um (600 um2)   31.3%    32.0%    59% (2,631 cells)
   x 50-60, y 160-170 um (100 um2)   31.1%    31.0%    n/a

Placement to second global route
================================

SS, flow's view, ps:

.. code-block:: text

   Stage           core_clk WNS  eth_clk WNS  TNS (ps)   Hold SS / FF   Other                                 r22
   3_dpl               -1.1         +364.5        -1.3    +16.2 / -1.4   33,697 um2                            +0.4, TNS 0.0, 33,685 um2
   4_cts               +1.0         +131.2         0.0     +5.7 / +5.5   12,136 hold buffers, 35,680 um2       +1.8, 11,073, 35,578 um2
   5_1 repaired      -132.0         +115.0      -5,348     +0.1 / -31.7  5,977 hold buffers, 36,139 um2        -258.6, TNS -7,150, 1,579
   5_1b fresh        -312.6           n/a      -27,865       n/a         overflow 290                          -265.4, TNS -10,142, 367
   5_1b pass 1       -244.4           n/a       -5,849       n/a         2,677 hold buffers, overflow 295      -123.3, TNS -3,289, 356
   5_1b pass 2       -120.2         +115.8      -4,761    +20.4 / +6.6   31 hold buffers, 36,533 um2, ovf 310  -112.5, TNS -2,075, 363

The first global route overflowed 370 edges fresh (M6 238, M7 131) and
335 after its repair (M6 254, M7 79, one each on M3 and M4): the overflow
sits on the clock layers, and M2 and M3, where r22's spot failed, are
free of it. After the second global route the max-delay miss is
scan_out (-55.6 ps) and the fast corner's path-delay minimum reads -6.3 ps.
Setup at the end of the second global route is 7.7 ps behind r22's and
TNS 2.7 ns worse.

Detailed route
==============

Pin access took 17 minutes and routing 2 hours 40 minutes at 14 threads,
at a peak of 47.8 GB with up to 11 GB in swap:

.. code-block:: text

   iteration   minutes   violations after   r22 (same iteration)
   0              49          64,187            67,443
   1              51          11,976            14,002
   2              36           9,708            11,930
   3              17             339             1,132
   4               3              49               440
   5               1              12               320
   6               0.5             6               210
   7               0.3             6               165
   8               2.3             0               155

The router reached no violation after iteration 8 and stopped there (the
bound of 16 was not needed). No short, spacing or end-of-line marker is
left in its own check; the antenna check found nothing to repair.

Final database
==============

The flow ended at 12:35, 6 hours 6 minutes after synthesis started. The
swap stage held 30,768 cells on 42,762 hold paths under 15 ps out of the
setup swaps and swapped 30 cells to slower flavours for hold; the SLVT
share went from 18.4% to 18.5%. 884,224 fillers were placed, and
standard-cell area is 36,533 um2. The final database reads, in the flow's
view:

.. code-block:: text

   final (after swaps)            r23          r22
   core_clk setup WNS SS (ps)    -112.4        -76.7
   setup TNS SS (ps)            -1,235.7     -1,763.3
   core_clk hold SS / FF (ps)  +15.2 / +2.3  +19.9 / +1.9
   eth_clk setup WNS SS (ps)     +120.3       +123.6
   path delay max SS (ps)         -35.9        -11.1
   path delay min FF (ps)          -8.4          n/a

Setup TNS is 0.5 ns better than r22's and the worst path 36 ps worse; the
routed database before the swaps read the same -112.4 ps (TNS -5,467 ps),
so the worst path is one that the swaps could not speed. The path-delay
figures are the scan_out max-delay bound and the output hold bound at FF.

Not done
========

- No sign-off check has run on r23's layout: neither the whole sign-off
  nor the routing, DRC and LVS groups. The flow ended six hours into the
  working session, and the whole sign-off took 4 hours 40 minutes on r22.
  The route's own check is clean; whether the sign-off's routing, DRC and
  LVS checks agree is open.
- The worst setup paths, the scan_out and output-hold bounds of the final
  database have not been read path by path.
- The global route still overflows on M6 and M7 (310 edges after the
  second global route); the detailed route cleared it.
