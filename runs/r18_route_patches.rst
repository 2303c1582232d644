==================================================
r18: the router's patches kept through the final GDS
==================================================

Scope
=====

r18 is r17 with the extraction moved out of the threshold-swap stage.
Every stage up to and including the detailed route is r17's (the same
databases); the stages after it are those of the commit that adds this
record: a stage of its own (5_2b) extracts the routed block and writes
the SPEF, and the swap stage loads the route and reads that SPEF instead
of extracting in its own session.

Cause
=====

``signoff run --only drc,lvs`` on r17's GDS failed on rules that no stock
block breaks (V1 enclosure by M2 48,522 markers in 180 windows, M3 and
M2 corner spacing 5,346 and 1,003, and others) and on 21 M2 shapes of the
database missing from the GDS. The first marker, at x 83.241, y 158.067
um, is a V1 under a V2 at the same point (a stacked via from an M1 pin
to an M3 wire): the only M2 there is the two vias' pads, 28 by 18 nm,
which stand 5 nm past the cut on two sides. The deck wants more than
that on one side, and the pads alone are below M2's minimum area
(0.000504 against 0.000666 um2 in the technology LEF). The router meets
both with patches, small rectangles of metal stored in the net's wire:

.. code-block:: text

   DEF of the database     RECT patches   stacked VIA12/VIA23 written bare
   r15 6_final                   287,019                            0
   r16 6_final                         3                      122,371
   r17 5_2_route                 286,262                            0
   r17 6_final                         3                      121,373
   r18 6_final                   286,262                            0

r17's route had them; its final database did not. The swap stage of r16
and r17 extracted parasitics with OpenRCX in its own session, and the
extraction re-encodes every wire it reads (one net's encoding went from
19 shapes to 3 in a trial) and drops the patches on the way. That
session then saved the database. r15's final stage had routed again
after its extraction, so its GDS kept them.

Figures
=======

The swap stage ran on the same parasitics as r17's, and its results are
the same: 30,101 cells held out of the setup swaps on 42,214 hold paths
under 15 ps, 137 setup swaps and 4 hold swaps (141 cells), SLVT share
19.0%, and no cell, place or wire changed beyond the flavours; the wire
check now compares each wire with the route's own encoding, patches
included. The final stage's summary is identical to r17's:

.. code-block:: text

   6_final, flow SDC               SS                 FF
   core_clk setup WNS (ps)        -75.1             +154.9
   setup TNS (ps)               -2,573.4               0.0
   core_clk hold WNS (ps)         +13.6               +0.4
   eth_clk setup / hold (ps)    +178.8 / +19.5    +421.9 / +4.0

``signoff run --only drc,lvs -j 4`` on r18's GDS (62 minutes for DRC on
180 of the die's 900 windows, 12 for LVS):

.. code-block:: text

   LVS    every item passes: no short, no open net of 155,257, no port
          without its label, no database shape missing from the GDS
   DRC    every item passes: 0 violations of the 258 rules judged;
          107,924 markers lie in 16 rules that stock blocks break too,
          which sign-off does not judge

Both checks failed only on their rows in signoff/pending, which named
r13's and r17's failures; the rows are removed.
``doc/layout_routed.png`` is redrawn from r18's GDS.

Other checks on r18
===================

``signoff run --only structure,crossings`` passes both (7 and 15 items)
with the configuration entries corrected to the netlist of synthesis
34d6a34 (record r17, whole sign-off). ``signoff run --only routing`` on
r18 was started beside r17's whole sign-off and stopped by a memory
guard (available memory under 5 GB) after 10 of its 12 strips, so it
gave no verdict.

Not run
=======

The whole sign-off was run on r17's final layout (record r17), not on
r18's; the two differ only in the patches, so every figure of that run
other than routing, DRC and LVS stands for r18 as well, but has not been
measured on it.
