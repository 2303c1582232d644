#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift simulation of every stitched scan chain
# ============================================================================
"""Flush a known pattern through all 32 scan chains of a placed netlist.

Exits 1 on any scan_out mismatch, a missing file, a build error or an
unreadable response.
"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TESTBENCH = os.path.join(REPOSITORY, "tb", "scan_shift_tb.sv")
PROJECT_MODELS = [
    os.path.join(REPOSITORY, "tb", "models", "ICG_ASAP7_75t.v"),
    os.path.join(REPOSITORY, "tb", "models", "fakeram_256x128.v"),
    os.path.join(REPOSITORY, "tb", "models", "fakeram7_64x28.v"),
]
CHAIN_COUNT = 32
# Cells with no logic: taps, and the fillers of the final stage
PHYSICAL_CELLS = " ".join(["TAPCELL_ASAP7_75t_L"] + [f"FILLER{size}_ASAP7_75t_{vt}"
                                                     for size in ("", "xp5") for vt in ("L", "R", "SL")])

# Liberty groups and the file suffix of each, as the flow reads them
LIBERTY_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what}: no such file {path}")


def run(command, log_path, what, cwd=None):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
        except OSError as error:
            fail(f"{what}: cannot run {command[0]}: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what}: exit status {result.returncode}, see {log_path}")
    return time.time() - started


# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
def write_netlist(odb_path, work):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{odb_path}}}\n")
        tcl.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {{{netlist}}}\n")
    seconds = run(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), "netlist")
    need_file(netlist, "netlist")
    print(f"netlist  {netlist} from {odb_path} ({seconds:.0f} s)")
    return netlist


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for group, suffix in LIBERTY_GROUPS:
            path = os.path.join(directory, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_{suffix}")
            need_file(path, "Liberty")
            files.append(path)
    return files


def cell_models(work):
    """Functional models of the standard cells, from their Liberty functions."""
    models = os.path.join(work, "cells.v")
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cells.log"), "cell models")
    need_file(models, "cell models")
    return models


def modules_in(path):
    with open(path) as source:
        text = source.read()
    modules = set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))
    # The clock gate models are written once per drive by a macro
    for drive in re.findall(r"^`PEB_ICG_FLAVOURS\((\w+)\)", text, re.M):
        modules |= {f"{drive}_ASAP7_75t_{flavour}" for flavour in ("L", "R", "SL")}
    return modules


def masters_in(netlist):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters


# ----------------------------------------------------------------------------
# Stimulus and expected response
# ----------------------------------------------------------------------------
def read_chains(path):
    need_file(path, "chain list")
    try:
        with open(path) as source:
            chains = json.load(source)["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"chain list {path}: {error}")
    by_port = {}
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element["type"] == "flop")
        lockups = sum(1 for element in chain["elements"] if element["type"] == "lockup")
        if flops != chain["length"]:
            fail(f"chain list: chain {chain['index']} lists {flops} flops for length {chain['length']}")
        by_port[chain["index"]] = (flops, lockups)
    if sorted(by_port) != list(range(CHAIN_COUNT)):
        fail(f"chain list: ports {sorted(by_port)} are not 0 to {CHAIN_COUNT - 1}")
    return by_port


def expected_bit(pattern, cycle, length):
    """scan_out strobed in a cycle, before that cycle's edge.

    The bit entered length cycles earlier and was inverted by every SDFH on
    the way. The lockup latches pass it in the same cycle without inversion.
    """
    if cycle < length:
        return None
    return pattern[cycle - length] ^ (length & 1)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def build(simulator, sources, work, threads):
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
                   "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", os.path.join(work, "obj"),
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "-o", "scan_shift_sim", *sources]
        executable = [os.path.join(work, "obj", "scan_shift_sim")]
    else:
        image = os.path.join(work, "scan_shift_sim.vvp")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, *sources]
        executable = ["vvp", "-n", image]
    seconds = run(command, os.path.join(work, "build.log"), f"{simulator} build")
    print(f"build    {simulator}, {seconds:.0f} s")
    return executable


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database to write the netlist from")
    source.add_argument("--netlist", help="netlist to simulate as it is")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the same database")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and build")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    for path in [TESTBENCH] + PROJECT_MODELS:
        need_file(path, "testbench")
    chains = read_chains(args.chains)

    if args.odb:
        need_file(args.odb, "database")
        netlist = write_netlist(os.path.abspath(args.odb), args.work)
    else:
        need_file(args.netlist, "netlist")
        netlist = os.path.abspath(args.netlist)

    models = cell_models(args.work)
    defined = modules_in(models)
    for path in PROJECT_MODELS:
        defined |= modules_in(path)
    missing = sorted(masters_in(netlist) - defined)
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")

    # Stimulus
    longest = max(length for length, _ in chains.values())
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    patterns = [[generator.randrange(2) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    stimulus = os.path.join(args.work, "stimulus.hex")
    response = os.path.join(args.work, "response.txt")
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            word = sum(patterns[port][cycle] << port for port in range(CHAIN_COUNT))
            out.write(f"{word:08x}\n")
    if os.path.exists(response):
        os.remove(response)

    # Build and run
    sources = [models, *PROJECT_MODELS, netlist, TESTBENCH]
    executable = build(args.simulator, sources, args.work, args.threads)
    seconds = run(executable + [f"+stimulus={stimulus}", f"+response={response}"],
                  os.path.join(args.work, "run.log"), "simulation", cwd=args.work)
    print(f"run      {cycles} cycles, {seconds:.0f} s")

    # Response
    need_file(response, "response")
    with open(response) as source:
        lines = [line.strip() for line in source if line.strip()]
    if len(lines) != cycles:
        fail(f"response: {len(lines)} cycles for {cycles}")
    observed = [[None] * cycles for _ in range(CHAIN_COUNT)]
    for cycle, line in enumerate(lines):
        if not re.fullmatch(r"[01xXzZ]{32}", line):
            fail(f"response: unparsed line {cycle}: {line}")
        for port in range(CHAIN_COUNT):
            bit = line[31 - port]
            if bit in "01":
                observed[port][cycle] = int(bit)

    failed = 0
    for port in range(CHAIN_COUNT):
        length, lockups = chains[port]
        compared = 0
        wrong = 0
        first_wrong = None
        for cycle in range(cycles):
            expected = expected_bit(patterns[port], cycle, length)
            if expected is None:
                continue
            compared += 1
            if observed[port][cycle] != expected:
                wrong += 1
                if first_wrong is None:
                    first_wrong = cycle
        verdict = "PASS" if wrong == 0 and compared >= args.margin else "FAIL"
        detail = ""
        if verdict == "FAIL":
            failed += 1
            detail = f"  first at cycle {first_wrong}, {diagnose(patterns[port], observed[port], length)}"
        print(f"{verdict}  chain {port:2d}  {length:5d} flops  {lockups} lockups  "
              f"{compared:4d} bits compared  {wrong:4d} wrong{detail}")

    if failed:
        print(f"scan_shift_sim: FAIL ({failed} of {CHAIN_COUNT} chains)")
        sys.exit(1)
    print(f"scan_shift_sim: PASS ({CHAIN_COUNT} chains, {longest} flops at most, {cycles} cycles)")


def diagnose(pattern, observed, length):
    """The shift length and inversion that the response does fit, if any."""
    cycles = len(pattern)
    for delay in range(max(1, length - 16), length + 17):
        for inversion in (0, 1):
            bits = [(observed[cycle], pattern[cycle - delay] ^ inversion) for cycle in range(delay, cycles)]
            if len(bits) >= 16 and all(seen == want for seen, want in bits):
                return f"response fits {delay} flops with {'odd' if inversion else 'even'} inversion"
    return "response fits no shift of the pattern"


main()
