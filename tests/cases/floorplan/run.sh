#!/usr/bin/env bash
# check_floorplan must reject a macro turned R90, a cut scan chain and a scan output on a synchronizer's first stage
set -euo pipefail
build=${1:?usage: run.sh BUILD [WORK]}
placed=${PLACED_DB:-$build/5_place.odb}
work=${2:-$build/tests/floorplan}
mkdir -p "$work"
passed=0
failed=0

# expect_failure CASE PATTERN... builds the bad database with tests/cases/floorplan/CASE.tcl
expect_failure() {
  local name=$1
  shift
  if ! PLACED_DB=$placed BAD_DB=$work/$name.odb \
    openroad -no_init -exit tests/cases/floorplan/$name.tcl > "$work/${name}_make_bad.log" 2>&1; then
    echo "FAIL $name: the bad database was not written"
    tail -5 "$work/${name}_make_bad.log"
    failed=$((failed + 1))
    return
  fi
  if PLACED_DB=$work/$name.odb FLOORPLAN_DB=$build/3_pdn.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "FAIL $name: check_floorplan passed"
    failed=$((failed + 1))
    return
  fi
  local pattern
  for pattern in "$@"; do
    if ! grep -q "$pattern" "$work/$name.log"; then
      echo "FAIL $name: check_floorplan failed without '$pattern'"
      tail -5 "$work/$name.log"
      failed=$((failed + 1))
      return
    fi
  done
  grep '^FAIL' "$work/$name.log" | sed "s/^/$name: /"
  passed=$((passed + 1))
}

# One luma window turned R90
expect_failure macro_r90 '^FAIL macro u_luma_win.*R90'

# Chain 3 cut, which leaves the rest of it on no chain
expect_failure chain_cut '^FAIL chain 3 on clk, .*cut after' '^FAIL [0-9]* scan flops, [1-9][0-9]* on no chain'

# scan_out[5] driven from a synchronizer's first stage
expect_failure scan_out_on_sync '^FAIL chain 5 on clk, .*scan_out\[5\] is driven from synchronizer first stage'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
