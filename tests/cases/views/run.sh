#!/usr/bin/env bash
# check_views must reject a LEF of the wrong size, a pin on the wrong edge, an obstructed keep-out, a gap in the
# obstruction outside it, a slower late clock-to-output arc and a faster early one
set -euo pipefail
build=${1:?usage: run.sh BUILD [WORK]}
work=${2:-$build/tests/views}
views=${VIEWS:-$build/views}
mkdir -p "$work"

python3 tests/cases/views/make_bad.py "$views" "$work/bad_views" | tee "$work/make_bad.log"
if grep -q '^FAIL' "$work/make_bad.log"; then
  exit 1
fi

if WORK=$work/check VIEWS=$work/bad_views LAYOUT_DB=$build/9_final.odb SPEF=$build/9_final.spef \
  openroad -no_init -exit scripts/check_views.tcl > "$work/check.log" 2>&1; then
  echo "FAIL check_views passed the bad views"
  exit 1
fi

passed=0
failed=0
for pattern in \
  '^FAIL LEF size ' \
  '^FAIL LEF pins on their edge and layer, misplaced 1: s_axis_tvalid' \
  '^FAIL LEF keep-out .* obstructed on M4$' \
  '^FAIL LEF obstructs .* outside the keep-out .*, open on M6$' \
  '^FAIL ss m_axis_tdata setup: .* at m_axis_tdata\[5\]$' \
  '^FAIL ff m_axis_tdata hold: .* at m_axis_tdata\[9\]$'; do
  if grep -q "$pattern" "$work/check.log"; then
    grep "$pattern" "$work/check.log"
    passed=$((passed + 1))
  else
    echo "FAIL check_views failed without '$pattern'"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -gt 0 ]; then
  tail -5 "$work/check.log"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
