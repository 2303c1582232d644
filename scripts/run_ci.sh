#!/usr/bin/env bash
# ============================================================================
# run_ci.sh : integration checks, with open items from signoff/pending
# ============================================================================
# Each step is judged against signoff/pending by scripts/open_items.py, as
# in the sign-off driver. A sign-off step is open when its only failures are
# listed items.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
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

# step KEY [--signoff REPORT] -- COMMAND...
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

# Function
step model_tests -- python3 -m pytest -q tests
rm -f build/ci/function/report.json
step function --signoff build/ci/function/report.json -- \
  signoff run signoff/tarragon_peb.toml --only lock,design,bench,mutants,coverage --out build/ci/function
step xcheck -- bash tests/xcheck/run.sh

# Flow through placement
step flow_placement -- make --no-print-directory flow-ci
rm -f build/ci/early/report.json
step early --signoff build/ci/early/report.json -- \
  signoff run signoff/tarragon_peb.toml -j "$threads" --early build/pnr/3_dpl.odb --out build/ci/early

echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
