#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check the Murphi protocol models with rumur
# ============================================================================
#
# usage: run.sh [--faults]
#   without options every configuration must pass
#   --faults runs the planted faults, each of which must end in a
#   counterexample

set -u

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="$root/build/model"
threads=4
default_limit=300

mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)"
    exit 1
  fi
done
if [ ! -x /usr/bin/time ]; then
  echo "FAIL: /usr/bin/time not found (apt-get install time)"
  exit 1
fi

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...], time limit in $limit
check() {
  local name=$1 model=$2 expect=$3
  local limit=${limit:-$default_limit}
  shift 3
  local source="$work/$name.m"
  local log="$work/$name.log"

  cp "$here/$model" "$source"
  for setting in "$@"; do
    local key=${setting%=*}
    local value=${setting#*=}
    if ! grep -Eq "^ *$key *: *[0-9]+;" "$source"; then
      echo "FAIL $name: no constant $key in $model"
      failed=$((failed + 1))
      return
    fi
    sed -i -E "s/^( *$key *: *)[0-9]+;/\1$value;/" "$source"
  done

  if ! rumur --threads "$threads" --deadlock-detection off --value-type int32_t \
       --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate $model"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread 2> "$work/$name.cc.log"; then
    echo "FAIL $name: C compile"
    failed=$((failed + 1))
    return
  fi

  # peak resident memory of the checker, also when the limit stops it
  local start end status memory
  start=$(date +%s)
  /usr/bin/time -f '%M' -o "$work/$name.time" timeout "$limit" "$work/$name" > "$log" 2>&1
  status=$?
  end=$(date +%s)
  memory=$(tail -1 "$work/$name.time" | awk '/^[0-9]+$/ { printf "%.1f GB", $1 / 1048576 }')

  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  local clean=no
  if grep -q 'No error found' "$log"; then
    clean=yes
  fi
  local reason
  reason=$(grep -A2 -E 'error trace for the error|violated' "$log" | grep -v '^--' | sed -n 1,3p | tr -s '\t\n ' ' ')

  local verdict
  if [ "$status" -eq 124 ]; then
    verdict="timeout"
  elif [ "$status" -eq 0 ] && [ "$clean" = yes ] && [ -n "$states" ]; then
    verdict="pass"
  elif [ "$status" -ne 0 ] && [ -n "$reason" ]; then
    verdict="counterexample"
  else
    verdict="unparsed"
  fi

  local line
  line=$(printf '%-24s %-15s %-42s %5d s %8s' "$name" "$verdict" "${states:-no state count}" \
    $((end - start)) "${memory:--}")
  if { [ "$expect" = pass ] && [ "$verdict" = pass ]; } \
     || { [ "$expect" = fail ] && [ "$verdict" = counterexample ]; }; then
    echo "ok   $line"
    passed=$((passed + 1))
  else
    echo "FAIL $line"
    failed=$((failed + 1))
  fi
  if [ "$verdict" = counterexample ]; then
    echo "     $reason"
  fi
}

# Reads of bridge 1, the higher end, over two core resets of bridge 0 and a
# power-on of bridge 1. Safety only: the liveness pass over its 98 million
# states proved about 4,000 a second.
power_on="READS=1 WRITES=0 REQUESTER=1 RESETS=3 CORE_RESETS=2 POWER_ONS=1 CHANNEL=1 HOST_DEPTH=4 CORE_RESET_AT=0 POWER_ON_AT=1 SESSIONS=8 SETTLE_CHECK=0"

# Reads of bridge 1 over three core resets of bridge 0 during one start. The
# far host can hold one completion from each of the four link periods.
three_resets="READS=1 WRITES=0 REQUESTER=1 RESETS=3 CORE_RESETS=3 POWER_ON=0 CHANNEL=1 HOST_DEPTH=4 CORE_RESET_AT=0 SESSIONS=8"

# configurations
if [ "${1:-}" = "--faults" ]; then
  check replay_no_session_check replay.m fail READS=1 WRITES=0 RESETS=1 CHANNEL=1 HOST_DEPTH=2 CHECK_SESSION=0
  check replay_old_start        replay.m fail READS=0 WRITES=1 RESETS=2 CHANNEL=1 HOST_DEPTH=3 POWER_ON=0 ANY_INIT=0 ANSWER_SESSION=0 FOREIGN_ACK=0
  check replay_no_any_init      replay.m fail READS=0 WRITES=1 RESETS=2 CHANNEL=1 HOST_DEPTH=3 ANY_INIT=0
  check replay_no_answer_check  replay.m fail READS=0 WRITES=1 RESETS=2 CHANNEL=1 HOST_DEPTH=3 ANSWER_SESSION=0
  check replay_no_foreign_ack   replay.m fail READS=0 WRITES=1 RESETS=2 CHANNEL=1 HOST_DEPTH=3 FOREIGN_ACK=0
  check replay_zero_step        replay.m fail $power_on CLEARED_STEP=0
  check replay_answer_again_own replay.m fail $three_resets ANSWER_OWN_NEW=0
  check tag_no_bypass           tag_pipeline.m fail BYPASS=0
else
  check replay_writes replay.m pass READS=0 WRITES=1 RESETS=2 CHANNEL=2 HOST_DEPTH=3
  check replay_reads  replay.m pass READS=1 WRITES=0 RESETS=1 CHANNEL=1 HOST_DEPTH=2
  limit=3000 check replay_power_on replay.m pass $power_on
  limit=3600 check replay_three_resets replay.m pass $three_resets
  check tag_pipeline  tag_pipeline.m pass
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
