# ============================================================================
# run_sessions.py : runs a timing report once per mode and corner
# ============================================================================
"""Run as: python3 scripts/run_sessions.py {hold,clock} --db X.odb --out DIR [options]

OpenSTA mixes the delays of several loaded corners, so every mode and corner
gets an openroad session of its own. Exits 1 when any session misses, fails
to run, or leaves a report without its sections and verdict. A session that
cannot be judged gives an error result, which no open item covers."""

import argparse
import os
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = {"hold": "scripts/hold_report.tcl", "clock": "scripts/clock_report.tcl"}
KEYS = {"hold": "hold_report", "clock": "clock_skew"}
SECTIONS = {"hold": ["section area", "section slack", "section buffers"],
            "clock": ["section insertion", "section sram", "section slew"]}
LIMIT_SETTINGS = {"hold": {"area_pct": "CHECK_AREA_PCT"},
                  "clock": {"skew_ps": "CHECK_SKEW_PS", "insertion_ps": "CHECK_INSERTION_PS"}}
THREAD_BUDGET = 4


def run_session(check, args, mode, corner, threads):
    name = f"{check}_{mode}_{corner}"
    report = os.path.join(args.out, name + ".txt")
    log = os.path.join(args.out, name + ".log")
    if os.path.exists(report):
        os.remove(report)
    env = dict(os.environ)
    env.update({"CHECK_DB": os.path.abspath(args.db), "CHECK_MODE": mode, "CHECK_CORNER": corner,
                "CHECK_REPORT": os.path.abspath(report), "PNR_DIR": os.path.abspath(args.out),
                "THREADS": str(threads)})
    if args.spef:
        env["CHECK_SPEF"] = os.path.abspath(args.spef.format(corner=corner, mode=mode))
    for item in args.set:
        key, value = item.split("=", 1)
        env[LIMIT_SETTINGS[check][key]] = value
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit", os.path.join(PROJECT, SCRIPTS[check])]
    channel = open(log, "w")
    return name, report, subprocess.Popen(command, cwd=PROJECT, env=env, stdout=channel, stderr=subprocess.STDOUT), channel


def judge(check, name, report, code, seconds, mode, corner):
    """The session's summary lines and whether it passed."""
    error = f"result {KEYS[check]}/{mode}/{corner}/run error {name}:"
    try:
        lines = open(report).read().splitlines()
    except OSError:
        return [f"{error} no report written (exit {code})"], False
    problems = [f"{error} report has no '{section}'" for section in SECTIONS[check] if section not in lines]
    verdict = lines[-1] if lines else ""
    if verdict != "verdict: PASS" and not verdict.startswith("verdict: FAIL"):
        problems.append(f"{error} report ends without a verdict")
    if code not in (0, 1) or verdict == "verdict: PASS" and code != 0:
        problems.append(f"{error} openroad exited {code}")

    # Every failure must stand under its own key; any other is an error.
    results = [line for line in lines if line.startswith("result ")]
    failed = [line.split()[1] for line in results if line.split()[2:3] != ["pass"]]
    for line in lines:
        if line.startswith("fail  ") and line[6:].split(":")[0] not in failed:
            problems.append(f"{error} {line[6:]}")
    if not results:
        problems.append(f"{error} report holds no result")
    passed = not problems and not failed and code == 0 and verdict == "verdict: PASS"

    cut = lines.index("section buffers") if "section buffers" in lines else len(lines)
    summary = [line for line in lines[:cut] if line.strip() and not line.startswith(("section ", "verdict:", "fail  "))]
    summary.append(f"{name}: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s")
    return summary + problems, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(SCRIPTS))
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--spef", help="SPEF path, {corner} and {mode} are filled in")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--set", action="append", default=[], metavar="LIMIT=VALUE",
                        help="hold: area_pct; clock: skew_ps, insertion_ps")
    args = parser.parse_args()

    for item in args.set:
        key = item.split("=", 1)[0]
        if "=" not in item or key not in LIMIT_SETTINGS[args.check]:
            parser.error(f"unknown limit {item} for {args.check}")
    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, args.check + ".txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    jobs = max(1, min(args.jobs, THREAD_BUDGET))
    threads = max(1, THREAD_BUDGET // jobs)

    # Sessions
    pending = [(mode, corner) for mode in args.modes for corner in args.corners]
    running = []
    results = {}
    while pending or running:
        while pending and len(running) < jobs:
            mode, corner = pending.pop(0)
            running.append((run_session(args.check, args, mode, corner, threads), time.time(), mode, corner))
        time.sleep(2)
        for entry in list(running):
            (name, report, process, channel), started, mode, corner = entry
            seconds = time.time() - started
            code = process.poll()
            if code is None and seconds > args.timeout:
                process.kill()
                code = process.wait()
                with open(report, "a") as tail:
                    tail.write(f"fail  timed out after {args.timeout} s\nverdict: FAIL (1)\n")
            if code is None:
                continue
            channel.close()
            running.remove(entry)
            results[name] = judge(args.check, name, report, code, seconds, mode, corner)

    # Summary
    lines = []
    passed = True
    for mode in args.modes:
        for corner in args.corners:
            summary, ok = results[f"{args.check}_{mode}_{corner}"]
            lines += summary + [""]
            passed = passed and ok
    lines.append(f"{args.check} report: {'PASS' if passed else 'FAIL'}")
    text = "\n".join(lines)
    with open(summary_path, "w") as channel:
        channel.write(text + "\n")
    print(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
