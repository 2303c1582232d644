.. ============================================================================
.. runs/r16_one_route.rst : repair at global route, one detailed route
.. ============================================================================

=============================================================================
r16: repair at global route, one detailed route, threshold swaps
=============================================================================

Scope
=====

r16 is the first run of the synthesis that keeps every RTL register under
its own name (34d6a34) through the trees and routing, with the stages
after the trees rearranged (27eca37):

- ``5_1`` routes globally, writes the global routes' parasitics as a SPEF
  and reads it over placement estimates, hangs the SRAM clock gates early
  on the tree, and repairs slew, setup (25 ps margin) and hold (10 ps
  margin) inside an incremental global route, with every unchanged cell
  held in place;
- ``5_2`` is the block's one detailed route, bounded at four iterations;
- ``5_3`` swaps cells on failing paths to a faster threshold flavour on
  OpenRCX parasitics, meant to change no wire (but see "Threshold swaps"
  below: the global router deleted the wires of the swapped cells' nets);
- r15's second detailed route after the repair is gone.

Floorplan, placement and the tree stage are r15's scripts. Figures are at
SS with the flow SDC unless a line says otherwise.

Placement and trees
===================

.. code-block:: text

   Stage     core_clk WNS  eth_clk WNS  TNS (ps)   Hold SS / FF   Other
   3_dpl          -0.3        +360.8        n/a     +16.2 / n/a    clean-clone flow-ci run of 34d6a34
   4_cts          -0.0        +197.8        -0.0    +12.9 / +5.5   10,892 hold buffers, 35,432 um2, 152,443 instances

Global route and its repair
===========================

The first global route (M2 to M7, clocks M4 to M7, adjustment 0.25, ten
congestion iterations) took 12 minutes, 1.70 m of wire, with 30
overflowed edges left (r15: 28). Its parasitics were written with
``estimate_parasitics -global_routing -spef_file``, which writes one file
a corner (``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``, identical); the
first run of the stage stopped reading the name it had given, and now
reads the slow corner's file.

.. code-block:: text

   5_1, SS                         global routes, before   after repair, on the repaired block's global routes
   core_clk setup WNS (ps)                 -402.6                -218.1
   setup TNS (ps)                        -306,322               -89,622
   core_clk hold WNS (ps), SS / FF    -171.7 / -161.6           -3.1 / -44.3
   eth_clk setup WNS (ps)                  +185.6                +171.9
   wire (m), overflowed edges           1.70, 30                1.74, 27
   hold buffers                             10,892                24,677
   instances, standard-cell area (um2)   152,443               166,351, 36,480

Repair took 25 minutes: 123 buffers and 51 resized cells for slew, 894
resized cells (279 larger, 615 to a faster threshold flavour) and 75 pin
swaps for setup, 13,785 hold buffers (the resizer's own message counts
38), 14,630 cells changed in all. The SRAM gates were aimed at 358.2 ps,
30 ps before the register mean of 388.2 ps, and four of six moved.

The setup repair reached -177.4 ps against its own view (the 25 ps margin
included), and the block's global routes after the repair read -218.1
ps. During the repair the nets that it creates or changes are estimated
from placement; afterwards every net is read from the global routes. The
difference between the two has not been traced.

The worst path after the repair is not a logic path. It is launched from
``u_reorder/forward_data_2[70]`` at 503 ps and captured at
``u_pcie_tx_port/skid_beat[43]`` at 298 ps: the launching register's
clock crosses ``clknet_4_12_0_core_clk_root`` and a leaf buffer whose net
adds 210 ps, where the placement estimates that the tree was built on
gave both a few tens of picoseconds.

Clock tree on global routes
===========================

The tree stage's database was timed twice at SS with the same clock
sinks, once on placement estimates and once with the global routes'
SPEF:

.. code-block:: text

   register clock arrivals (ps)   placement estimates   global routes, clocks M4-M7
   p1 / mean / p99                 p1 / mean / p99       p1 / mean / p99
   core_clk ungated registers      331 / 350 / 394       340 / 375 / 575
   core_clk gated (tree part)      290 / 307 / 331       303 / 332 / 474
   gated registers, both domains   277 / 337 / 385       284 / 363 / 529

2,153 of 38,879 clock pins arrived over 100 ps later than estimated. The
growth sits on a few trunk nets; the worst,
``clknet_4_4_0_core_clk_root_regs``, drives seven leaf buffers in the
15 um channel between reorder SRAMs 2 and 3 (x 117 to 122 um) from a
buffer at x 78 um in the channel between SRAMs 0 and 1. Its pins span
84 um, but the two SRAMs between them obstruct M1 to M4, and the global
route took the net up past the row's top edge and back (55.1 fF, 172
resistor segments summing 7.5 kohm), 184 ps from driver to sinks against 19 ps
estimated.

