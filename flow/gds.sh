#!/bin/bash
# stream the final DEF with the cell and macro layouts into one GDS
set -euo pipefail
block=$1
shift
kit=$FLOW_HOME/platforms/asap7
out=build/$block

cp $kit/lef/asap7_tech_1x_201209.lef $out/klayout_tech.lef
lefs="$out/klayout_tech.lef"
for vt in L R SL; do
  lefs="$lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
gds=""
for vt in L R SL; do
  gds="$gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
for extra in "$@"; do
  case $extra in
    *.lef) lefs="$lefs $extra" ;;
    *.gds) gds="$gds $extra" ;;
  esac
done

$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $kit/KLayout/asap7.lyt --output $out/klayout.lyt \
  --lef-files $lefs --reference-dir $out \
  --map-files $(ls $kit/*map 2>/dev/null || true)

# fakeram and fakeregfile macros have an abstract only
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$block \
  -rd in_def=$out/final.def -rd in_files="$gds" -rd seal_file="" \
  -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
