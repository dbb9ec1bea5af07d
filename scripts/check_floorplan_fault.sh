#!/bin/bash
# the floorplan check must fail on a database with a turned SRAM
set -euo pipefail
block=$1
db=$2
work=build/check_fault
mkdir -p $work

BLOCK=$block DB=$db BAD_DB=$work/$block.bad.odb openroad -exit -no_init -no_splash scripts/floorplan_fault.tcl > $work/$block.fault.log 2>&1
if BLOCK=$block DB=$work/$block.bad.odb BANK_DB=${BANK_DB:-} openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $work/$block.check.log 2>&1; then
  echo "check_floorplan passed a turned SRAM"
  exit 1
fi
if ! grep -q '^FAIL orientation' $work/$block.check.log; then
  echo "check_floorplan failed without naming the turned SRAM"
  cat $work/$block.check.log
  exit 1
fi
echo "check_floorplan refused the turned SRAM: $(grep '^FAIL orientation' $work/$block.check.log)"
