# ============================================================================
# test_open_items.py : open items judged against check results
# ============================================================================
import importlib.util
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..")
CASES = os.path.join(os.path.dirname(__file__), "cases", "open_items")
OPEN_ITEMS = os.path.join(ROOT, "scripts", "open_items.py")


def load(name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, "scripts", name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


run_sessions = load("run_sessions")


def judge(name, code, *options, pending="none"):
    command = [sys.executable, OPEN_ITEMS, name, "--exit", str(code), "--pending", os.path.join(CASES, pending)]
    for option in options:
        command.append(os.path.join(CASES, option) if option.endswith((".txt", ".json")) else option)
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout


# Own checks with keyed results
def test_listed_failure_is_open():
    code, out = judge("hold_report", 1, "--results", "hold_open.txt", pending="pending_hold")
    assert code == 2
    assert "open  hold_report/func/FF" in out


def test_unlisted_failure_fails():
    code, out = judge("hold_report", 1, "--results", "hold_open.txt")
    assert code == 1
    assert "FAIL  hold_report/func/FF" in out


def test_row_for_one_item_covers_no_other():
    code, out = judge("hold_report", 1, "--results", "hold_shift_cap.txt", pending="pending_hold")
    assert code == 1
    assert "open  hold_report/func/FF" in out
    assert "FAIL  hold_report/shift/FF" in out
    assert "FAIL  hold_report/buffer_share" in out


def test_stale_row_fails():
    code, out = judge("hold_report", 1, "--results", "hold_open.txt", pending="pending_hold_stale")
    assert code == 1
    assert "FAIL  hold_report/shift/FF: nothing fails under this row" in out


def test_row_on_whole_check_fails():
    code, out = judge("hold_report", 1, "--results", "hold_open.txt", pending="pending_whole")
    assert code == 1
    assert "covers the whole check" in out


def test_all_passing_passes():
    assert judge("hold_report", 0, "--results", "hold_pass.txt")[0] == 0


def test_passing_check_with_row_fails():
    code, out = judge("hold_report", 0, "--results", "hold_pass.txt", pending="pending_hold")
    assert code == 1
    assert "FAIL  hold_report/func/FF: nothing fails" in out


def test_clock_rows_by_clock_mode_corner_and_limit():
    assert judge("clock_skew", 1, "--results", "clock_open.txt", pending="pending_clock")[0] == 2
    code, out = judge("clock_skew", 1, "--results", "clock_open.txt", pending="pending_clock_skew")
    assert code == 1
    assert "FAIL  clock_skew/core_clk/func/SS/insertion" in out


# Results that cannot be judged
def test_timeout_fails_even_when_listed():
    code, out = judge("hold_report", 1, "--results", "hold_timed_out.txt", pending="pending_hold")
    assert code == 1
    assert "timed out" in out


def test_error_under_a_wildcard_row_fails():
    code, out = judge("hold_report", 1, "--results", "hold_timed_out.txt", pending="pending_wildcard")
    assert code == 1
    assert "FAIL  hold_report/func/FF/run" in out


def test_summary_without_verdict_fails():
    code, out = judge("hold_report", 1, "--results", "hold_truncated.txt", pending="pending_hold")
    assert code == 1
    assert "does not end in its verdict" in out


def test_missing_summary_fails():
    assert judge("hold_report", 1, "--results", "no_such_summary.txt", pending="pending_hold")[0] == 1


def test_exit_code_that_results_do_not_explain_fails():
    assert judge("hold_report", 1, "--results", "hold_pass.txt")[0] == 1
    assert judge("hold_report", 139, "--results", "hold_open.txt", pending="pending_hold")[0] == 1


# Session reports read by run_sessions.py
def session(case, code=0):
    return run_sessions.judge("hold", "hold_func_FF", os.path.join(CASES, case), code, 1.0, "func", "FF")


def test_complete_session_passes():
    lines, passed = session("session_pass.txt")
    assert passed
    assert "result hold_report/func/FF pass worst hold slack 2.2 ps at pcie_tx_data[16]" in lines


def test_session_missing_a_section_gives_an_error():
    lines, passed = session("session_no_slack.txt")
    assert not passed
    assert "result hold_report/func/FF/run error hold_func_FF: report has no 'section slack'" in lines


def test_session_that_cannot_run_gives_an_error():
    lines, passed = session("session_cannot_run.txt", code=1)
    assert not passed
    assert any(line.startswith("result hold_report/func/FF/run error") and "cannot run" in line for line in lines)


def test_missing_session_report_gives_an_error():
    lines, passed = session("no_such_report.txt", code=1)
    assert not passed
    assert lines[0].startswith("result hold_report/func/FF/run error")


# Sign-off verdicts
def test_signoff_open_counts_as_open():
    code, out = judge("signoff", 0, "--signoff", "signoff_open.json", "--whole")
    assert code == 2
    assert "open  slack:setup/func/SS" in out


def test_signoff_fail_fails():
    code, out = judge("signoff", 1, "--signoff", "signoff_fail.json", "--whole")
    assert code == 1
    assert "FAIL  routing:shorts" in out
    assert "FAIL  routing:pending/rules/Min_Area/M2" in out


def test_signoff_error_under_a_row_fails():
    code, out = judge("signoff", 0, "--signoff", "signoff_error_listed.json", "--whole")
    assert code == 1
    assert "FAIL  routing:rules/Min_Area/M2" in out


def test_signoff_verdict_and_exit_must_agree():
    assert judge("signoff", 1, "--signoff", "signoff_open.json", "--whole")[0] == 1


def test_partial_run_is_judged_by_its_checks():
    assert judge("function", 0, "--signoff", "signoff_partial.json")[0] == 2
    assert judge("signoff", 0, "--signoff", "signoff_partial.json", "--whole")[0] == 1


def test_missing_signoff_report_fails():
    assert judge("signoff", 0, "--signoff", "no_such_report.json", "--whole")[0] == 1


# Checks with no keyed results
@pytest.mark.parametrize("code, pending, expected", [
    (0, "none", 0), (1, "none", 1), (1, "pending_step", 2), (0, "pending_step", 1)])
def test_step_key_is_its_item(code, pending, expected):
    assert judge("slvt_share", code, pending=pending)[0] == expected


# The project's own list
def test_every_row_of_signoff_pending_names_its_item():
    rows = [line.split()[0] for line in open(os.path.join(ROOT, "signoff", "pending"))
            if line.strip() and not line.startswith("#")]
    assert rows
    for key in rows:
        parts = key.split(":")
        if len(parts) > 1:
            assert len(parts) == 3 and parts[2] and parts[2] != "*", key
        elif parts[0].split("/")[0] in ("hold_report", "clock_skew"):
            assert "/" in key and not key.endswith("/*"), key
