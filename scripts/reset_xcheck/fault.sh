#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/../.."
fault=build/reset_xcheck/fault
expected='^FAIL unknown hif_cnt_rsp_valid at .* after reset'

fail() {
  echo "FAIL reset_xcheck fault: $1"
  exit 1
}

# the counter read port loses the reset of its response pointer
[[ -f rtl/tmu_counters.sv ]] || fail "missing rtl/tmu_counters.sv"
rm -rf $fault
mkdir -p $fault/rtl
sed '/if (hif_port_reset) begin/,/end else begin/ { /response_read <= /d }' rtl/tmu_counters.sv > $fault/rtl/tmu_counters.sv
removed=$(diff rtl/tmu_counters.sv $fault/rtl/tmu_counters.sv | grep -c '^<')
[[ $removed == 1 ]] || fail "removed $removed lines from rtl/tmu_counters.sv, expected 1"
diff rtl/tmu_counters.sv $fault/rtl/tmu_counters.sv | sed 's/^/INFO /'

WORK=$fault/run REPLACE_DIR=$fault/rtl bash scripts/reset_xcheck/run.sh > $fault/run.log 2>&1
status=$?
grep -E '^(FAIL|PASS)' $fault/run.log
(( status != 0 )) || fail "the check passed a response pointer with no reset"
grep -qE "$expected" $fault/run.log || fail "the check failed without the expected message, see $fault/run.log"
echo "PASS reset_xcheck fault: $(grep -m1 -E "$expected" $fault/run.log)"
