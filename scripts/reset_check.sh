#!/bin/bash
# Four-state reset check in Icarus: no control output unknown after both resets,
# with a list size of 1 first and then the full list. The RTL folder is the one
# argument: rtl for the base, build/eco/rtl for the revision's patched copy.
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "RESET CHECK FAIL: name the RTL folder (rtl, or build/eco/rtl for the revision)"
  exit 1
fi
rtl_dir="${1%/}"
out="build/reset_check/${rtl_dir//\//_}"
mkdir -p "$out"

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "RESET CHECK FAIL: Icarus Verilog is not installed"
  exit 1
fi

# RTL FOLDER
if [ ! -d "$rtl_dir" ]; then
  echo "RESET CHECK FAIL: no RTL folder $rtl_dir"
  exit 1
fi
missing=""
for file in rtl/*.v; do
  [ -f "$rtl_dir/$(basename "$file")" ] || missing="$missing $(basename "$file")"
done
if [ -n "$missing" ]; then
  echo "RESET CHECK FAIL: $rtl_dir lacks$missing"
  exit 1
fi

if ! iverilog -g2012 -o "$out/sim" -s reset_check_tb tests/reset/reset_check_tb.v tests/reset/icg_model.v \
    "$rtl_dir"/*.v macros/*.v > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "RESET CHECK FAIL: the simulation of $rtl_dir does not build"
  exit 1
fi

timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1
sed -n "/RESET CHECK/s|\$|, RTL in $rtl_dir|p" "$out/run.log"
grep -q "^RESET CHECK PASS" "$out/run.log"
