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
![Routed block of run r23, metal M2 to M7 of the GDS, grid straps included](doc/layout_routed.png)

The design is **not signed off**. Run r23 lays out the present RTL to GDS
with a detailed route that ends with no violation in the router's own
check, but no sign-off check has run on its layout yet. The last whole
sign-off, on run r22's layout of the same RTL, reads SIGNOFF FAIL, with
shorts in one spot of the route (below). Commit 70106c9 mends ten function faults: the digest (TD) of a
TLP in the read splitter, the frame builder and the frame receiver; the ACK
timer; STATUS in the first accesses after a core reset; sub-requests and an
unsent frame at a link restart; a pcie_rx TLP cut by a restart; completions
held once 128 or more posted TLPs had passed them; the frame store's clear
handshake; and a link start that a core reset during a start could hang for
good. Commit ae2eb8f adds one more: a bridge powered on while the far end
kept running answered the far end's INIT from its cleared session and could
reuse a session of its own from before the power-on, so that a completion
still owed for a read of that session was taken as a new read's data. It
now steps from the INIT's session (interface 4.5). Commit 7150b82 adds a
third: a far end whose core was reset three times within one link start
could adopt a stale repeat of the bridge's INIT_ACK and restart its
sequence numbers alone, so that the posted TLPs of the frames the bridge
had already accepted were lost. An INIT of the bridge's own session in the
ANSWER state is now answered as a new start (interface 4.5). The testbench
has a test for each fault that shows at the ports (TB-R6 and TB-R7 for the
last two), and each of them failed on the RTL before its mend; the clear
handshake has a formal proof, and the replay model covers core resets and
a power-on during a link start, reads over two core resets and a power-on,
and reads over three core resets of one end.

