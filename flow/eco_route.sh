#!/bin/bash
# ECO routing (flow/eco_route.tcl), with the router's missing access points handled.
#
# On a routed database the router reads back every wire that the ECO left in place. It can then stop
# with DRT-1231 ("Pin ... does not have access point") when a marker's worker reaches a pin whose
# net kept wires that the new session's pin access does not take up: the rebuild of route-4 stopped
# so in the ECO router's third pass, at u_filter.feed[283]$_DFFE_PP_/SE. The net at each pin that
# the router names then loses its wires too, and routing starts again from 8_1_eco_placed.odb, so
# that the net is routed from its guides like the nets that the ECO changed. A pin named twice,
# or a stop of any other kind, fails the stage.
#
# usage: flow/eco_route.sh BUILD   (THREADS, FLOW_HOME as for the other stages)
set -u
build=$1
reroute=$build/8_1_eco_reroute.txt
max_attempts=4
rm -f "$reroute" "$build"/8_1_eco_route_*.log
touch "$reroute"
for attempt in $(seq 1 $max_attempts); do
  log=$build/8_1_eco_route_$attempt.log
  if openroad -no_init -exit flow/eco_route.tcl > "$log" 2>&1; then
    cp "$log" "$build/8_1_eco_route.log"
    echo "eco_route: routed in attempt $attempt, $(wc -l < "$reroute") nets routed again for missing access points"
    exit 0
  fi
  pins=$(grep -aoE 'DRT-1231\] Pin \S+ does not have access point' "$log" | awk '{print $3}' | sort -u)
  if [ -z "$pins" ]; then
    tail -20 "$log"
    echo "eco_route: attempt $attempt stopped without DRT-1231"
    exit 1
  fi
  for pin in $pins; do
    if grep -qxF -- "$pin" "$reroute"; then
      tail -20 "$log"
      echo "eco_route: $pin named again after its net was routed afresh"
      exit 1
    fi
    echo "$pin" >> "$reroute"
    echo "eco_route: attempt $attempt stopped at $pin; its net is routed afresh in the next"
  done
done
echo "eco_route: no routed database after $max_attempts attempts"
exit 1
