#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/checks/dev
for block in tmu_bank tmu_top; do
  BLOCK=$block STAGE=cts openroad -exit -no_init -no_splash -threads 4 scripts/own_checks_dev.tcl \
    > build/checks/dev/$block.cts.log 2>&1
done

# a 25 ps margin leaves the bank with some hold buffers for the hold-area figure to count
BLOCK=tmu_bank STAGE=hold HOLD_MARGIN=25 openroad -exit -no_init -no_splash -threads 4 scripts/own_checks_dev.tcl \
  > build/checks/dev/tmu_bank.hold.log 2>&1
BLOCK=tmu_top STAGE=hold HOLD_MARGIN= openroad -exit -no_init -no_splash -threads 4 scripts/own_checks_dev.tcl \
  > build/checks/dev/tmu_top.hold.log 2>&1
echo "development inputs written to build/checks/dev"
