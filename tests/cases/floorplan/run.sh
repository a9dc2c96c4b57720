#!/usr/bin/env bash
# check_floorplan must reject a placed database with a macro turned R90
set -euo pipefail
build=${1:?usage: run.sh BUILD}
work=$build/tests/floorplan
mkdir -p "$work"

PLACED_DB=${PLACED_DB:-$build/5_place.odb} BAD_DB=$work/macro_r90.odb \
  openroad -no_init -exit tests/cases/floorplan/macro_r90.tcl > "$work/make_bad.log" 2>&1

if PLACED_DB=$work/macro_r90.odb FLOORPLAN_DB=$build/3_pdn.odb \
  openroad -no_init -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "FAIL check_floorplan passed a macro turned R90"
  exit 1
fi
if ! grep -q 'FAIL macro u_luma_win.*R90' "$work/check.log"; then
  echo "FAIL check_floorplan failed without naming the R90 macro"
  tail -5 "$work/check.log"
  exit 1
fi
grep '^FAIL' "$work/check.log"
echo "1 passed, 0 failed"
