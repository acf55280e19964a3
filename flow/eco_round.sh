#!/usr/bin/env bash
# Mersey-NSD ECO round: repair (flow/eco.tcl), then the routing stage's scripts route the
# changed nets with the trunks held (flow/route_def.py, flow/route.tcl,
# flow/route_import.tcl).
#
# The detailed router can stop on a pin without an access point (DRT-1231), on a net
# that the round did not change: in run R24 it stopped so in the second round at
# u_regbank.mask_word[7].value[1]$_DFF_PN1_/SCE, with no cell within 10 um changed. The
# round then names that pin in build/flow/STEP_access_pins.txt and starts again, and
# flow/eco.tcl removes the wire of the pin's net too, so that the router connects the
# pin afresh. It stops after three attempts. The list stays in the build folder, so that a
# round made again starts with it.
#
# eco_round.sh INPUT STEP GUIDES, with OPENROAD, FLOW_BUILD, FLOW_THREADS and
# ROUTE_THREADS set
set -euo pipefail
input=$1
step=$2
guides=$3
build=$FLOW_BUILD
stage() { "$OPENROAD" -threads "$FLOW_THREADS" -no_init -no_splash -exit "$@"; }
for attempt in 1 2 3; do
  ECO_INPUT=$input ECO_STEP=$step stage -log "$build/logs/${step}_eco.log" flow/eco.tcl
  python3 flow/route_def.py guides "$build/$guides" "$build/${step}_eco.guide" \
    "$build/${step}_eco.def" "$build/${step}_route.guide"
  python3 flow/route_def.py hold "$build/${step}_eco.def" "$build/${step}_held.def" \
    "$build/${step}_trunk_entries.txt" "$build/${step}_trunk_nets.txt"
  log="$build/logs/${step}_route.log"
  if ROUTE_STEP=$step FLOW_THREADS=$ROUTE_THREADS "$OPENROAD" -threads "$ROUTE_THREADS" -no_init -no_splash \
      -exit -log "$log" flow/route.tcl; then
    python3 flow/route_def.py splice "$build/${step}_routed.def" "$build/${step}_trunk_entries.txt" \
      "$build/${step}_spliced.def"
    ROUTE_STEP=$step ROUTE_DB=${step}_eco stage -log "$build/logs/${step}_import.log" flow/route_import.tcl
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "eco_round: routing of $step failed, and not on a pin without an access point" >&2
    exit 1
  fi
  cp "$log" "$build/logs/${step}_route_attempt_$attempt.log"
  printf '%s\n' "$pins" >> "$build/${step}_access_pins.txt"
  echo "eco_round: $step attempt $attempt stopped on pins without an access point: $pins"
done
echo "eco_round: $step still stops on pins without an access point after three attempts" >&2
exit 1
