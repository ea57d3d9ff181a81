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

# FUNCTION
# Mutants, coverage and the planted faults once; the bench again with the faster grade's core period
step function signoff run signoff/cortes_mc.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_function -j 8
step bench_1g2 signoff run signoff/cortes_mc_1g2.toml --only lock,design,bench --out build/signoff/ci_bench_1g2 -j 8

# RING RESET
# The release forced one edge early and one edge late as well, which the sign-off bench cannot do
step ring_reset make ring-reset

# FLOW THROUGH PLACEMENT
step placement make place
step early_1g1 signoff run signoff/cortes_mc.toml --early build/cortes_mc/layout/placed.def --out build/signoff/ci_early_1g1 -j 8
step early_1g2 signoff run signoff/cortes_mc_1g2.toml --early build/cortes_mc/layout/placed.def --out build/signoff/ci_early_1g2 -j 8
step equivalence make equivalence-placed
step floorplan make check-floorplan
step scan_chains make scan-shift
step reset_unknowns make xprop xprop-placed
step slvt python3 scripts/check_slvt.py build/cortes_mc/layout/placed.def

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
