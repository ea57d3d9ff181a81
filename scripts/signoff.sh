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

# LAYOUTS TO GDS
# The 4.5:1 part from the RTL, built for the faster grade, ending with the repair on extracted wires; make gds
# fails unless its final DEF is release 3.2's. Then the 2:1 derivative from the same netlist, at 1.1 GHz, whose
# final DEF is checked against the digest recorded for it
step layout make gds
step metal_only_base make eco-base
step layout_2x1 make LAYOUT=cortes_mc_2x1 gds
step released_2x1 make LAYOUT=cortes_mc_2x1 released

# VIEWS
step views make views
step view_models make check-views
step abstract make abstract-release
step views_2x1 make LAYOUT=cortes_mc_2x1 views
step view_models_2x1 make LAYOUT=cortes_mc_2x1 check-views

# SIGN-OFF, ONE RUN AT A TIME
# Each run records its figures in runs/signoff.csv, to be committed with the release
step signoff_1g1 signoff run signoff/cortes_mc.toml -j 8 --record
step signoff_1g2 signoff run signoff/cortes_mc_1g2.toml -j 8 --record
step signoff_2x1 signoff run signoff/cortes_mc_2x1.toml -j 8 --record

# OWN CHECKS OF THE 4.5:1 PART
step floorplan make check-floorplan-final
step spare_listing make spare-listing
step scan_hold make scan-hold
step clock_skew_tree make clock-skew-tree CLOCK_SKEW_LIMIT_PS=73
step clock_skew_1g1 make clock-skew CLOCK_SKEW_LIMIT_PS=80
step clock_skew_1g2 make clock-skew CLOCK_SKEW_LIMIT_PS=73
step scan_chains make scan-shift-final
step reset_unknowns make xprop xprop-final
step slvt python3 scripts/check_slvt.py build/cortes_mc/layout/final.def

# OWN CHECKS OF THE 2:1 DERIVATIVE (1.1 GHz only)
step floorplan_2x1 make LAYOUT=cortes_mc_2x1 check-floorplan-final
step spare_listing_2x1 make LAYOUT=cortes_mc_2x1 spare-listing
step scan_hold_2x1 make LAYOUT=cortes_mc_2x1 scan-hold
step clock_skew_tree_2x1 make LAYOUT=cortes_mc_2x1 clock-skew-tree CLOCK_SKEW_LIMIT_PS=80
step clock_skew_2x1 make LAYOUT=cortes_mc_2x1 clock-skew CLOCK_SKEW_LIMIT_PS=80
step scan_chains_2x1 make LAYOUT=cortes_mc_2x1 scan-shift-final
step reset_unknowns_2x1 make LAYOUT=cortes_mc_2x1 xprop-final
step slvt_2x1 python3 scripts/check_slvt.py build/cortes_mc_2x1/layout/final.def

# RING RESET RELEASES AND CORE NOT READY
# On the RTL, which both parts share
step ring_reset make ring-reset
step core_not_ready make core-not-ready

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
