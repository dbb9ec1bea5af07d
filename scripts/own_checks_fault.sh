#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

base=${CHECK_INPUTS:-build}
work=build/checks/fault
rm -rf $work
mkdir -p $work
fault="python3 scripts/own_checks_fault.py"

# as many cases at a time as a check would run sessions, one session each
cases=${THREADS_CHECKS:-4}
export THREADS_CHECKS=1
labels=()

# a case runs its check in the background, and its log and exit code are read at the end
run() {
  local label=$1
  local check=$2
  local pattern=$3
  shift 3
  labels+=("$label")
  echo "$check" > $work/$label.check
  echo "$pattern" > $work/$label.pattern
  while [ "$(jobs -rp | wc -l)" -ge $cases ]; do
    wait -n
  done
  ( "$@" > $work/$label.log 2>&1; echo $? > $work/$label.code ) &
}

# the sta checks need one corner and mode to show their miss, and such a run never passes
one_corner() {
  env CHECK_CORNERS=SS CHECK_MODES=func "$@"
}

# the shift-mode cases, at SS
one_shift() {
  env CHECK_CORNERS=SS CHECK_MODES=shift "$@"
}

# database faults
$fault inputs $base $work/hold_area
rm $work/hold_area/tmu_bank/final.odb
FAULT=hold_area SOURCE_DB=$base/tmu_bank/final.odb TARGET_DB=$work/hold_area/tmu_bank/final.odb \
  openroad -exit -no_init -no_splash scripts/own_checks_fault.tcl > $work/hold_area_build.log 2>&1
$fault inputs $base $work/slvt
rm $work/slvt/tmu_bank/final.odb
FAULT=slvt SOURCE_DB=$base/tmu_bank/final.odb TARGET_DB=$work/slvt/tmu_bank/final.odb \
  openroad -exit -no_init -no_splash scripts/own_checks_fault.tcl > $work/slvt_build.log 2>&1

# every check on the unchanged inputs, so a miss that they already show is not taken as a refusal
$fault inputs $base $work/base
for check in flat_timing hold_table clock_targets; do
  run base_$check $check "" one_corner CHECK_INPUTS=$work/base scripts/$check
done
for check in slvt_share flat_utilization; do
  run base_$check $check "" env CHECK_INPUTS=$work/base scripts/$check
done

# flat timing: core_clk cut to 400 ps, a top netlist without its last bank, a bank netlist without the
# bank's module, a bank SPEF of one net
$fault inputs $base $work/cut_period
$fault cut_period $work/cut_period_constraints
run flat_timing_cut_period flat_timing "miss: SS func core_clk setup wns -" \
  one_corner CHECK_INPUTS=$work/cut_period CHECK_CONSTRAINTS=$work/cut_period_constraints scripts/flat_timing
$fault drop_bank $base $work/drop_bank
run flat_timing_drop_bank flat_timing "FAIL flat_timing: .*tmu_bank instances in .*expected" \
  one_corner CHECK_INPUTS=$work/drop_bank scripts/flat_timing
$fault black_box $base $work/black_box
run flat_timing_black_box flat_timing "FAIL flat_timing: .*is a black box" \
  one_corner CHECK_INPUTS=$work/black_box scripts/flat_timing
$fault one_net_spef $base $work/one_net_spef tmu_bank
run flat_timing_one_net_spef flat_timing "FAIL flat_timing: .*(partially annotated|no parasitics)" \
  one_corner CHECK_INPUTS=$work/one_net_spef scripts/flat_timing

# hold table: 400 ps of hold uncertainty, a bank with a fifth of its area named as hold buffers, then
# every hold check into hif_clk cut
$fault inputs $base $work/hold_margin
$fault hold_margin $work/hold_margin_constraints
run hold_table_uncertainty hold_table "miss: SS func core_clk -> core_clk hold -" \
  one_corner CHECK_INPUTS=$work/hold_margin CHECK_CONSTRAINTS=$work/hold_margin_constraints scripts/hold_table
run hold_table_area hold_table "miss: tmu_bank: hold buffers take" \
  one_corner CHECK_INPUTS=$work/hold_area scripts/hold_table
