#!/usr/bin/env bash
# Stand-in for openroad in tests/cases/eco_route/run.sh. Each call takes the next line of
# $FAKE_SCRIPT: "ok" exits 0, "1231 PIN" stops as the router does on a pin without access
# point, "crash" stops with another error. It records the pins that eco_route.tcl would read.
build=$(dirname "$FAKE_SCRIPT")
count_file=$build/fake_calls
calls=$(( $(cat "$count_file" 2>/dev/null || echo 0) + 1 ))
echo "$calls" > "$count_file"
line=$(sed -n "${calls}p" "$FAKE_SCRIPT")
echo "fake router, call $calls: $line"
echo "reroute list: $(tr '\n' ' ' < "$build/8_1_eco_reroute.txt")"
case "$line" in
  ok) exit 0 ;;
  "1231 "*)
    echo "[ERROR DRT-1231] Pin ${line#1231 } does not have access point"
    echo "Error: eco_route.tcl, 31 DRT-1231"
    exit 1 ;;
  *) echo "[ERROR GRT-0000] something else"; exit 1 ;;
esac