Run r23 lays out the present RTL (r22's, commit 7150b82) from a clean
build folder to GDS with the flow of commit 417e026
(`runs/r23_spot_blockage.rst`). Global placement holds r22's route spot
at 60% density with a partial blockage (cell area there 32% at detailed
placement, against 59% in r22's route), and the detailed route may run to
iteration 16. The route (14 threads, 2 hours 40 minutes) reached no
violation after iteration 8 (r22: 155). Its final database reads, in the
flow's view at SS, core_clk -112.4 ps (TNS -1,236 ps), eth_clk +120.3 ps,
hold +2.3 ps at FF, and -35.9 ps against the scan_out max-delay bound.
Neither the whole sign-off nor its routing, DRC and LVS checks have run
on r23's layout, so the figures in the table below remain r22's.

Run r22 lays out the present RTL from a clean build folder to GDS
(`runs/r22_three_resets.rst`). Its detailed route (14 threads, 2 hours 35
minutes) left 155 violations, 26 of them shorts, all in one spot of about
15 by 10 um (x 48 to 63 um, y 162 to 172 um) where the tag_received_dw and
tag_start_dw buses of the completion builder cross the reorder unit's
select logic. Two repairs of that spot on the routed database were tried
and stopped (the record says why); the script of the second,
`flow/eco/spot_repair.py`, is not part of the flow and does not work yet.

`make signoff` on r22's final layout (commit bedd5ea, no stage rebuilt)
ran the whole sign-off to SIGNOFF FAIL in about 4 hours 40 minutes:

- pass: lock, size, structure, design, bench (18 items), coverage,
  placement, crossings, grid, gate-level simulation (24 items), rtl,
  equiv, mutants, macros, parasitics, corners, power (87.7 mW at TT),
  IR drop, sdc, constrained, exceptions, goals;
- fail, the spot: routing (26 shorts and 156 rule markers), DRC (M4.S.2 8,
  V4.S.1-2-3 3) and LVS (17 shorts between signal nets), all inside it;
- fail or open, timing: setup at SS -76.7 ps on 93 of 75,513 endpoints
  (TNS -1,752 ps), scan_out[25] -11.1 ps, output hold at FF -0.7 ps at
  pcie_tx_data[17]; core_clk port registers 97.9 ps from their mean at SS
  (limit 44.4), eth_clk port registers 63.9 ps (limit 58.8); clock-pin
  slew 100.9 ps at TT on 43 pins (limit 60); slew over 320 ps on 108 pins
  at SS (86 TT, 89 FF);
- not applicable: frozen, antenna, rebuilt, levels, faults, record (its
  figures are written to `runs/signoff.csv` for the next whole run).

It failed rather than read OPEN because several items had no row in
`signoff/pending` then (the spot's items, the output hold, the eth_clk
port spread, clock slew in shift) and two hold rows of r20 had nothing
under them; the rows now carry r22's figures. Own checks in the same run:
scan shift through all 32 chains and the X-check pass; the hold report
passes but at func FF (-0.7 ps, the output hold above), with 17,574 hold
buffers at 5.18% of standard-cell area. The clock report, SLVT share and
floorplan checks of that run are not recorded.

The RTL comparison (rtl) that failed on r20's final layout passes on each
of r20's databases up to the swap stage (placement to 5_3_eco), and on the
final database itself once the sign-off configuration gives the tools three
times the time-outs (`patience = 12`, 995 s). The final database differs
from 5_3_eco only by its filler cells.

The paragraphs below are r20's, on the RTL of 70106c9 without the
power-on and three-reset mends; the table gives r22's whole sign-off where
it has a figure.

Run r20 lays out the RTL of 70106c9 from synthesis to GDS with the
committed flow (`runs/r20_function_mends.rst`). Its detailed route of nine iterations
left 3 violations, no short (M3 spacing to VSS at one place in the reorder
unit). Its final database reads core_clk -62.1 ps at SS on 40 endpoints
(TNS -709 ps), +2.1 ps of hold at FF, eth_clk +157.5 ps, and scan_out[25]
-7.1 ps against its max delay, in the flow's view. The sign-off checks
run on r20's final layout, each group by `signoff run --only` at b430692
(no stage rebuilt):

- pass: size (about 116,750 cells, buffers and ties aside), equiv, structure,
  crossings, placement, macros, grid; LVS (7 of 7 items); power and IR
  drop; gate-level simulation (24 of 24 items); parasitics and corners;
- open: slack, setup -62.1 ps at SS on 40 of 75,533 endpoints (TNS -696
  ps), scan_out[25] -7.1 ps, and one scan link at FF 0.0006 ns short of
  hold in both modes; electrical, 159 pins over the 320 ps slew limit at
  SS (103 TT, 101 FF), worst 1.165 ns in u_apb_regs/u_settings_sync;
  each item now has its row in `signoff/pending` (slack read FAIL in
  that run, since the rows then were r17's and did not name the two hold
  items);
- routing: the three route violations (M3 spacing to VSS) and nothing
  else, no open net and no short; the run read FAIL because the pending
  rows then were r17's, whose minimum-area, corner-spacing and other
  markers are gone;
- DRC passes (3 of 3 items, on 180 of the die's 900 windows);
- fail at `patience = 4`: the RTL comparison (rtl). 123 of 35,522
  registers' next states are undecided, and the clock pins of four SRAMs
  differ from the RTL; 24 RTL registers and 91 of the final netlist have
  no partner. It passes with `patience = 12`, as above;
- stopped before it finished: clocks; not run on r20: lock,
  design, bench, coverage and mutants (run on 70106c9 by `.ci/run`),
  sdc, constrained, exceptions, rebuilt, levels, goals, faults, record.

Own checks on r20's final layout: scan shift through all 32 chains passes
(1,112 to 1,113 flops), the SLVT share is 18.61% (limit 32%), and the final
floorplan check passes; the hold and clock reports have not been run on it.
`signoff/pending` carries r20's figures for the slack, electrical and
routing items and r17's for the clocks and own reports.

The last whole sign-off ran on the earlier RTL: `make signoff` on run
r17's final layout (commit 1f3b04f; synthesis of 34d6a34), SIGNOFF FAIL in
4 hours 45 minutes, whose figures and causes `runs/r17_second_round.rst`
gives. Its routing, DRC and LVS failures came from the swap stage's
extraction, which dropped the router's patches; run r18 keeps them and its
GDS passes DRC (180 of 900 windows) and LVS.

The block is about three times its planned instance count (163,741
without fillers on r20, against about 50,000: flop storage of 256-bit beats).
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
| core_clk setup at SS, 5% OCV | within 5% of 888.9 ps (-44 ps) at placement, 0 at sign-off | placement: +0.4 ps (bar met, r22); sign-off: -76.7 ps at SS (93 endpoints, TNS -1,752 ps); open | r22 3_dpl; r22, `make signoff` at bedd5ea |
| eth_clk setup at SS | as above, 1176.5 ps | met in sign-off's slack check; +123.6 ps at SS in the flow's final view | r22, `make signoff` at bedd5ea; r22 final |
| Hold at SS, TT, FF inside 10% of cell area | met | met at SS and TT and in shift; at FF the output pcie_tx_data[17] misses by 0.7 ps (open); 17,574 hold buffers, 5.18% of standard-cell area | r22, `make signoff` at bedd5ea, with its own hold report |
| core_clk and eth_clk skew, insertion at SS | 80 ps, 350 ps | r17: core_clk 209.5 ps, 458.1 ps (open); eth_clk 77.3 ps, 285.5 ps (met); r22: core_clk port registers 97.9 ps from their mean (limit 44.4, open), eth_clk port registers 63.9 ps (limit 58.8, open), clock-pin slew 100.9 ps at TT on 43 pins (limit 60, open) | r17 own clock report; r22, `make signoff` at bedd5ea |
| Slew at every pin | 320 ps | 108 pins over at SS, 86 at TT, 89 at FF (open) | r22, `make signoff` at bedd5ea |
| Scan chains | 32, balanced within one flop, lockup at each domain change | 32 chains of 1,112 to 1,113 flops, 2 lockups, no chain ending on a synchroniser's first stage; shift simulation through every chain passes on the final layout | r22, `make signoff` at bedd5ea (own checks) |
| Starting utilization over the L | 53% | 52.9% at the start (r07); sign-off's utilisation of the final core 43.1% (cells 24,584 um2, SRAMs 11,324 um2, 83,776 um2 of core) | r07; r17, `make signoff` at 1f3b04f |
| SLVT share of instances | at most 32% | 18.61% | r20 final (own check) |
| Instances | about 50,000 (limit ceiling 100,000 cells) | 127,033 cells after synthesis (r22), 163,741 instances on the final layout without fillers (not met: flop storage of 256-bit beats) | r22 sign-off (synthesis count); r20 (instances) |
| Routing on M1 to M7 | no violation, no open, no short | 26 shorts and 156 rule markers in one spot at x 48 to 63 um, y 162 to 172 um; no open net (open) | r22, `make signoff` at bedd5ea |
| DRC, LVS | clean | DRC: M4.S.2 8 and V4.S.1-2-3 3 markers in the same spot; LVS: 17 shorts between signal nets there (both open) | r22, `make signoff` at bedd5ea |
| IR drop, power | 3%; at TT on the bench workload | IR drop passes; 87.7 mW | r22, `make signoff` at bedd5ea |
| Egress line rate (`bench_egress_util_pct`) | at least 99% | 99.99% | `.ci/run` on a clean checkout of 40e103a |
| Ingress line rate (`bench_ingress_util_pct`) | at least 99% | 99.71% | `.ci/run` on a clean checkout of 40e103a |
| Completion latency, last reorder write to pcie_tx | at most 10 core cycles | 8.6 to 9.3 cycles | `.ci/run` on a clean checkout of 40e103a |
| Testbench runs | all pass | 18 of 18 items pass on the present RTL; each new test failed on the RTL before its mend | `.ci/run` on a clean checkout of 40e103a |
| Mutants caught | 26 of 30, 14 of 20 in control | 96.7% (29 of 30), control 85.0% (17 of 20) | `.ci/run` on a clean checkout of 40e103a |
| Coverage, lines and branches | 90% each | 99.0% and 98.8% | `.ci/run` on a clean checkout of 40e103a |
| Protocol models (replay, tag pipeline) | no error, no deadlock | pass: replay 3.27 M states with writes, 2.14 M with reads, 99.0 M with reads over two core resets and a power-on (safety only), 39.7 M with reads over three core resets of one end, tag pipeline 0.10 M; each of the eight planted faults gives a counterexample | `model/murphi/run.sh` with and without `--faults` at c23c1cd |
| Frame store clear against synchronizer delays | proven, covers reached | pass, prove 279 s, cover 236 s; the same proof fails on the earlier RTL | `make formal` at 70106c9 |

## Tools

The project needs the installed `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts at
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, Python 3 with pytest, rumur and GNU time for `make model`, and SymbiYosys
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
| `flow/` | synthesis settings and one Tcl script per stage; `flow/eco/` holds a route repair script that no target runs |
| `scripts/` | floorplan and scan check, hold, clock and SLVT reports, scan shift simulation, GDS writer, CI and sign-off drivers with their open-item judge, placement picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
