#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name FAILED"
  fi
}

# LAYOUT AND VIEWS
step views make views
step view_models make check-views

# SIGN-OFF
step signoff signoff run signoff/cortes_mc.toml -j 8

# OWN CHECKS
step floorplan make check-floorplan
step clock_skew make clock-skew
step scan_chains make scan-shift
step reset_unknowns make xprop xprop-placed
step slvt python3 scripts/check_slvt.py build/cortes_mc/layout/final.def

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
