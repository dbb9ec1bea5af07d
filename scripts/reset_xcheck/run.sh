#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/../.."
here=scripts/reset_xcheck
work=${WORK:-build/reset_xcheck}
replace=${REPLACE_DIR:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL reset_xcheck: $1"
  exit 1
}

# tools
version=$(iverilog -V 2>/dev/null | head -1)
[[ $version == *"version 13."* ]] || fail "iverilog on the PATH is not Icarus Verilog 13 ($version)"
command -v vvp > /dev/null || fail "no vvp on the PATH"

# sources
[[ -f designs/tmu_top.json ]] || fail "missing designs/tmu_top.json"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tmu_top.json"))["files"]))')
(( ${#rtl[@]} > 0 )) || fail "no RTL files in designs/tmu_top.json"
macros=(rtl/macros/fakeram_256x128.sv rtl/macros/fakeram7_256x34.sv rtl/macros/fakeregfile_64x64.sv
  rtl/macros/fakeregfile_32x46.sv)
kit=($cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${rtl[@]}" "${macros[@]}" "${kit[@]}" $here/tb_reset_xcheck.sv; do
  [[ -f $file ]] || fail "missing $file"
done

rm -rf $work/rtl $work/cells.v $work/sim.vvp $work/compile.log $work/sim.log
mkdir -p $work/rtl

# a file in REPLACE_DIR stands in for the RTL file of the same name
sources=()
for file in "${rtl[@]}"; do
  if [[ -n $replace && -f $replace/$(basename $file) ]]; then
    echo "INFO $file replaced by $replace/$(basename $file)"
    file=$replace/$(basename $file)
  fi
  sources+=($file)
done

# Icarus 13 cannot compile five RTL constructs, so four files are compiled from rewritten copies
# with the same behaviour. Named struct patterns do not parse, so the field names are dropped from
# those in tmu_bank.sv, whose fields are written in declaration order. A constant function that
# returns an unpacked array cannot be evaluated, and a variable select of a packed table parameter
# aborts, so the two hash tables of tmu_dispatch.sv become packed arrays assigned from their
# functions. A member select of a variably indexed struct array element aborts, so queue_head in
# tmu_dispatch.sv becomes a packed array with the same indexing, and the three member writes to
# incoming in tmu_collect.sv become one write of the whole element in field order.
# Implication in a concurrent assertion does not parse, so the unguarded assertion in
# tmu_clock_reset.sv is removed and the guarded ones are left out with SYNTHESIS defined.
rewrite() {
  local index=$1 expected=$2 script=$3
  local original=${sources[$index]}
  local copy=$work/rtl/$(basename $original)
  sed -E "$script" $original > $copy
  local changed
  changed=$(diff $original $copy | grep -c '^<')
  [[ $changed == "$expected" ]] || fail "rewrite of $original touched $changed lines, expected $expected"
  sources[$index]=$copy
}
for index in "${!sources[@]}"; do
  case $(basename ${sources[$index]}) in
    tmu_bank.sv)
      rewrite $index 5 "/'\{/,/\};/ s/\b(valid|head|tail|kind|first|ring|data): //g" ;;
    tmu_dispatch.sv)
      rewrite $index 5 's/typedef logic \[([A-Z_]+)-1:0\] ([a-z_]+_t) \[([0-9]+)\];/typedef logic [\3-1:0][\1-1:0] \2;/
        s/^( *)localparam ([a-z_]+_t) ([A-Z_]+) = (build_[a-z_]+\(\));$/\1\2 \3;\n\1assign \3 = \4;/
        s/^( *)queued_t( +)queue_head \[NUM_BANKS\];/\1queued_t [NUM_BANKS-1:0] queue_head;/' ;;
    tmu_collect.sv)
      rewrite $index 3 's/^( *)incoming\[b\]\.kind = rsp_kind\[b\];/\1incoming[b] = {rsp_kind[b], rsp_ring[b], rsp_data[b]};/
        /^ *incoming\[b\]\.(ring|data) = /d' ;;
    tmu_clock_reset.sv)
      rewrite $index 4 '/^ *rob_reset_on_hif_edges : assert property \(/,/^ *\);/d' ;;
  esac
done
for name in tmu_bank.sv tmu_dispatch.sv tmu_collect.sv tmu_clock_reset.sv; do
  [[ -f $work/rtl/$name ]] || fail "$name not found for its Icarus rewrite"
done

# the sequential kit file holds cells Icarus cannot parse, so only the clock gate is taken from it,
# and its latch primitive comes with the buffer file
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' ${kit[2]} > $work/cells.v
grep -q '^module ICGx1_ASAP7_75t_R' $work/cells.v || fail "no ICGx1_ASAP7_75t_R in ${kit[2]}"

# build, with the bench after the package and its time unit ahead of every module
if ! iverilog -g2012 -DSYNTHESIS -s tb_reset_xcheck -o $work/sim.vvp ${sources[0]} $here/tb_reset_xcheck.sv \
    "${sources[@]:1}" "${macros[@]}" ${kit[0]} ${kit[1]} $work/cells.v > $work/compile.log 2>&1; then
  grep -v 'warning' $work/compile.log | head -20
  fail "compile error, see $work/compile.log"
fi

# run
timeout 900 vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
grep -E '^(INFO|FAIL|PASS)' $work/sim.log
(( status == 0 )) || fail "vvp ended with status $status"
grep -q '^FAIL' $work/sim.log && fail "see $work/sim.log"
grep -q '^PASS reset_xcheck' $work/sim.log || fail "no result in $work/sim.log"
echo "PASS"
