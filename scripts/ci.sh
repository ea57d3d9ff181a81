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

# Both layouts through placement side by side, each in its own build folder, after the shared synthesis
both_placements() {
  make synth || return 1
  make place > build/ci_place_cortes_mc.log 2>&1 &
  local first=$!
  make LAYOUT=cortes_mc_2x1 place > build/ci_place_cortes_mc_2x1.log 2>&1 &
  local second=$!
  local status=0
  wait $first || { status=1; tail -20 build/ci_place_cortes_mc.log; }
  wait $second || { status=1; tail -20 build/ci_place_cortes_mc_2x1.log; }
  grep -h '^placed_cells' build/cortes_mc/layout/place.rpt build/cortes_mc_2x1/layout/place.rpt
  return $status
}

# FUNCTION
# Mutants, coverage and the planted faults once; the bench again with the faster grade's core period
step function signoff run signoff/cortes_mc.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_function -j 8
step bench_1g2 signoff run signoff/cortes_mc_1g2.toml --only lock,design,bench --out build/signoff/ci_bench_1g2 -j 8
step lock_2x1 signoff run signoff/cortes_mc_2x1.toml --only lock,design --out build/signoff/ci_lock_2x1 -j 8

# RING RESET AND CORE NOT READY
# The release forced one edge early and one edge late as well, and synchronizers resolving a cycle late, which
# the sign-off bench cannot do
step ring_reset make ring-reset
step core_not_ready make core-not-ready

# FLOW THROUGH PLACEMENT, BOTH LAYOUTS
step placement both_placements
step early_1g1 signoff run signoff/cortes_mc.toml --early build/cortes_mc/layout/placed.def --out build/signoff/ci_early_1g1 -j 8
step early_1g2 signoff run signoff/cortes_mc_1g2.toml --early build/cortes_mc/layout/placed.def --out build/signoff/ci_early_1g2 -j 8
step early_2x1 signoff run signoff/cortes_mc_2x1.toml --early build/cortes_mc_2x1/layout/placed.def --out build/signoff/ci_early_2x1 -j 8

# OWN CHECKS ON BOTH PLACEMENTS
for layout in cortes_mc cortes_mc_2x1; do
  step equivalence_$layout make LAYOUT=$layout equivalence-placed
  step floorplan_$layout make LAYOUT=$layout check-floorplan
  step scan_chains_$layout make LAYOUT=$layout scan-shift
  step reset_unknowns_$layout make LAYOUT=$layout xprop-placed
  step slvt_$layout python3 scripts/check_slvt.py build/$layout/layout/placed.def
done
step reset_unknowns_rtl make xprop

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
