#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${WORK:-build/reset_short}
seeds=${SEEDS:-"1 2 3"}

fail() {
  echo "FAIL reset_short: $1"
  exit 1
}

command -v verilator > /dev/null || fail "no verilator on the PATH"
[[ -f designs/tmu_top.json ]] || fail "missing designs/tmu_top.json"
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("designs/tmu_top.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
(( ${#sources[@]} > 2 )) || fail "no sources in designs/tmu_top.json"
macros=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_256x34.sv rtl/macros/fakeregfile_64x64.sv
  rtl/macros/fakeregfile_32x46.sv)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit=($cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${macros[@]}" "${kit[@]}" "${sources[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# the main bench as sign-off builds it, with the macros' own models and the kit's cell models
rm -rf $work
mkdir -p $work
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $work/obj --cc --main --exe --prefix Vbench \
  --top-module tmu_tb -o bench --x-initial unique --x-assign unique -Irtl -Irtl/macros -Imodel -Itb \
  "${kit[@]}" "${macros[@]}" "${sources[@]}" > $work/build.log 2>&1 || fail "verilator failed, see $work/build.log"
make -s -C $work/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $work/build.log 2>&1 \
  || fail "bench build failed, see $work/build.log"

# every seed must end with BENCH PASS
failed=0
for seed in $seeds; do
  log=$work/seed$seed.log
  timeout 120 $work/obj/bench +verilator+seed+$seed +test=reset_short +period_ns=1.25 > $log 2>&1
  # verilator's own report lines start with '- '
  if grep -v '^- ' $log | tail -1 | grep -q '^BENCH PASS$' && ! grep -q 'BENCH FAIL' $log; then
    echo "PASS reset_short seed $seed"
  else
    echo "FAIL reset_short seed $seed: $(grep -m1 'BENCH FAIL\|Error\|error' $log || grep -v '^- ' $log | tail -1)"
    failed=$((failed + 1))
  fi
done
(( failed == 0 )) || fail "$failed of $(wc -w <<< "$seeds") seeds failed"
echo "PASS reset_short: every seed"
