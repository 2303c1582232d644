# ============================================================================
# open_items.py : a check's results against signoff/pending
# ============================================================================
"""Run as: python3 scripts/open_items.py KEY --exit CODE [--results FILE | --signoff REPORT.json [--whole]]

Exits 0 when everything passed and nothing is listed, 2 when every failure
stands in signoff/pending under its own key, and 1 otherwise: a failure that
no row names, a row under which nothing fails, an error, or a result that
cannot be read."""

import argparse
import json
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STATUSES = ("pass", "fail", "error")
SIGNOFF_EXITS = {"PASS": 0, "OPEN": 0, "PARTIAL": 0, "FAIL": 1, "ERROR": 2}


class Unreadable(Exception):
    pass


def matches(pattern, key):
    """Only * is special, as in sign-off's own rows, since keys hold brackets."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), key) is not None


def read_rows(path, name):
    """{key: reason} of the project's own rows for this check."""
    if not os.path.isfile(path):
        return {}
    rows = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        if ":" in key or not (key == name or key.startswith(name + "/")):
            continue
        if key in rows:
            raise Unreadable(f"{path}:{number}: {key} is listed twice")
        if len(reason.split()) < 3:
            raise Unreadable(f"{path}:{number}: {key} needs its figure and cause on the same line")
        rows[key] = reason.strip()
    return rows


def read_results(path, name):
    """[(key, status, text)] from an own check's summary, which ends in its verdict line."""
    if not os.path.isfile(path):
        raise Unreadable(f"no results in {path}")
    lines = [line for line in open(path).read().splitlines() if line.strip()]
    if not lines or not re.fullmatch(r"\S+ report: (PASS|FAIL)", lines[-1]):
        raise Unreadable(f"{path} does not end in its verdict")
    results = []
    for line in lines:
        if not line.startswith("result "):
            continue
        fields = line.split(None, 3) + [""]
        key, status, text = fields[1], fields[2], fields[3]
        if status not in STATUSES or not key.startswith(name + "/"):
            raise Unreadable(f"{path}: cannot read '{line}'")
        results.append((key, status, text))
    if not results:
        raise Unreadable(f"{path} holds no result")
    if lines[-1].endswith("PASS") != all(status == "pass" for _, status, _ in results):
        raise Unreadable(f"{path}: its verdict disagrees with its results")
    return results


def judge_items(name, results, rows, code):
    """Printed lines and the counts of failed, open and passed results."""
    lines, failed, still_open = [], 0, 0
    if code not in (0, 1) or (code == 0) != all(status == "pass" for _, status, _ in results):
        lines.append(f"FAIL  {name}: the check exited {code}, which its results do not explain")
        failed += 1
    for whole in (name, name + "/*"):
        if whole in rows:
            lines.append(f"FAIL  {whole}: the row covers the whole check; key it on the item that fails")
            failed += 1
            del rows[whole]
    broken = any(status == "error" for _, status, _ in results)
    for key, status, text in results:
        covering = [row for row in rows if matches(row, key)]
        if status == "pass":
            continue
        if status == "fail" and covering:
            lines.append(f"open  {key}: {text} [{rows[covering[0]]}]")
            still_open += 1
        else:
            lines.append(f"FAIL  {key}: {text}" + ("" if status == "error" else " (no row in signoff/pending)"))
            failed += 1
    for row in rows:
        if not any(status == "fail" and matches(row, key) for key, status, _ in results):
            if broken:
                lines.append(f"note  {row}: not judged, since the check did not run through")
            else:
                lines.append(f"FAIL  {row}: nothing fails under this row of signoff/pending; remove it")
                failed += 1
    passed = sum(status == "pass" for _, status, _ in results)
    return lines, failed, still_open, passed


def judge_step(name, rows, code):
    """A check with no results of its own: the step's key is its one item."""
    if any(row != name for row in rows):
        return [f"FAIL  {name}: gives no keyed results, so rows under {name}/ cannot be judged"], 1, 0, 0
    if code == 0 and name in rows:
        return [f"FAIL  {name}: passed, but signoff/pending still lists it; remove the row"], 1, 0, 0
    if code == 0:
        return [], 0, 0, 1
    if name in rows:
        return [f"open  {name}: exit {code} [{rows[name]}]"], 0, 1, 0
    return [f"FAIL  {name}: exit {code} (no row in signoff/pending)"], 1, 0, 0


def judge_signoff(name, path, code, whole):
    """The verdict of a sign-off run, from its report.json."""
    try:
        report = json.load(open(path))
        verdict, checks = report["verdict"], report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if SIGNOFF_EXITS.get(verdict) != code:
        return [f"FAIL  {name}: SIGNOFF {verdict} with exit {code}"], 1, 0, 0
    lines, failed, still_open = [], 0, 0
    for check, result in checks.items():
        for item in result.get("items", []):
            if item.get("status") == "pass":
                continue
            # An error item stays a failure, although sign-off marks it open under a
            # matching row, because a check that cannot run never passes.
            if "pending" in item and item.get("status") == "fail" and not report.get("release"):
                lines.append(f"open  {check}:{item['name']}: {item.get('text', '')}")
                still_open += 1
            else:
                lines.append(f"FAIL  {check}:{item['name']}: {item.get('text', '')}")
                failed += 1
    if verdict in ("FAIL", "ERROR") and not failed:
        lines.append(f"FAIL  {name}: SIGNOFF {verdict}")
        failed += 1
    if verdict == "PARTIAL" and whole:
        lines.append(f"FAIL  {name}: a whole run left out {', '.join(report.get('not_run', [])) or 'some checks'}")
        failed += 1
    passed = sum(result.get("status") == "pass" for result in checks.values())
    return lines, failed, still_open, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="the check's key, as in signoff/pending")
    parser.add_argument("--exit", type=int, required=True, help="exit code of the check's command")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--results", help="summary of an own check, with one result line per key")
    source.add_argument("--signoff", help="report.json of a sign-off run")
    parser.add_argument("--whole", action="store_true", help="with --signoff: every check must have run")
    parser.add_argument("--pending", default=os.path.join(PROJECT, "signoff", "pending"))
    args = parser.parse_args()

    try:
        if args.signoff:
            lines, failed, still_open, passed = judge_signoff(args.name, args.signoff, args.exit, args.whole)
        else:
            rows = read_rows(args.pending, args.name)
            if args.results:
                lines, failed, still_open, passed = judge_items(args.name, read_results(args.results, args.name), rows, args.exit)
            else:
                lines, failed, still_open, passed = judge_step(args.name, rows, args.exit)
    except Unreadable as error:
        print(f"FAIL  {args.name}: {error}")
        print(f"{args.name}: FAIL (cannot be judged)")
        sys.exit(1)

    verdict = "FAIL" if failed else "OPEN" if still_open else "PASS"
    print("\n".join(lines + [f"{args.name}: {verdict} ({passed} passed, {still_open} open, {failed} failed)"]))
    sys.exit({"PASS": 0, "OPEN": 2, "FAIL": 1}[verdict])


if __name__ == "__main__":
    main()