A trial on the same tree with clocks on M6 and M7 only, which run over
the SRAMs with 12 ohm/um against M4's 20:

.. code-block:: text

   register clock arrivals (ps)   clocks M4-M7       clocks M6-M7
   core_clk ungated registers      340 / 375 / 575    329 / 354 / 456
   core_clk gated (tree part)      303 / 332 / 474    290 / 311 / 413
   gated registers, both domains   284 / 363 / 529    278 / 344 / 467
   setup before repair (ps)        -402.6             -296.0 (TNS -149,859)

The channels between the reorder SRAMs still arrive up to 145 ps late
with M6 and M7. The clock layers are the change for the next run; the
tree's trunks into those channels need more than that.

Detailed route
==============

The one detailed route (10 threads, iterations 0 to 3) took 2 hours 54
minutes at a peak of 47.8 GB, with up to 10 GB in swap:

.. code-block:: text

   iteration   kind              minutes   violations after   r15 (same iteration)
   0           every net             51          66,003            61,704
   1           every net             59          12,994            11,781
   2           every net             42          11,239             9,722
   3           near violations       23             539                 -

The fourth iteration, the first that rips up only around the violations
left, took the count from 11,239 to 539 in 23 minutes. r15 had stopped
before it, and r15's second route after its repair stopped after two. The
violations left:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     19      0      3      0
   EOL                  0     32      0     11      0      4      0      0
   Metal Spacing        9     14      0     97      0      2      0      0
   Recheck              1      6      0     16      0      4      0      0
   Short                0     41      1     36      0     14      0      0
   eolKeepOut           0    144      0     48      0     34      0      3

92 of them are shorts. 1,436,472 um of wire, no antenna violation. More
iterations of the second kind are the next step for the route; each costs
far less than the first three.

Timing on the routed block
==========================

The threshold-swap stage first extracts the routed block with OpenRCX:

.. code-block:: text

   SS unless stated          global routes, after repair   routed, OpenRCX
   core_clk setup WNS (ps)            -218.1                   -254.7
   setup TNS (ps)                    -89,622                 -108,159
   core_clk hold SS / FF (ps)     -3.1 / -44.3             -12.6 / -27.2
   eth_clk setup WNS (ps)             +171.9                   +181.3

The route costs 36.6 ps of setup against the global routes it followed;
on r15 the final route stood 384 ps below the global routes' figure
(-748.3 against -364.5 ps).

Threshold swaps
===============

One round of ``repair_timing -setup -sequence vt_swap`` on the extracted
block swapped 1,209 cells to a faster flavour in about 10 minutes, and
the stage's check found no cell added, removed, moved, turned or given
another outline:

.. code-block:: text

   5_3, SS, resizer's own view     before swaps     after swaps
   core_clk setup WNS (ps)             -254.7          -173.3
   setup TNS (ps)                    -108,159         -40,388
   failing endpoints                    2,120             937
   SLVT share of instances              18.1%           18.8%

The resizer estimates the swapped cells' nets again from placement, so
the figures after the swaps are its own.

The stage was wrong in a way its check did not see: the global router
that the swaps ran inside deleted the detailed wire of every net of a
swapped cell. In r16's saved 5_3 database 2,933 of 155,923 signal nets
have no wire at all (none in the route's database). This was found on
r17 and checked on r16's databases afterwards. The stage now detaches
the wires during the swaps and checks every net's wire afterwards.

Final stage
===========

The final stage (fill, final extraction with OpenRCX, GDS) ran on the
swapped database and reported core_clk -152.8 ps setup (TNS -21,904 ps)
at SS and -50.8 ps hold at FF. Those figures and that GDS are not of the
detailed route: the swap stage had deleted 2,933 nets' wires (above),
so they are void, and the routed picture that had been drawn from that GDS was
replaced by r17's. r16's last valid timing is that of its detailed route
before the swaps: -254.7 ps setup (TNS -108,159 ps), hold -12.6 ps at SS
and -27.2 ps at FF.

Not run
=======

Sign-off has not been run on r16. The trial with clocks on M6 and M7 was
a global route of the tree stage's database without repair; no detailed
route of r16 used it.
