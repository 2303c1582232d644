#!/usr/bin/env bash
# ============================================================================
# run.sh : formal proof of the frame store clear handshake
# ============================================================================
# Usage: tests/formal/run.sh [frame store source]   (from the project root)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_file=${1:-$root/rtl/peb_frame_store.sv}
work=$root/build/formal
limit=1800

for tool in sby yosys yosys-abc z3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL $tool not found"
    exit 1
  fi
done
if [ ! -f "$source_file" ]; then
  echo "FORMAL FAIL no file $source_file"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
cp "$root"/tests/formal/frame_store_clear.sby "$root"/tests/formal/peb_sync_model.sv \
  "$root"/tests/formal/peb_frame_store_check.sv "$work"/
cp "$source_file" "$work"/peb_frame_store.sv

# A task passes only on its own PASS status, so a timeout, a crash or an
# undecided proof fails.
failed=0
for task in prove cover; do
  start=$(date +%s)
  (cd "$work" && timeout "$limit" sby -f frame_store_clear.sby "$task" > "$task.log" 2>&1)
  end=$(date +%s)
  status=$(cat "$work/frame_store_clear_$task/status" 2>/dev/null | awk '{print $1}')
  printf '%-6s %-8s %5d s\n' "$task" "${status:-NONE}" $((end - start))
  if [ "$status" != PASS ]; then
    grep -E "failed assertion|counterexample trace|unreached cover" "$work/$task.log" | sed 's/^.*summary: */       /'
    failed=1
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "FORMAL PASS"
else
  echo "FORMAL FAIL"
fi
exit "$failed"
