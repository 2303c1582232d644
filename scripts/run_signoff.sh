#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : sign-off run and the project's own checks
# ============================================================================
# Each step is judged against signoff/pending by scripts/open_items.py. A
# failure is open only when a row names its item, and a row under which
# nothing fails is itself a failure.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
pnr=build/pnr
own=build/signoff_own
signoff_out=build/signoff/tarragon_peb
mkdir -p "$own"

passed=0
failed=0
open=0

count() {
  case $1 in
    0) passed=$((passed + 1)) ;;
    2) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# step KEY [--results FILE | --signoff REPORT] -- COMMAND...
step() {
  local key=$1
  shift
  local judged=()
  while [ "$1" != "--" ]; do
    judged+=("$1")
    shift
  done
  shift
  echo "=== $key: $*"
  "$@"
  local code=$?
  python3 scripts/open_items.py "$key" --exit "$code" "${judged[@]}"
  count $?
}

# Sign-off
# --record writes the run's main figures to runs/signoff.csv, which is
# committed with the run's record; the next whole run is held to them.
rm -f "$signoff_out/report.json"
step signoff --signoff "$signoff_out/report.json" --whole -- \
  signoff run signoff/tarragon_peb.toml -j "$threads" --out "$signoff_out" --record

# Own checks on the final layout
spef="$signoff_out/parasitics/{corner}.spef"
step scan_shift -- python3 scripts/scan_shift_sim.py --odb $pnr/6_final.odb \
  --chains $pnr/reports/scan_chains.json --work $own/scan --threads "$threads"
step xcheck -- bash tests/xcheck/run.sh
step hold_report --results $own/hold/hold.txt -- \
  python3 scripts/run_sessions.py hold --db $pnr/6_final.odb --out $own/hold --spef "$spef"
step clock_skew --results $own/clock/clock.txt -- \
  python3 scripts/run_sessions.py clock --db $pnr/6_final.odb --out $own/clock --spef "$spef"
step slvt_share -- openroad -no_init -python -exit scripts/slvt_share.py --db $pnr/6_final.odb
step floorplan_final -- openroad -no_init -threads "$threads" -python -exit scripts/check_floorplan.py \
  --db $pnr/6_final.odb --scan-swap $pnr/2_scan_swap.odb --reports $pnr/reports

echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
