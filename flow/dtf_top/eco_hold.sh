#!/bin/bash
# HOLD-BUFFER STAGE OF THE TOP
# Runs eco_hold.tcl: first one listing session for each other mode
# (ECO_HOLD_MODES, their endpoints under the target), then the inserting
# session on func with those lists. Where the detailed router stops on a pin
# without access point (DRT-1231), that pin's net is routed again too and
# the session runs once more from the same input (three sessions in all);
# a fourth routes every net again from the global routes.
# Environment: as eco_hold.tcl, with ECO_WORK (logs and lists), ECO_CORES,
# ECO_HOLD_MODES (SDC files) and, optionally, ECO_HOLD_REROUTE_PINS.
set -u -o pipefail
rm -f "$ECO_WORK"/eco_hold_*.log "$ECO_WORK"/eco_hold_*.txt "$ECO_OUT"
extra=
for sdc in $ECO_HOLD_MODES; do
  mode=$(basename "$sdc" .sdc)
  ECO_SDC=$sdc ECO_HOLD_LIST=$ECO_WORK/eco_hold_$mode.txt ECO_HOLD_REROUTE_PINS= \
    openroad -threads "$ECO_CORES" -no_init -exit flow/dtf_top/eco_hold.tcl > "$ECO_WORK/eco_hold_$mode.log" 2>&1 \
    || { tail -20 "$ECO_WORK/eco_hold_$mode.log"; echo "eco_hold: listing session for $mode failed"; exit 1; }
  grep -q "FLW-0976" "$ECO_WORK/eco_hold_$mode.log" || { echo "eco_hold: no list written for $mode"; exit 1; }
  extra="$extra $ECO_WORK/eco_hold_$mode.txt"
done
# Pins named by the caller, else none. On the top routed from b2a0dc6's flow
# a session stopped on a scan input (DRT-1231); with that pin's net routed
# again, the next stopped on another scan input; with both, it routed clean.
# A last session removes every net's wires and routes them all again from
# the global routes.
pins=${ECO_HOLD_REROUTE_PINS:-}
for attempt in 1 2 3 4; do
  log=$ECO_WORK/eco_hold_$attempt.log
  if ECO_HOLD_EXTRA="$extra" ECO_HOLD_REROUTE_PINS="$pins" ECO_HOLD_REROUTE_ALL=$((attempt == 4)) \
     openroad -threads "$ECO_CORES" -no_init -exit flow/dtf_top/eco_hold.tcl > "$log" 2>&1; then
    grep -E "FLW-09(7[0-9]|8[0-9])" "$log"
    exit 0
  fi
  # The pin's name as the database holds it, escapes and all
  new=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$new" ]; then
    tail -20 "$log"; echo "eco_hold: attempt $attempt failed ($log)"; exit 1
  fi
  echo "eco_hold: attempt $attempt stopped on pins without access point: $new"
  pins="$pins $new"
done
echo "eco_hold: four attempts failed"
exit 1
