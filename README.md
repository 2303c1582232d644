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
on run r17's final layout (commit 1f3b04f; synthesis of 34d6a34), ran
every check to its verdict, SIGNOFF FAIL, in 4 hours 45 minutes. It
passes lock, design, size, bench, coverage, mutants (96.7%, control
85.0%), gate-level simulation, equivalence, the RTL comparison, grid,
placement, macros, power (87.3 mW at TT), IR drop (1.13%), parasitics,
corners, sdc, constrained, exceptions and goals. Open, each with its
figure and cause in `signoff/pending`:

- slack: core_clk setup -75.1 ps at SS on 149 of 75,548 endpoints (met
  at TT and FF), and output hold -0.07 ps at FF on three pcie_tx_data
  bits; every other setup and hold figure is met in both modes at all
  three corners;
- electrical: 726 pins over the 320 ps slew limit at SS (79 at TT);
- clocks: core_clk port registers spread 101.1 ps (limit 44.4), and 15
  clock pins over the 60 ps slew limit at TT; eth_clk meets its port
  spread;
- routing, DRC and LVS on r17's layout: 63,909 routing markers (minimum
  area and corner spacing), 54,913 DRC markers and 21 M2 shapes missing
  from the GDS, no short and no open net. The cause was found: the
  threshold-swap stage extracted parasitics in its own session, which
  re-encodes the wires and drops the router's 286,262 patches, and then
  saved the database. Run r18 (the extraction in a stage of its own,
  every figure otherwise r17's) keeps them, and its GDS passes DRC (180
  of 900 windows) and LVS in `signoff run --only drc,lvs`;
- structure and crossings failed on configuration entries named after an
  older netlist; corrected, both pass on r18 (`--only structure,crossings`);
- record: that run wrote no `runs/signoff.csv`; `make signoff` now records.

The project's own checks, run on the same database and parasitics beside
that sign-off with the same scripts (`make signoff`'s own phase then
passed scan shift and the X-check and repeated the hold report's figures,
and was stopped by hand during the clock report): scan shift through all 32 chains,
the four-state X-check, SLVT share (19.04%) and the final floorplan check
pass; the hold report fails only on that output hold at FF (-0.1 ps;
19,556 hold buffers, 5.80% of cell area against 10%), and the clock
report on core_clk's skew (209.5 ps) and insertion (458.1 ps) at SS
against 80 and 350 ps. eth_clk meets both (77.3 and 285.5 ps).

