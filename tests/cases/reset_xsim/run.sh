#!/usr/bin/env bash
# reset_xsim must reject a netlist synthesized from RTL whose motion record valid flop has no reset
set -euo pipefail
work=${1:?usage: run.sh WORK}
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$work/rtl
rm -rf "$rtl"
mkdir -p "$rtl"

# RTL copy without the reset of beat_valid in mctf_mv_out
while read -r file; do
  cp "$root/$file" "$rtl/"
  echo "$rtl/$(basename "$file")"
done < "$root/rtl/files.f" > "$rtl/files.f"
sed -i '/if (!rst_n) begin/,/end else/{/beat_valid <= 1.b0;/d}' "$rtl/mctf_mv_out.sv"
if diff -q "$root/rtl/mctf_mv_out.sv" "$rtl/mctf_mv_out.sv" > /dev/null; then
  echo "FAIL the beat_valid reset was not found in rtl/mctf_mv_out.sv"
  exit 1
fi
diff "$root/rtl/mctf_mv_out.sv" "$rtl/mctf_mv_out.sv" || true

# Synthesis as in the flow, into the case's own folder
(cd "$root" && BUILD=$work/synth RTL_FILES=$rtl/files.f THREADS=${THREADS:-4} TMPDIR=/tmp \
  yosys -c flow/synth.tcl > "$work/synth.log" 2>&1) || { tail -20 "$work/synth.log"; echo "FAIL synthesis"; exit 1; }

if env -u RESET_XSIM_WAIVE bash "$root/scripts/reset_xsim.sh" "$work/synth/1_synth.v" "$work/xsim" > "$work/check.log" 2>&1; then
  echo "FAIL reset_xsim passed a netlist whose mv_valid flop has no reset"
  exit 1
fi
if ! grep -qE '^FAIL +control +mv_valid ' "$work/check.log"; then
  echo "FAIL reset_xsim failed without naming mv_valid"
  tail -20 "$work/check.log"
  exit 1
fi
grep '^FAIL' "$work/check.log"
echo "1 passed, 0 failed"
