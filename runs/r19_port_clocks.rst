=====================================================================
r19: port registers' clocks, long wires and a second repair pass
=====================================================================

Scope
=====

r19 starts from r18's first global route and its repair (stage 5_1, the
same database); synthesis is 34d6a34. The second global route and its
repair (5_1b) and the swap stage (5_3) are those of commit 4936eb2. It
answers three of the open items of r17's whole sign-off: the core_clk
port registers' spread (clocks), the pins over the slew limit
(electrical) and the output hold at FF (slack).

Changes
=======

- **Port registers' clocks.** Before the fresh global route, each clock
  leaf that carries core_clk port registers (a clock gate, a buffer that
  drives only registers, or a register on a trunk net) is moved to a
  tree net whose arrival brings its port registers into a window around
  their median: leaves more than 20 ps early go to the median, leaves
  more than 35 ps late to 25 ps after it. Arrivals are read at SS on the
  first round's global routes with the functional mode's case analysis.
- **Clock pins on trunk nets.** Registers hung on a trunk net with more
  than 45 ps of clock slew at SS are moved to a tree net nearby whose
  arrival is within 25 ps of theirs.
- **Long wires and slew.** repair_design splits every wire over 100 um,
  with 20% slew and 10% capacitance margin, before and after the hold
  repair.
- **Setup.** The repair may rebuffer (gate cloning stays off).
- **Second pass.** After the repair, the router's incremental routes of
  the repaired block are written out and read over the estimates, and
  setup, hold and slew are repaired once more on them.
- **Swap stage.** Hold swaps continue to 2 ps of slack, not 0 (sign-off's
  own extraction read r17's worst output hold at FF 0.5 ps below the
  stage's figure); drivers of pins over the 320 ps slew limit are swapped
  to a faster flavour where hold allows.

Trials
======

On r18's databases, each with the stage scripts of that commit:

.. code-block:: text

   trial                                  database           result
   setup repair with rebuffering          r18 5_1b saved     -123.7 -> -24.4 ps, 59 buffers, 481 s
   repair_design, wires over 100 um       r18 5_1b saved     857 buffers on 690 nets, 93 s
   swap stage with the slew swaps         r18 5_2 route      691 pins over the limit -> 215, 149 swaps
   port-register moves (median target)    r18 5_1 saved      25 leaves moved (earlier version)

A trial of repair_design with the router's own parasitics as its source,
on r18's 5_1b database with its guides read back, stopped with RSZ-0074
(a route that reached one of two pins), so the repair keeps the SPEF read
over placement estimates.

A first try of the 5_1b stage (port registers moved to the median, no
second pass) read core_clk -113.1 ps on its global routes after repair,
against -84.6 ps on r18: the pcie_tx_data registers, brought 75 to 114 ps
forward, end the block's longest paths (reorder read registers through
the completion builder). It was stopped before the detailed route, and
the window above replaced the median as the late leaves' target.

Figures of 5_1b
===============

Timing with the flow SDC at SS on global-route parasitics (5_1b_routed is
the fresh route before repair, 5_1b_pass1 the routes after the first
repair, 5_1b_grt after the second pass):

.. code-block:: text

                              r18 5_1b     r19 5_1b
   before repair, core_clk     -422.3       -260.3
   after first pass            n/a          -190.3 (own view -31.1)
   after second pass           -84.6        -129.0 (own view -31.2)
   setup TNS (ps)              -3,904.5     -1,394.4
   failing endpoints           182          66
   hold SS / FF (ps)           +22.5/+7.1   +22.0/+7.1
   path delay max SS (ps)      +147.8       -208.6 (scan_out[26])
   eth_clk setup (ps)          +171.1       +171.7
   port registers' spread      n/a          27.2 ps (87.4 on 5_1's routes)
   overflow (GRT units)        352          445
   cell area (um2)             36,145       36,402

