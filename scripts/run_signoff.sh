#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh : sign-off run and the project's own checks
# ============================================================================
# A project check whose key stands in signoff/pending is reported as open.
# Sign-off's verdict is its own: SIGNOFF OPEN or PASS lets the run go on.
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

listed() {
  [ -f signoff/pending ] && grep -Eq "^$1[[:space:]]" signoff/pending
}

step() {
  local key=$1
  shift
  echo "=== $key: $*"
  if "$@"; then
    echo "=== $key: pass"
    passed=$((passed + 1))
  elif listed "$key"; then
    echo "=== $key: open (listed in signoff/pending)"
    open=$((open + 1))
  else
    echo "=== $key: FAIL"
    failed=$((failed + 1))
  fi
}

# Sign-off
# --record writes the run's main figures to runs/signoff.csv, which is
# committed with the run's record; the next whole run is held to them.
step signoff signoff run signoff/tarragon_peb.toml -j "$threads" --out "$signoff_out" --record

# Own checks on the final layout
spef="$signoff_out/parasitics/{corner}.spef"
step scan_shift python3 scripts/scan_shift_sim.py --odb $pnr/6_final.odb \
  --chains $pnr/reports/scan_chains.json --work $own/scan --threads "$threads"
step xcheck bash tests/xcheck/run.sh
step hold_report python3 scripts/run_sessions.py hold --db $pnr/6_final.odb --out $own/hold --spef "$spef"
step clock_skew python3 scripts/run_sessions.py clock --db $pnr/6_final.odb --out $own/clock --spef "$spef"
step slvt_share openroad -no_init -python -exit scripts/slvt_share.py --db $pnr/6_final.odb
step floorplan_final openroad -no_init -threads "$threads" -python -exit scripts/check_floorplan.py \
  --db $pnr/6_final.odb --scan-swap $pnr/2_scan_swap.odb --reports $pnr/reports

echo "open items: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
