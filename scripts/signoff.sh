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

# RELEASE 1.1 REBUILT AS THE BASE
step base make eco-base

# ECO NETLIST AND LAYOUT
step eco_netlist make eco-equivalence
step eco_layout make eco-layout eco-gds
step layout_changes make eco-compare

# VIEWS
step views make eco-views
step view_models make eco-check-views
step views_1_1 make views
step abstract make eco-abstract

# SIGN-OFF OF RELEASE 1.2
step signoff signoff run signoff/cortes_mc_eco.toml -j 8

# OWN CHECKS
step floorplan make eco-check-floorplan
step clock_skew make eco-clock-skew
step scan_chains make eco-scan-shift
step reset_unknowns make eco-xprop
step slvt python3 scripts/check_slvt.py build/cortes_mc_eco/layout/final.def

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