$fault inputs $base $work/hide_hif_hold
$fault hide_hif_hold $work/hide_hif_hold_constraints
run hold_table_hidden_clock hold_table "miss: SS_func: no hold endpoint captured by hif_clk" \
  one_corner CHECK_INPUTS=$work/hide_hif_hold CHECK_CONSTRAINTS=$work/hide_hif_hold_constraints scripts/hold_table

# hold table in shift mode: every hold check behind the apb test clock mux cut, then a top flop with its
# clock tied low, which no test clock tree reaches
$fault inputs $base $work/hide_apb_tree
$fault hide_apb_tree_hold $work/hide_apb_tree_constraints
run hold_table_hidden_tree hold_table "miss: SS_shift: no hold endpoint captured by scan_clk/apb" \
  one_shift CHECK_INPUTS=$work/hide_apb_tree CHECK_CONSTRAINTS=$work/hide_apb_tree_constraints scripts/hold_table
$fault tied_clock $base $work/tied_clock
run hold_table_tied_clock hold_table "FAIL hold_table: .*on no test clock tree" \
  one_shift CHECK_INPUTS=$work/tied_clock scripts/hold_table

# clock targets: the cell that drives the first bank's clock pin eight times slower
$fault inputs $base $work/slow_clock
$fault slow_bank_clock $work/slow_clock_constraints
run clock_targets_slow_bank clock_targets "miss: SS core_clk: skew" \
  one_corner CHECK_INPUTS=$work/slow_clock CHECK_CONSTRAINTS=$work/slow_clock_constraints scripts/clock_targets

# clock targets: the cell that drives the first bank bucket RAM's clock pin twenty times slower
$fault inputs $base $work/late_sram
$fault late_sram_clock $work/late_sram_constraints
run clock_targets_late_sram clock_targets "miss: SS func core_clk: SRAM clock pin .* at [0-9.]+ ps, limit 350 ps" \
  one_corner CHECK_INPUTS=$work/late_sram CHECK_CONSTRAINTS=$work/late_sram_constraints scripts/clock_targets

# slvt share: every bank cell with an SLVT twin swapped to it
run slvt_share_swapped slvt_share "miss: tmu_bank: .* are SLVT" env CHECK_INPUTS=$work/slvt scripts/slvt_share

# flat utilization: the bank's database missing, then cut short
$fault remove $base $work/no_bank_db tmu_bank final.odb
run flat_utilization_missing flat_utilization "FAIL flat_utilization: cannot read" \
  env CHECK_INPUTS=$work/no_bank_db scripts/flat_utilization
$fault truncate $base $work/cut_bank_db tmu_bank final.odb
run flat_utilization_truncated flat_utilization "FAIL flat_utilization: tmu_bank session ended" \
  env CHECK_INPUTS=$work/cut_bank_db scripts/flat_utilization

wait

# every check must fail on its bad input and say why
refused=0
missed=0
for label in "${labels[@]}"; do
  log=$work/$label.log
  check=$(cat $work/$label.check)
  if [[ $label == base_* ]]; then
    echo "base $check: $(grep -E '^(PASS|FAIL)' $log | tail -n 1)"
    continue
  fi
  pattern=$(cat $work/$label.pattern)
  found=$(grep -E -- "$pattern" $log | grep -vxF -f $work/base_$check.log | head -n 1)
  if [ "$(cat $work/$label.code 2>/dev/null)" = 0 ]; then
    echo "FAIL fault $label: the check passed ($log)"
    missed=$((missed + 1))
  elif [ -z "$found" ]; then
    echo "FAIL fault $label: the check failed without a new line matching /$pattern/ ($log)"
    tail -n 3 $log
    missed=$((missed + 1))
  else
    echo "refused $label: $(echo "$found" | sed 's/^ *//')"
    refused=$((refused + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "FAIL own_checks_fault: $missed of $((refused + missed)) bad inputs not refused"
  exit 1
fi
echo "PASS own_checks_fault: all $refused bad inputs refused (inputs $base)"
