#!/bin/bash
# Four-state reset check in Icarus: no control output unknown after both resets,
# with a list size of 1 first and then the full list. RTL folder as $1 (default rtl).
set -u
cd "$(dirname "$0")/.."
rtl="${1:-rtl}"
out=build/reset_check
mkdir -p "$out"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "RESET CHECK FAIL: Icarus Verilog is not installed"
  exit 1
fi

if ! iverilog -g2012 -o "$out/sim" -s reset_check_tb tests/reset/reset_check_tb.v tests/reset/icg_model.v \
    "$rtl"/*.v macros/*.v > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "RESET CHECK FAIL: the simulation does not build"
  exit 1
fi

timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1
grep "RESET CHECK" "$out/run.log"
grep -q "^RESET CHECK PASS" "$out/run.log"
