#!/bin/bash
# The eco stage of a block (flow/eco.tcl), in two rounds. The first repairs the routed database on
# the parasitics extracted from it; the repeaters that its slew repair adds are timed on the kit's
# wire estimate, and its route moves nets again (on the top, a BUFx2 that the first round placed on
# a 136 um strip net came out of its route at 632 ps against 320), so the second round repairs the
# first round's result on the parasitics extracted from that, and routes only what it changed.
#
# A round's detailed route can still stop on a pin without access point (DRT-1231) where a wire
# that the route itself cut on a gcell line crosses a pin, and a route that stopped can not be
# resumed in the same session; the round then runs again from its start with the nets of that pin's
# cell routed again too, up to four attempts in all.
set -o pipefail
block=$1

# one round: its starting stage, its parasitics, the stage it saves, the report of the violations
# that the previous route left
round() {
  local from=$1 spef=$2 to=$3 drc=$4 log=build/$block/$3.log pins="" shift_cells=""
  # shift-mode hold repair first, in a session of its own, where a block names its shift constraints
  if [ -n "$ECO_SHIFT_SDC" ]; then
    ECO_FROM=$from ECO_SPEF=$spef BLOCK=$block $OPENROAD flow/eco_shift.tcl 2>&1 | tee build/$block/${to}_shift.log || return 1
    from=eco_shift
    shift_cells=build/$block/eco_shift_cells.txt
  fi
  for attempt in 1 2 3 4; do
    if ECO_FROM=$from ECO_SPEF=$spef ECO_TO=$to ECO_DRC=$drc ECO_SHIFT_CELLS=$shift_cells ECO_PINS="$pins" \
        BLOCK=$block $OPENROAD flow/eco.tcl 2>&1 | tee $log; then
      return 0
    fi
    new=$(grep -o 'Pin [^ ]* does not have access point' $log | awk '{print $2}' | sort -u)
    if [ -z "$new" ]; then
      echo "eco: $to attempt $attempt failed, not on a pin without access point"
      return 1
    fi
    echo "eco: $to attempt $attempt stopped on" $new
    pins=$(printf '%s\n' $pins $new | sort -u | tr '\n' ' ')
    cp $log build/$block/${to}_attempt_$attempt.log
  done
  echo "eco: $to: four attempts stopped on pins without access point"
  return 1
}

round routed build/$block/routed.spef eco1 build/$block/reports/route_drc.rpt || exit 1
EXTRACT_STAGE=eco1 BLOCK=$block $OPENROAD flow/extract.tcl 2>&1 | tee build/$block/extract_eco1.log || exit 1
round eco1 build/$block/eco1.spef eco build/$block/reports/eco1_drc.rpt || exit 1
