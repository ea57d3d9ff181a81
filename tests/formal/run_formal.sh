#!/usr/bin/env bash
# Each task with the ending it must have: the proofs and covers pass, and the runs without the input
# rule fail. Any other ending, a time-out included, fails the script.
set -u
cd "$(dirname "$0")/../.."
work=build/cortes_mc/formal
rm -rf $work && mkdir -p $work
cp rtl/cmc_pkg.sv rtl/cmc_hside.sv rtl/cmc_vside.sv rtl/cmc_weight.sv tests/formal/*.sv tests/formal/*.sby $work/
python3 tests/formal/make_stubs.py rtl $work/stubs_hside.sv cmc_tp_stage cmc_row_aligner cmc_hfilter cmc_icg || exit 1
python3 tests/formal/make_stubs.py rtl $work/stubs_vside.sv cmc_vfilter cmc_coeff_rom cmc_sram_256x64 cmc_icg || exit 1
cd $work
failed=0

run() {
  local file=$1 task=$2 expected=$3 limit=$4
  timeout $limit sby -f $file $task > ${file%.sby}_$task.log 2>&1
  local status=$?
  local result=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' ${file%.sby}_$task.log | tail -n 1 | cut -d'(' -f2)
  [ -n "$result" ] || result="none, exit $status"
  if [ "$result" = "$expected" ]; then
    echo "ok    ${file%.sby} $task: $result"
  else
    echo "WRONG ${file%.sby} $task: $result, expected $expected"
    failed=1
  fi
}

# H SIDE CLOSE HOLD-OFF
# The input rule is the RTL's close_after_toggle. loose puts release 1.0's weaker assertion in its place and
# open drops it, and both must fail.
run hside_close.sby pdr PASS 600
run hside_close.sby bmc PASS 1200
run hside_close.sby cover PASS 600
run hside_close.sby loose FAIL 600
run hside_close.sby open FAIL 600

# WEIGHTING PASS OFFSET
# Bounded at 30 cycles from reset; the unbounded task pdr has not ended in 1,500 s and is not run here.
run weight_source.sby cover PASS 1200
run weight_source.sby open FAIL 1200
run weight_source.sby bmc PASS 1800

[ $failed -eq 0 ] && echo "FORMAL PASS" || echo "FORMAL FAIL"
exit $failed
