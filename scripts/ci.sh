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

# FUNCTION OF RELEASE 1.2
# The patched copy of the RTL and bench is the current design; the frozen RTL only rebuilds release 1.1
step source make eco-source
step function signoff run signoff/cortes_mc_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8

# FLOW THROUGH PLACEMENT ON THE PATCHED RTL
next="BUILD=build/cortes_mc_next RTL_DIR=build/cortes_mc_eco/src/rtl"
step placement make place $next
step early signoff run signoff/cortes_mc_eco.toml --early build/cortes_mc_next/layout/placed.def --out build/signoff/ci_early -j 8
step equivalence make equivalence-placed $next
step floorplan make check-floorplan $next
step scan_chains make scan-shift $next
step reset_unknowns make xprop xprop-placed $next
step slvt python3 scripts/check_slvt.py build/cortes_mc_next/layout/placed.def

if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
