#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

base=${CHECK_INPUTS:-build}
work=build/checks/fault
mkdir -p $work
refused=0
missed=0

# a check must fail on its bad input and say why
refuse() {
  local label=$1
  local pattern=$2
  shift 2
  local log=$work/$label.log
  if "$@" > $log 2>&1; then
    echo "FAIL fault $label: the check passed ($log)"
    missed=$((missed + 1))
  elif ! grep -Eq -- "$pattern" $log; then
    echo "FAIL fault $label: the check failed without /$pattern/ ($log)"
    tail -n 3 $log
    missed=$((missed + 1))
  else
    echo "refused $label: $(grep -E -m1 -- "$pattern" $log | sed 's/^ *//')"
    refused=$((refused + 1))
  fi
}

# the sta checks need one corner and mode to show their miss; such a run never passes
one_corner() {
  CHECK_CORNERS=SS CHECK_MODES=func "$@"
}

# flat timing: core_clk cut to 400 ps, a top netlist without its last bank, a bank SPEF without nets
python3 scripts/own_checks_fault.py cut_period $work/constraints_cut
refuse flat_timing_cut_period "miss: SS func core_clk setup wns -" \
  one_corner env CHECK_INPUTS=$base CHECK_CONSTRAINTS=$work/constraints_cut scripts/flat_timing
python3 scripts/own_checks_fault.py drop_bank $base $work/drop_bank
refuse flat_timing_drop_bank "FAIL flat_timing: .*tmu_bank instances in .*expected" \
  one_corner env CHECK_INPUTS=$work/drop_bank scripts/flat_timing
python3 scripts/own_checks_fault.py empty_spef $base $work/empty_spef tmu_bank
refuse flat_timing_empty_spef "FAIL flat_timing: .*no parasitics for loaded drivers" \
  one_corner env CHECK_INPUTS=$work/empty_spef scripts/flat_timing

# hold table: 400 ps of hold uncertainty, then a bank with a fifth of its area named as hold buffers
python3 scripts/own_checks_fault.py hold_margin $work/constraints_hold
refuse hold_table_uncertainty "miss: SS func core_clk -> core_clk hold -" \
  one_corner env CHECK_INPUTS=$base CHECK_CONSTRAINTS=$work/constraints_hold scripts/hold_table
python3 scripts/own_checks_fault.py inputs $base $work/hold_area
rm $work/hold_area/tmu_bank/final.odb
FAULT=hold_area SOURCE_DB=$base/tmu_bank/final.odb TARGET_DB=$work/hold_area/tmu_bank/final.odb \
  openroad -exit -no_init -no_splash scripts/own_checks_fault.tcl > $work/hold_area_build.log 2>&1
refuse hold_table_area "miss: tmu_bank: hold buffers take" \
  one_corner env CHECK_INPUTS=$work/hold_area scripts/hold_table

# clock targets: eight buffers ahead of the first bank's clock pin
python3 scripts/own_checks_fault.py clock_delay $base $work/clock_delay
refuse clock_targets_delay "miss: SS core_clk: skew" \
  one_corner env CHECK_INPUTS=$work/clock_delay scripts/clock_targets

# slvt share: every bank cell with an SLVT twin swapped to it
python3 scripts/own_checks_fault.py inputs $base $work/slvt
rm $work/slvt/tmu_bank/final.odb
FAULT=slvt SOURCE_DB=$base/tmu_bank/final.odb TARGET_DB=$work/slvt/tmu_bank/final.odb \
  openroad -exit -no_init -no_splash scripts/own_checks_fault.tcl > $work/slvt_build.log 2>&1
refuse slvt_share_swapped "miss: tmu_bank: .* are SLVT" env CHECK_INPUTS=$work/slvt scripts/slvt_share

# flat utilization: the bank's database missing, then cut short
python3 scripts/own_checks_fault.py remove $base $work/no_bank_db tmu_bank final.odb
refuse flat_utilization_missing "FAIL flat_utilization: cannot read" \
  env CHECK_INPUTS=$work/no_bank_db scripts/flat_utilization
python3 scripts/own_checks_fault.py truncate $base $work/cut_bank_db tmu_bank final.odb
refuse flat_utilization_truncated "FAIL flat_utilization: tmu_bank session ended" \
  env CHECK_INPUTS=$work/cut_bank_db scripts/flat_utilization

if [ $missed -ne 0 ]; then
  echo "FAIL own_checks_fault: $missed of $((refused + missed)) bad inputs not refused"
  exit 1
fi
echo "PASS own_checks_fault: all $refused bad inputs refused (inputs $base)"
