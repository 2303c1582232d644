# Tarragon-PEB

Tarragon-PEB is a PCIe Gen5 x8 to 200GbE TLP encapsulation bridge, one port
bridge of a disaggregation switch. It carries transaction-layer packets
between a PCIe controller's 256-bit transaction-layer stream and a MAC's
256-bit client stream: memory reads are cut into fabric sub-requests of at
most 256 bytes, TLPs are packed into sequence-numbered Ethernet frames kept
in a 16 KB replay ring until acknowledged, and the completions of split reads
are reordered and merged before they return to the host. It is one flat
block, `tarragon_peb`, in ASAP7 at 1.125 GHz, with nine SRAM macros and an
L-shaped outline whose northeast quarter belongs to the MAC and PCS.

![Placed block of run r15, cells coloured by unit, SRAMs dark grey, pins red](doc/layout_placed.png)
![Routed block of run r18, metal M2 to M7 of the GDS, grid straps included](doc/layout_routed.png)

The design is **not signed off**. The last whole sign-off, `make signoff`
on run r13's final layout (flow and RTL of 3ef5512, RTL 262f4c0), ran every
check to its verdict. It passes lock, size, design, structure, bench,
coverage, mutants, equivalence, crossings, gate-level simulation, grid,
placement, macros, power (95.2 mW at TT), IR drop (1.48%), corners,
parasitics, sdc, constrained and exceptions. It fails on timing, clocks,
electrical rules, routing, DRC and LVS, and on the RTL comparison; each
is listed with its figure and cause in `signoff/pending`. On that layout,
with no repair since the clock trees, core_clk misses setup by 471.2 ps at
SS and hold by 115.9 ps at FF; the detailed route, bounded at two
iterations, leaves 5,058 shorts, mostly below the inner corner of the L,
where global routing overflows. The RTL comparison fails because synthesis
renamed the words of flop arrays.

Run r15 (flow of the commit that adds `runs/r15_split_row.rst`, RTL
262f4c0, repair and final stages of bd4c4b8) breaks the macro row into two
banks with a full-height gap below the inner corner, puts the reorder bank
in the SW quarter beside the completion builder and the pcie_tx pins, moves
core_clk's pin to the inner corner, and lets clock gates drive their
registers directly. After the trees and their repair, core_clk misses
setup by 0.3 ps and eth_clk has 178.3 ps to spare at SS, and global
routing overflows on 28 edges (r14: 1,302). At the tree stage eth_clk
meets its skew and insertion targets (62.2 and 302.7 ps, placement
parasitics) and core_clk misses them (107.3 and 390.3 ps). On the first
detailed route (9,722 router violations after three iterations), the
repair stage took core_clk from -440.5 to -45.4 ps at SS with hold met at
SS and FF. Routing only the repaired nets did not fit in the machine's
memory, so the block was routed again from scratch (12,599 violations after
two iterations), and that route undid the repair: the final database
misses core_clk setup by 748.3 ps at SS and hold by 46.5 ps at FF on
OpenRCX parasitics. Sign-off has not been run on it.

Run r16 (synthesis of 34d6a34, stages after the trees of 27eca37) takes
the synthesis that keeps equal registers apart and recodes no state
machine (it passed the RTL comparison on its netlist in a trial) through
the trees and routing, and repairs on the global routes' parasitics
before the block's one detailed route, so that repair and final route
see the same wires; after the route only threshold-voltage swaps, which
are to change no wire, remain. After the trees core_clk meets setup (-0.0 ps)
and hold (+12.9 ps SS, +5.5 ps FF) on placement parasitics. On the
global routes core_clk misses setup by 402.6 ps, and the repair there
brought it to -218.1 ps, with hold at -3.1 ps SS and -44.3 ps FF and
13,785 more hold buffers. The cause is the clock tree: on the global
routes, tree nets into the channels between the reorder SRAMs go round
the macros, and 2,153 of 38,879 clock pins arrive over 100 ps later
than on the placement estimates that the tree was built on. Routing the
trees on M6 and M7 cut that tail and the unrepaired setup miss (-296.0
ps) in a trial, and is the change for the next run. r16's detailed
route left 539 router violations (92 shorts) after four iterations,
on 1.44 m of wire, and on OpenRCX parasitics misses core_clk setup by
254.7 ps at SS and hold by 12.6 ps at SS and 27.2 ps at FF, 36.6 ps of
setup below its global routes (r15's final route: 384 ps below).
Threshold swaps on 1,209 cells then brought setup to -173.3 ps (TNS
-40,388 ps) in the resizer's own view, but the global router that the
swaps ran inside deleted the wires of the swapped cells' nets (2,933
nets left without any), so r16's final database and GDS are void. Sign-off has not
been run on r16.

