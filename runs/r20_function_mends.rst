=====================================================================
r20: the RTL with the function mends, to the second global route
=====================================================================

Scope
=====

r20 runs the committed flow from synthesis on commit 70106c9, whose RTL
mends ten function faults found at the ports (TLP digests in the splitter,
the frame builder, the frame receiver and the reorder unit; the ACK timer;
STATUS after a core reset; sub-requests and an unsent frame at a link
restart; a pcie_rx TLP cut by a restart; the posted stamp of a waiting
completion; the frame store's clear handshake; the link start after a core
reset during a start). The flow's scripts are those of r19 (4936eb2 for
the stages after the trees), at eight threads. The question is whether the
mends cost timing or area before the block is routed again.

Placement and trees
===================

.. code-block:: text

   Stage     core_clk WNS  eth_clk WNS  TNS (ps)   Hold SS / FF   Other
   synthesis      n/a          n/a          n/a      n/a          127,036 cells, 30,074 um2 with the SRAMs
   3_dpl          -0.5        +373.5        -0.5     +16.2 / -1.1   33,688 um2
   4_cts          -1.3        +157.3        -2.8     +14.8 / -0.9   10,125 hold buffers, 35,519 um2

r16 (synthesis 34d6a34, 126,111 cells) stood at -0.3 / +360.8 ps after
detailed placement and at -0.0 / +197.8 ps after the trees and their repair,
with 10,892 hold buffers and 35,432 um2. The mends add 925 cells at
synthesis and 87 um2 after the trees, and the setup bar at placement (-44
ps) is met. The eth_clk figure after the trees is 40 ps below r16's, still
with 157 ps of margin. The hold misses at FF after the trees (-0.9 ps, in
core_clk and scan_clk) are left to the repair at global route, as in every
run since r16.

First global route (5_1)
========================

.. code-block:: text

   5_1                               before repair     after repair    r17 after repair
   core_clk setup WNS (ps)              -294.3            -222.7          -199.4
   setup TNS (ps)                      -17,442           -25,324         -20,135
   core_clk hold SS / FF (ps)              n/a          -42.9 / -73.9    -8.3 / -9.9
   eth_clk setup WNS (ps)                  n/a            +151.2          +165.2
   overflow                                               377              422

The repair inserted 2,913 hold buffers and resized 693 cells. Setup stood
at -26.6 ps on the repair's own estimates and lost 196 ps on the
incremental global routes. The second and third worst core_clk paths
(-213.4 ps) and the three worst max-delay paths (-139.8 ps, from test_mode)
end at u_apb_regs/u_settings_sync/cfg_value through the synchronized core
reset, where one BUFx2 drives 82.4 fF of wire at 334.5 ps of slew and the
OA211 behind it takes 631.8 ps. That is a long wire left unsplit by this
stage. The second global route and its repair (5_1b) split every wire over
100 um and repair slew with margin before and after the hold repair, as
on r19.

Second global route (5_1b)
==========================

.. code-block:: text

   5_1b                              fresh route    after pass 1    after pass 2    r19 after pass 2
   core_clk setup WNS (ps)              -212.5          -136.0          -121.5          -129.0
   setup TNS (ps)                       -8,427          -4,036          -1,575          -1,394
   core_clk hold SS / FF (ps)        -35.9 / n/a         n/a         +23.5 / +7.7      n/a / +7.1
   eth_clk setup WNS (ps)               +150.7            n/a           +139.0          n/a
   scan_out max delay (ps)                n/a             n/a            -29.2          -208.6
   overflow                                358             359             359             445

The fresh route of the repaired block cost 10 ps against the first
route's -222.7 ps, where r17's lost 223 ps (-199.4 to -422.3 ps), and the
settings-sync paths of the first route no longer show. After the second
pass 56 endpoints fail setup at SS. The worst run from
u_reorder/return_select_low[1] to pcie_tx_data[92] (-121.5 ps), and the
only max-delay miss is scan_out[25] from u_frame_store at -29.2 ps (r19:
scan_out[26], -208.6 ps). Hold is met at SS and FF, standard-cell area is
36,438 um2. The core_clk port registers spread 57.0 ps at SS after the
repair (at most 44.4; r19 27.2 ps), so the clock window of this stage did
not hold them as it did on r19.

Not done
========

The detailed route, the threshold swaps, the final stage and the whole
sign-off of this RTL have not run yet, so every sign-off
figure of the README is still that of r17 and r18 on the earlier RTL.
