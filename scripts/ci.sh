#!/bin/bash
# Steps of continuous integration; each runs even when an earlier one fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED"
  fi
}

# BASE
step model python3 model/test_model.py
step function signoff run signoff/bratsk_psu.toml --only lock,design,bench,coverage,mutants -j "${NUM_CORES:-8}"
step reset scripts/reset_check.sh rtl
step flow make ci-flow NUM_CORES="${NUM_CORES:-8}"

# REVISION
# Each step makes its own patched copy, so a patch that stops applying fails
# every one of them, and eco-patch names the cause.
step eco-patch make --no-print-directory eco-rtl
step eco-function make --no-print-directory eco-function NUM_CORES="${NUM_CORES:-8}"
step eco-reset make --no-print-directory eco-reset-check
step eco-early make --no-print-directory eco-early NUM_CORES="${NUM_CORES:-8}"

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