- Port registers: 8 leaves moved (seven pcie_tx_data clock-gate clones,
  50 to 89 ps late, and one leaf buffer); spread 27.2 ps at SS on the
  fresh routes and 27.3 ps after the repair, limit 44.4 ps.
- Clock pins: u_replay/stage_bank[2] (164.8 ps) and
  u_replay/u_tx_skid/head_copy[3] (60.8 ps) moved off trunk nets.
- Repair: 926 buffers on 722 nets for long wires and slew, 33 setup
  buffers and 346 resized cells, 1,933 hold buffers (the resizer's count)
  in the first pass; 3 setup buffers, 116 resized cells, 8 hold buffers
  and 14 wire buffers in the second.
- The worst paths after the second pass are few: scan_out[26] -208.6 ps,
  where a wire buffer of the second pass drives 65.8 fF of routed wire
  (401 ps); the reorder SRAM ram3's wd_in[21] -129.0 ps, through a hold
  buffer driving 56.8 fF; read_data_q[1][218] into pcie_tx -91.0 to -71.7
  ps; all else -35 ps or better. Each is a net that the last repair
  created or changed and saw only on placement estimates.

- The fresh global route laid one apb_clk tree net far round:
  clkbuf_1_1__f_apb_clk_root_regs drives 96.8 fF (49.4 to 51.2 fF on
  r18's routes of the same net), and the leaf behind it,
  clkbuf_leaf_14_apb_clk_root_regs, arrives 341.8 ps after its input at
  SS. Before repair this read -184.9 ps of hold at SS inside apb_clk
  (scan paths into the 24 registers behind that leaf) and -277.8 ps on
  scan_clk paths (r18: +22.5 and -6.0 ps); the hold repair mended them,
  which may account for much of the rise to 1,933 hold buffers from
  r18's 718 (not counted path by path). The clock layers M6 and M7
  overflow (196 and 140 of the 445 units), and the eight clock leaves and
  two registers moved before the route changed which clock nets the
  router detours. Clock-layer choices (M5 to M7, or less signal use of
  M6) are to be judged on a fresh global route of this database before
  the next detailed route.

Figures of the final database
=============================

The swap stage on the routed parasitics: core_clk -70.8 ps at SS before
the swaps, 68 setup swaps, 27 hold swaps (to 2 ps), and 42 drivers
swapped faster for slew, which left 39 pins over the limit of 68 (r18's
route: 691 before such swaps). The final stage, flow SDC, OpenRCX
parasitics:

.. code-block:: text

   6_final                        r18 (SS / FF)       r19 (SS / FF)
   core_clk setup WNS (ps)        -75.1 / +154.9      -47.7 / +210.4
   setup TNS (ps)                 -2,573.4            -892.5
   failing endpoints (SS)         149                 43
   core_clk hold WNS (ps)         +13.6 / +0.4        +15.1 / +2.2
   eth_clk setup (ps)             +178.8              +179.3
   path delay max (ps)            +139.9              -169.8 (scan_out[26])
   cell area (um2)                36,145              36,402

The 42 core_clk endpoints left are the reorder SRAM ram0's wd_in pins
from u_reorder/skid_valid[1] (-47.7 to -29.4 ps) and a few others;
scan_out[26] keeps its long wire.

Open
====

The detailed route's seven iterations left 65,160, 12,923, 10,656, 663,
186, 100 and 26 violations (r16 after its first three: 66,003, 12,994
and 11,239; r17 ended at 6), in 2 hours 42 minutes at 10 threads with a
peak of 47.8 GB. The 26 are 12 end-of-line keep-outs, 3 end-of-line
spacings, 3 cut spacings, 3 metal spacings and 5 shorts, so r19's
layout will fail the routing check and LVS unless they are mended; more
route iterations (each of the last four took minutes) are the next
change. No sign-off has run on r19's final layout. Of the three
long-wire paths of the global routes, scan_out[26] still fails (-169.8
ps); the other two no longer lead the list. Repair passes without the
wire split, each on the routes of the one before, are the next change
for it.