Run r19 (commit 4936eb2) takes on the clocks, electrical and output-hold
items in the second global route's repair and the swap stage; on its
global routes the core_clk port registers spread 27.2 ps at SS (limit
44.4), setup reads -129.0 ps on core_clk (TNS -1,394 ps, 66 endpoints,
against r18's -84.6 ps and -3,904 ps) and one scan_out path -208.6 ps.
Its final database reads core_clk -47.7 ps at SS (TNS -892.5 ps on 43
endpoints; r17 and r18: -75.1 ps, -2,573 ps, 149), +2.2 ps of hold at
FF and 39 pins over the slew limit in the flow's view, with one
scan_out path at -169.8 ps; its detailed route left 26 violations, five
of them shorts. No sign-off has run on it (`runs/r19_port_clocks.rst`).

The RTL has changed since the layouts above, which are of synthesis
34d6a34. Commit 70106c9 mends ten function faults: the digest (TD) of a TLP
in the read splitter, the frame builder and the frame receiver; the ACK
timer; STATUS in the first accesses after a core reset; sub-requests and an
unsent frame at a link restart; a pcie_rx TLP cut by a restart; completions
held once 128 or more posted TLPs had passed them; the frame store's clear
handshake; and a link start that a core reset during a start could hang for
good. The testbench has a test for each fault that shows at the ports, and
each of them failed on the earlier RTL; the clear handshake has a formal
proof, and the replay model covers core resets and a power-on during a link
start. This RTL is not on a routed layout yet, and no sign-off has run on
it. Run r20 of this RTL, the flow as committed, stands after its clock
trees and their repair at core_clk -1.3 ps and eth_clk +157.3 ps at SS
(r16, the same stages on 34d6a34: -0.0 and +197.8 ps), hold -0.9 ps at FF,
35,519 um2 of cells. After its second global route and repair it reads
core_clk -121.5 ps at SS (TNS -1,575 ps; r19 at the same stage -129.0 ps
and -1,394 ps), hold +7.7 ps at FF, scan_out[25] -29.2 ps against its max
delay, 359 units of overflow and the core_clk port registers spread 57.0
ps (limit 44.4; r19 27.2). Its detailed route and sign-off have not run
(`runs/r20_function_mends.rst`).

The block is about three times its planned instance count (161,747
without fillers, against about 50,000: flop storage of 256-bit beats).
The design is flat, so flat timing across a hierarchy does not apply.
Earlier runs and what each decided are in `runs/`.

## Targets and results

Each figure names the run that gave it (see `runs/`). "Open" items are listed
with their figures in `signoff/pending`, one row for each failing item
(`tarragon_peb:CHECK:ITEM` for sign-off, `hold_report/MODE/CORNER`,
`hold_report/buffer_share` and `clock_skew/CLOCK/MODE/CORNER/skew` or
`/insertion` for the own reports). `make signoff` and `make ci` count a step
as open only when every failure it shows stands under its own row, SIGNOFF
OPEN included, and as failed when a failure has no row or a row has nothing
failing under it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | within 5% of 888.9 ps (-44 ps) at placement, 0 at sign-off | placement: -0.3 ps (bar met, r18, synthesis 34d6a34); sign-off: -75.1 ps at SS (149 endpoints, TNS -2,573 ps), +131.5 ps TT, +173.8 ps FF; open | r18; r17, `make signoff` at 1f3b04f |
| eth_clk setup at SS | as above, 1176.5 ps | +178.8 ps at SS (met) | r17, `make signoff` at 1f3b04f |
| Hold at SS, TT, FF inside 10% of cell area | met | +17.2 ps SS, +9.7 ps TT, -0.07 ps FF (three pcie_tx_data outputs; open), shift +0.7 ps FF; 19,556 hold buffers, 5.80% of cell area (met) | r17, `make signoff` at 1f3b04f; own hold report beside it |
| core_clk and eth_clk skew, insertion at SS | 80 ps, 350 ps | core_clk 209.5 ps, 458.1 ps (open); eth_clk 77.3 ps, 285.5 ps (met); core_clk port registers spread 101.1 ps (limit 44.4, open); clock-pin slew 162.0 ps at TT on 15 pins (limit 60, open) | r17, `make signoff` at 1f3b04f; own clock report beside it |
| Slew at every pin | 320 ps | 726 pins over at SS, 79 at TT, 50 at FF (open) | r17, `make signoff` at 1f3b04f |
| Scan chains | 32, balanced within one flop, lockup at each domain change | 32 chains of 1,112 to 1,113 flops, 2 lockups, no chain ending on a synchroniser's first stage; shift simulation through every chain passes on the final layout | r17 final (own checks beside r17, `make signoff` at 1f3b04f) |
| Starting utilization over the L | 53% | 52.9% at the start (r07); sign-off's utilisation of the final core 43.1% (cells 24,584 um2, SRAMs 11,324 um2, 83,776 um2 of core) | r07; r17, `make signoff` at 1f3b04f |
| SLVT share of instances | at most 32% | 19.04% | r17 final (own check beside r17, `make signoff` at 1f3b04f) |
| Instances | about 50,000 (limit ceiling 100,000 cells) | 126,111 cells after synthesis, 161,747 instances on the final layout without fillers (not met: flop storage of 256-bit beats) | r17, `make signoff` at 1f3b04f; r17 |
| Routing on M1 to M7 | no violation, no open, no short | r17: 63,909 markers (minimum area and corner spacing, from the patches that the swap stage's extraction dropped), no short, no open net (open); r18 keeps the patches, its routing check not run to the end | r17, `make signoff` at 1f3b04f; r18 |
| DRC, LVS | clean | r17: DRC 54,913 markers in 180 of 900 windows, LVS 21 M2 shapes missing from the GDS; r18: DRC 0 violations of the 258 judged rules in 180 windows, LVS passes (no short, no open net of 155,257) | r17, `make signoff` at 1f3b04f; r18 (`signoff run --only drc,lvs` at 06fea4d) |
| IR drop, power | 3%; at TT on the bench workload | 1.13% (7.9 mV); 87.3 mW (SRAMs 40.3 mW, clock 14.6 mW) | r17, `make signoff` at 1f3b04f |
| Egress line rate (`bench_egress_util_pct`) | at least 99% | 99.99% | `.ci/run` on a clean checkout of 70106c9 |
| Ingress line rate (`bench_ingress_util_pct`) | at least 99% | 99.71% | `.ci/run` on a clean checkout of 70106c9 |
| Completion latency, last reorder write to pcie_tx | at most 10 core cycles | 8.6 to 9.3 cycles | `.ci/run` on a clean checkout of 70106c9 |
| Testbench runs | all pass | 18 of 18 items pass on the present RTL, whose new tests failed on the earlier RTL | `.ci/run` on a clean checkout of 70106c9 |
| Mutants caught | 26 of 30, 14 of 20 in control | 96.7% (29 of 30), control 85.0% (17 of 20) | `.ci/run` on a clean checkout of 70106c9 |
| Coverage, lines and branches | 90% each | 99.0% and 98.8% | `.ci/run` on a clean checkout of 70106c9 |
| Protocol models (replay, tag pipeline) | no error, no deadlock | pass: replay 1.63 M states with writes, 1.39 M with reads, tag pipeline 0.10 M; each of the six planted faults gives a counterexample | `make model` at 70106c9 |
| Frame store clear against synchronizer delays | proven, covers reached | pass, prove 279 s, cover 236 s; the same proof fails on the earlier RTL | `make formal` at 70106c9 |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, Python 3 with pytest, rumur for `make model`, and SymbiYosys
with Z3 for `make formal`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench, mutants and coverage, the X-check, the flow through detailed placement with its checks, and the early sign-off of the placed database |
| `make synth` | ORFS synthesis with inferred clock gates |
| `make place` | floorplan on the L, macros, pins, power grid, scan swap, global placement, scan chains and detailed placement |
| `make cts`, `make route`, `make eco`, `make final` | clock trees and timing repair; global routing with timing repair on its parasitics; the core_clk port registers' clock leaves moved into a window around their median and registers moved off trunk nets, a second global route from scratch with buffers on bare input ports, a repair that splits long wires, and a second pass on the router's own routes; the one detailed route; extraction of the route in a session of its own, and threshold-voltage swaps on the routed database, which change no wire (faster cells for setup with tight hold paths held out, slower ones for hold to 2 ps, faster drivers for slew); fill, final database and GDS |
| `make signoff` | the full sign-off of the final layout, which writes its figures to `runs/signoff.csv` (commit that file with the run's record), and the project's own checks (scan shift, X-check, hold report, clock report, SLVT share, floorplan) |
| `make scan-shift` | the scan shift simulation through every chain of the placed design |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make picture`, `make picture-routed` | the placement and routing pictures above |
| `make model` | the Murphi models, and their planted faults (outside CI) |
| `make test` | model tests and the four-state X-check |
| `make formal` | the proof of the frame store clear against synchronizer delays (outside CI) |

`build/` holds every result and is not committed. `make final` writes the
GDS, the final netlist and the SPEF of the kit's one extraction model. No
target builds the other hand-off views yet: the LEF, the Liberty views, the
per-corner SPEF and the SDC views (integration notes, section 6).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tarragon_peb` |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | model tests, the X-check and the formal proof of the frame store clear |
| `constraints/` | SDC for the modes func and shift, and for the flow |
| `flow/` | synthesis settings and one Tcl script per stage |
| `scripts/` | floorplan and scan check, hold, clock and SLVT reports, scan shift simulation, GDS writer, CI and sign-off drivers with their open-item judge, placement picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
