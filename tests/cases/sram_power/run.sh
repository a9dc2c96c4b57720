#!/usr/bin/env bash
# check_sram_power must reject an SRAM below its floor, a missing SRAM, an unreadable line, a missing report,
# and a sign-off report whose macro power lacks the configured macro_mw.
# hand_written_instances.tsv is written by hand in the columns of signoff's power/instances.tsv, with
# the eight SRAMs just above their floors and a few cells.
set -euo pipefail
build=${1:?usage: run.sh BUILD}
good=tests/cases/sram_power/hand_written_instances.tsv
work=$build/tests/sram_power
mkdir -p "$work"
passed=0
failed=0

# Bad reports, each made from the good one
awk -F '\t' -v OFS='\t' '$1 == "u_cb_win.u_ram" { $3 = 0.0013711; $4 = 0; $5 = 0.0001289; $6 = 0.0015 } 1' "$good" > "$work/low_power.tsv"
grep -v '^u_stage\.u_ram' "$good" > "$work/missing_sram.tsv"
{ cat "$good"; printf 'u_noise.u_sum_reg\tSDFHx1_ASAP7_75t_L\tn/a\n'; } > "$work/broken_line.tsv"
rm -f "$work/absent.tsv"

# Sign-off reports whose macro power holds the configured additions (22 mW for six 256x128 and two 256x64) or not
added=tests/cases/sram_power/power_added.toml
report_json() {
  awk -F '\t' -v extra="$2" '$2 ~ /^fakeram/ { sum += $6 } END { printf "{\"figures\": {\"macro_power_mw\": %.6f}}\n", sum * 1000 + extra }' "$1"
}
report_json "$good" 22 > "$work/charged.json"
report_json "$good" 0 > "$work/not_charged.json"
report_json "$work/low_power.tsv" 22 > "$work/low_charged.json"
sed 's/= 3.0/= 1.0/' "$added" > "$work/small_added.toml"
report_json "$work/low_power.tsv" 10 > "$work/low_small.json"

# expect NAME VERDICT PATTERN REPORT
expect() {
  local name=$1 verdict=$2 pattern=$3 report=$4 status=0
  shift 4
  python3 scripts/check_sram_power.py "$report" "$@" > "$work/$name.log" 2>&1 || status=$?
  if { [ "$verdict" = pass ] && [ "$status" -ne 0 ]; } || { [ "$verdict" = fail ] && [ "$status" -eq 0 ]; }; then
    echo "FAIL $name: check_sram_power should $verdict, exit status $status"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "FAIL $name: check_sram_power printed no '$pattern'"
    tail -3 "$work/$name.log"
    failed=$((failed + 1))
  else
    grep -m1 "$pattern" "$work/$name.log" | sed "s/^/$name: /"
    passed=$((passed + 1))
  fi
}

expect good pass '^8 SRAMs at or above their floor' "$good"
expect low_power fail '^FAIL u_cb_win.u_ram is charged 1.500 mW, below its 3.0 mW floor' "$work/low_power.tsv"
expect missing_sram fail '^FAIL u_stage.u_ram (fakeram_256x64) is missing' "$work/missing_sram.tsv"
expect broken_line fail '^FAIL line 16 cannot be read' "$work/broken_line.tsv"
expect absent fail '^FAIL cannot read' "$work/absent.tsv"
expect added pass '^macro power in the sign-off report' "$good" "$added" "$work/charged.json"
expect added_low_power pass '^PASS u_cb_win.u_ram .* 1.500 mW + 3.0 mW added' "$work/low_power.tsv" "$added" "$work/low_charged.json"
expect small_added fail '^FAIL u_cb_win.u_ram is charged 2.500 mW, below its 3.0 mW floor' "$work/low_power.tsv" "$work/small_added.toml" "$work/low_small.json"
expect not_charged fail '^FAIL the sign-off report charges the macros' "$good" "$added" "$work/not_charged.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
