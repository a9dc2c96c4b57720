#!/usr/bin/env bash
# check_vt_share must reject a placed database with too many SLVT cells
set -euo pipefail
build=${1:?usage: run.sh BUILD}
placed=${PLACED_DB:-$build/5_place.odb}
work=$build/tests/vt_share
mkdir -p "$work"

PLACED_DB=$placed BAD_DB=$work/more_slvt.odb \
  openroad -no_init -exit tests/cases/vt_share/more_slvt.tcl > "$work/make_bad.log" 2>&1

if PLACED_DB=$work/more_slvt.odb openroad -no_init -exit scripts/check_vt_share.tcl > "$work/check.log" 2>&1; then
  echo "FAIL check_vt_share passed a database with most cells SLVT"
  exit 1
fi
if ! grep -q '^FAIL SLVT share' "$work/check.log"; then
  echo "FAIL check_vt_share failed without reporting the share"
  tail -5 "$work/check.log"
  exit 1
fi
grep '^FAIL' "$work/check.log"
echo "1 passed, 0 failed"
