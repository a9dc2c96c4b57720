#!/usr/bin/env bash
# clock_tree_report must fail above a skew limit and on a database without a clock tree
set -euo pipefail
build=${1:?usage: run.sh BUILD}
cts=${CTS_DB:-$build/6_cts.odb}
placed=${PLACED_DB:-$build/5_place.odb}
work=$build/tests/clock_tree
mkdir -p "$work"
passed=0
failed=0

# expect_failure NAME PATTERN DATABASE [VARIABLE=VALUE ...]
expect_failure() {
  local name=$1 pattern=$2 database=$3
  shift 3
  if env LAYOUT_DB="$database" "$@" openroad -no_init -exit scripts/clock_tree_report.tcl > "$work/$name.log" 2>&1; then
    echo "FAIL $name: clock_tree_report passed"
    failed=$((failed + 1))
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "FAIL $name: clock_tree_report failed without '$pattern'"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  else
    grep '^FAIL' "$work/$name.log" | sed "s/^/$name: /"
    passed=$((passed + 1))
  fi
}

# Skew limit far below what the tree gives
expect_failure tight_skew '^FAIL clk at ss has .* ps of skew, above 1 ps' "$cts" MAX_SKEW_PS=1

# Placed database, before clock tree synthesis
expect_failure no_tree '^FAIL clk has no clock tree' "$placed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
