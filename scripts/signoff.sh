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

# RELEASE 2.1 REBUILT AS THE BASE
# The full flow from the RTL, built for the faster grade, must end on release 2.1's final DEF
step base make eco-base

# METAL-ONLY CHANGE
step equivalence make eco-equivalence
step change make eco-layout eco-gds
step masks make eco-masks

# VIEWS OF RELEASE 2.2
step views make eco-views
step view_models make eco-check-views
step abstract make eco-abstract

# SIGN-OFF AT BOTH GRADES
# Each run records its figures in runs/signoff.csv, to be committed with the release
step signoff_1g1 signoff run signoff/cortes_mc_eco.toml -j 8 --record
step signoff_1g2 signoff run signoff/cortes_mc_eco_1g2.toml -j 8 --record

# OWN CHECKS
step new_paths make eco-paths
step floorplan make eco-check-floorplan
step clock_skew_1g1 make eco-clock-skew CLOCK_SKEW_LIMIT_PS=80
step clock_skew_1g2 make eco-clock-skew CLOCK_SKEW_LIMIT_PS=73
step scan_chains make eco-scan-shift
step reset_unknowns make eco-xprop
step slvt python3 scripts/check_slvt.py build/cortes_mc_2_2/layout/final.def

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
