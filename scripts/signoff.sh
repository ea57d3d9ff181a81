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

# LAYOUT TO GDS
# The full flow from the RTL, built for the faster grade, ending with the repair on extracted wires
step layout make gds

# VIEWS
step views make views
step view_models make check-views
step abstract make abstract-release

# SIGN-OFF AT BOTH GRADES
# Each run records its figures in runs/signoff.csv, to be committed with the release
step signoff_1g1 signoff run signoff/cortes_mc.toml -j 8 --record
step signoff_1g2 signoff run signoff/cortes_mc_1g2.toml -j 8 --record

# OWN CHECKS
step floorplan make check-floorplan-final
step spare_listing make spare-listing
step scan_hold make scan-hold
step clock_skew_tree make clock-skew-tree CLOCK_SKEW_LIMIT_PS=73
step clock_skew_1g1 make clock-skew CLOCK_SKEW_LIMIT_PS=80
step clock_skew_1g2 make clock-skew CLOCK_SKEW_LIMIT_PS=73
step scan_chains make scan-shift-final
step reset_unknowns make xprop xprop-final
step ring_reset make ring-reset
step slvt python3 scripts/check_slvt.py build/cortes_mc/layout/final.def

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