Run r17 (r16's databases up to the trees, stages after them of d112f47)
routes the clock trees on M6 and M7 only, routes the repaired block
globally a second time from scratch and repairs it again on those
routes, with a buffer on each input port that lacked one, and gives the
detailed route seven iterations. On the second round's global routes
core_clk misses setup by 84.6 ps with hold met at SS and FF; the detailed
route ends with 6 router violations, none of them shorts (r16: 539, 92
shorts), on 1.42 m of wire. On OpenRCX parasitics the routed block
misses core_clk setup by 139.4 ps (TNS -8,299 ps), and after threshold
swaps, with the cells of tight hold paths held out of them and every
wire checked afterwards, the final database misses core_clk setup by
75.1 ps (TNS -2,573 ps, 149 endpoints) at SS and meets hold at SS
(+13.6 ps) and FF (+0.4 ps) in the flow's view. Of sign-off only DRC
and LVS have run on r17: LVS finds no short (r13: 664) and fails only on
21 M2 shapes of the database missing from the GDS; DRC fails 7 of 9
items, V1 enclosure by M2 (48,522) and M2/M3 corner spacing the largest,
rules that no stock block breaks. The block is 2.5 times its planned size.
The design is flat, so flat timing across a hierarchy does not apply.

## Targets and results

Each figure names the run that gave it (see `runs/`). "Open" items are listed
with their figures in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, placed, 5% OCV | within 5% of 888.9 ps (-44 ps) at placement, 0 at sign-off | r15: -1.8 ps at placement (bar met), -0.3 ps after the trees and repair, -364.5 ps on global-route parasitics without repair, -45.4 ps after the repair on its first routed database, -748.3 ps on its final database (routed again from scratch after the repair; OpenRCX). r13 sign-off of the routed block: -471.2 ps (SS), -172.3 ps (TT), -37.3 ps (FF), no repair since the trees; the repair stage took r13 to -49.1 ps (trial, routing of the changed nets not run); r16: -0.0 ps after the trees and repair, -402.6 ps on global-route parasitics, -218.1 ps after the repair on them (clock arrivals on routed trees; record r16 in runs/), -254.7 ps on its detailed route (OpenRCX, before threshold swaps); r17: -84.6 ps on global routes after the second repair, -139.4 ps on its detailed route and -75.1 ps (TNS -2,573 ps) on its final database after guarded threshold swaps (OpenRCX) | r17, r16, r15, r13 (sign-off at 3ef5512), 262f4c0 |
| eth_clk setup at SS, placed | as above, 1176.5 ps | r15: +373.8 ps placed, +178.3 ps after the trees; r13 routed: -33.0 ps (flow, OpenRCX), +27.6 ps after the repair trial | r15, r13, 262f4c0 |
| Hold at SS, TT, FF inside 10% of cell area | met | r13 sign-off of the routed block: -97.1 ps SS, -110.5 ps TT, -115.9 ps FF (scan SI pins), no repair since the trees; 11,208 hold buffers, 3.22% of cell area (r14: 10,983); the repair trial on r13's routed database: +8.0 ps at SS and FF with 1,753 more buffers. r15 after the trees and repair: +15.1 ps SS, +1.2 ps FF (flow SDC, placement parasitics) with 9,027 hold buffers. r15: +8.3 ps SS and +8.0 ps FF after the repair on its first routed database (3,468 more hold buffers), -22.0 ps SS and -46.5 ps FF on its final database (OpenRCX); r16: +12.9 ps SS and +5.5 ps FF after the trees (10,892 hold buffers), -3.1 ps SS and -44.3 ps FF after the repair on global-route parasitics (24,677 hold buffers), -12.6 ps SS and -27.2 ps FF on its detailed route (OpenRCX); r17: +22.5 ps SS and +7.1 ps FF after the second repair on global routes (9,094 hold buffers added after the trees), +13.6 ps SS and +0.4 ps FF on its detailed route, +13.6 ps SS and +0.4 ps FF on its final database after guarded swaps | r13 (sign-off at 3ef5512), r15, r16, r17 |
| core_clk and eth_clk skew, insertion at SS | 80 ps, 350 ps | r15 tree stage (placement parasitics): core_clk skew 107.3 ps, insertion 390.3 ps (latest sinks its SRAMs); eth_clk 62.2 ps and 302.7 ps (met). Routed block r13, func SS: core_clk 195.0 ps, 609.9 ps; eth_clk 142.4 ps, 559.0 ps; eth_clk port registers spread 96.3 ps (limit 58.8); clock-pin slew 296.3 ps at TT (limit 60) on 507 pins; r16 tree stage timed on its global routes: core_clk ungated registers p1/mean/p99 340/375/575 ps against 331/350/394 on placement estimates, 2,153 of 38,879 clock pins over 100 ps later (trial with clocks on M6-M7: 329/354/456) | r15, r16; r13 (sign-off and own clock check at 3ef5512) |
| Scan chains | 32, balanced within one flop, lockup at each domain change | 32 chains of 1,114 to 1,115 flops, 2 lockups, reordered along the clock trees (5,129 leaf changes, 110.9 mm of scan wire); shift simulation passes on r12 after the trees | r12, 739c48a |
| Starting utilization over the L | 53% | 53.1% after the scan swap, 58.7% on the final layout without fillers (bar 60%) | r13, 262f4c0 |
| SLVT share of instances | at most 32% | 18.85% on the final layout | r13 (own check at 3ef5512) |
| Instances | about 50,000 (limit ceiling 100,000 cells) | 125,144 at the floorplan, 149,596 after the trees (not met: flop storage of 256-bit beats); r16: 152,443 after the trees, 166,351 after the repair on global-route parasitics; r17: 161,747 on its final database without fillers | r15, r16, r17, 34d6a34 |
| Routing on M1 to M7, DRC, LVS, IR drop 3% | clean, 3% | r13 sign-off: 5,058 shorts and 37 of 40 routing items failing; DRC on 180 of 900 windows: 15 rules fail (M4.S.2 840 the most), below the inner corner; LVS: 664 shorts; IR drop 1.48% (met); power 95.2 mW at TT. r14: global route 1,302 overflowed edges (r13 1,829), 75,042 router violations after the first iteration (r13 91,603). r15: global route 28 overflowed edges, 1.68 m of wire, 9,722 router violations after three iterations; final route after the repair: 12,599 router violations (1,310 shorts) after two iterations, 1,482,590 um of wire. r16: global route 30 overflowed edges, 1.70 m of wire; one detailed route, 539 router violations (92 shorts) after four iterations; r17 (clocks on M6-M7): global routes 422 and 352 units of overflow, detailed route 6 router violations (no short) after seven iterations, 1.42 m of wire, no antenna violation; LVS (`--only drc,lvs`, eca7da4): no short, 21 M2 shapes missing from the GDS; DRC on 180 of 900 windows: 7 of 9 items fail (V1.M2.EN.2 48,522, M3.S.6 5,346, M2.S.6 1,003) | r13 (sign-off at 3ef5512), r14, r15, r16, r17 |
| Egress line rate (`bench_egress_util_pct`) | at least 99% | 99.97% | bench workload, 739c48a |
| Ingress line rate (`bench_ingress_util_pct`) | at least 99% | 99.54% | bench workload, 739c48a |
| Completion latency, last reorder write to pcie_tx | at most 10 core cycles | 8.6 to 9.3 cycles | bench latency, 739c48a |
| Testbench runs | all pass | 12 of 12 pass | `signoff run --only lock,design,bench`, aadd2e3 bench on 262f4c0 RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (survivors 15, 97, 99, 105 listed in run r13) | `signoff run --only mutants`, bench of fdffb44 on 262f4c0 RTL |
| Coverage, lines and branches | 90% each | 99.0% and 98.7% | `signoff run --only coverage`, aadd2e3 bench on 262f4c0 RTL |
| Protocol models (replay, tag pipeline) | no error, no deadlock | pass, 2.3 M and 0.1 M states | `make model` at 6f5aef7 |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench, mutants and coverage, the X-check, the flow through detailed placement with its checks, and the early sign-off of the placed database |
| `make synth` | ORFS synthesis with inferred clock gates |
| `make place` | floorplan on the L, macros, pins, power grid, scan swap, global placement, scan chains and detailed placement |
| `make cts`, `make route`, `make eco`, `make final` | clock trees and timing repair; global routing with timing repair on its parasitics, a second global route from scratch with buffers on bare input ports and a second repair, and the one detailed route; extraction of the route in a session of its own, and threshold-voltage swaps on the routed database, which change no wire (faster cells for setup with tight hold paths held out, then slower ones for hold); fill, final database and GDS |
| `make signoff` | the full sign-off of the final layout and the project's own checks (scan shift, X-check, hold report, clock report, SLVT share, floorplan) |
| `make scan-shift` | the scan shift simulation through every chain of the placed design |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make picture-routed` | the placement and routing pictures above |
| `make model` | the Murphi models, and their planted faults (outside CI) |
| `make test` | model tests and the four-state X-check |

`build/` holds every result and is not committed.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tarragon_peb` |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | model tests and the X-check |
| `constraints/` | SDC for the modes func and shift, and for the flow |
| `flow/` | synthesis settings and one Tcl script per stage |
| `scripts/` | floorplan and scan check, hold, clock and SLVT reports, scan shift simulation, GDS writer, CI and sign-off drivers, placement picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
