#!/bin/bash
# detailed route of the routed ECO. a session that stops on a pin without access point
# (DRT-1231) is run again with that pin's net routed anew, at most three sessions.
set -u
export ECO_REROUTE_PINS=$BUILD/8_1_eco_reroute_pins.txt
if [ -f "$LEVEL_DIR/eco_reroute_pins.txt" ]; then
  cp "$LEVEL_DIR/eco_reroute_pins.txt" "$ECO_REROUTE_PINS"
else
  : > "$ECO_REROUTE_PINS"
fi
for session in 1 2 3; do
  log=$BUILD/logs/8_1_eco_route_$session.log
  if openroad -exit -no_init -no_splash -threads "$NUM_CORES" -log "$log" \
      "$FLOW_DIR/common/eco_route.tcl" > /dev/null; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
  if [ -z "$pin" ]; then
    tail -20 "$log"
    exit 1
  fi
  echo "session $session stopped on $pin without access point; routing its net again" >&2
  echo "$pin" >> "$ECO_REROUTE_PINS"
done
echo "the ECO's detailed route stopped three times on pins without access point" >&2
exit 1
