#!/bin/bash
# the shift simulation must fail on a bank chain that skips one flop
set -euo pipefail
work=build/scan/sim/fault
mkdir -p $work
bank_db=${BANK_DB:-build/tmu_bank/stitched.odb}

DATABASE=$bank_db BROKEN_DATABASE=$work/tmu_bank.broken.odb \
  openroad -exit -no_init scripts/scan_shift_sim/break_chain.tcl > $work/break.log 2>&1
grep '^break:' $work/break.log

if BANK_DB=$work/tmu_bank.broken.odb WORK=$work/tmu_bank bash scripts/scan_shift_sim/run.sh tmu_bank > $work/run.log 2>&1; then
  echo "the shift simulation passed a broken chain" >&2
  exit 1
fi
if ! grep -q 'scan shift FAIL' $work/run.log; then
  echo "the shift simulation failed for another reason" >&2
  tail -20 $work/run.log >&2
  exit 1
fi
grep -E '^chain .* mismatches [1-9]|scan shift FAIL' $work/run.log
