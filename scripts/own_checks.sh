#!/bin/bash
set -u
cd "$(dirname "$0")/.."
flow_dir="${1:-${FLOW_DIR:-build/flow}}"
rtl_dir="${2:-rtl}"

# A revision's build folder holds its patched RTL, which the reset check
# must read in place of rtl/, so that folder has to be named.
if [ $# -lt 2 ] && [ -d "$flow_dir/rtl" ]; then
  echo "own checks: $flow_dir holds its own RTL, name it (scripts/own_checks.sh $flow_dir $flow_dir/rtl)"
  exit 1
fi

input="${CHECK_INPUT:-$flow_dir/results/6_final.odb}"
out="build/own_checks/$(basename "$flow_dir")"
mkdir -p "$out"
openroad="openroad -exit -no_init -threads ${NUM_CORES:-3}"
checks=0
failures=0
open=0

# One check: name, time limit in seconds, the pattern of its verdict line, the
# pattern of its figure line, then the command. A check passes only when it
# exits with 0 and its verdict line says PASS.
check() {
  local name=$1 limit=$2 verdict_pattern=$3 figure_pattern=$4
  shift 4
  local log="$out/${name// /_}.log"
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  local verdict figure
  verdict=$(grep -E "^$verdict_pattern (PASS|FAIL)" "$log" | tail -1)
  figure=$(grep -E "^$figure_pattern" "$log" | tail -1)
  [ -n "$figure" ] || figure=$verdict
  figure="${figure#"$verdict_pattern PASS: "}"
  figure="${figure#"$verdict_pattern FAIL: "}"
  if [ "$status" -eq 124 ]; then
    figure="timed out after $limit s"
  elif [ -z "$verdict" ]; then
    figure="no verdict (exit $status), see $log"
  fi
  local result=FAIL
  if [ "$status" -eq 0 ] && [[ "$verdict" == *" PASS"* ]]; then
    result=PASS
  fi

  # A miss listed in signoff/pending under the check's key stays open, and a
  # listed check that passes must lose its row.
  local key="${name// /_}"
  local listed=0
  if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
    listed=1
  fi
  if [ "$result" = FAIL ] && [ "$listed" -eq 1 ]; then
    result=OPEN
    open=$((open + 1))
  elif [ "$result" = PASS ] && [ "$listed" -eq 1 ]; then
    result=FAIL
    figure="passes but is listed in signoff/pending as $key: $figure"
  fi
  checks=$((checks + 1))
  [ "$result" = FAIL ] && failures=$((failures + 1))
  printf "%-16s %-4s  %s\n" "$name" "$result" "$figure"
}

echo "own checks of $input and of the RTL in $rtl_dir"

# RTL
check "reset" 900 "RESET CHECK" "RESET CHECK" scripts/reset_check.sh "$rtl_dir"

# FINAL DATABASE
check "SLVT share" 300 "CELL SHARE" "placed cells" \
  env CHECK_INPUT="$input" $openroad scripts/cell_share.tcl
check "utilization" 300 "UTILIZATION" "UTILIZATION" \
  env CHECK_INPUT="$input" $openroad scripts/utilization.tcl
for corner in SS FF; do
  check "clock tree $corner" 1200 "CLOCK TREE" "CLOCK TREE" \
    env CHECK_INPUT="$input" CHECK_CORNER=$corner CLOCK_BUILD="$out/clock_tree" $openroad scripts/clock_tree_check.tcl
done
check "revision room" 600 "REVISION ROOM" "REVISION ROOM" \
  env CHECK_INPUT="$input" $openroad scripts/revision_room.tcl
check "scan shift" 2400 "SCAN SHIFT" "SCAN SHIFT" \
  env CHECK_INPUT="$input" SCAN_BUILD="$out/scan_shift" scripts/scan_shift.sh

echo "own checks: $((checks - failures - open)) of $checks passed, $open open, logs in $out"
[ "$failures" -eq 0 ]
