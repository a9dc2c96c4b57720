#!/usr/bin/env bash
# scan_shift must reject a netlist with two scan inputs swapped and a pclk scan enable tied low
set -euo pipefail
netlist=${1:?usage: run.sh NETLIST [WORK]}
work=${2:-${BUILD:-build/mctf}/tests/scan_shift}
root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$work"

python3 "$root/tests/cases/scan_shift/make_bad.py" "$netlist" "$work/bad.v" | tee "$work/make_bad.log"

if python3 "$root/scripts/scan_shift.py" "$work/bad.v" --work "$work/run" > "$work/check.log" 2>&1; then
  echo "FAIL scan_shift passed a netlist with swapped scan inputs and a scan enable tied low"
  exit 1
fi
if ! grep -qE 'scan flops on no chain|chain starts at port scan_in' "$work/check.log"; then
  echo "FAIL scan_shift failed without naming the swapped scan inputs"
  tail -20 "$work/check.log"
  exit 1
fi

# The tied scan enable is invisible to the trace, so only the shifted stream can show it
chain8=$(awk '/^(PASS|FAIL) chain 8 /{keep = 1; print; next} /^(PASS|FAIL) /{keep = 0} keep' "$work/check.log")
if ! grep -q 'bits differ from the expected stream' <<< "$chain8"; then
  echo "FAIL scan_shift did not see the broken stream on chain 8"
  echo "$chain8"
  exit 1
fi
grep -E '^FAIL|no chain|starts at port|bits differ' "$work/check.log"
echo "1 passed, 0 failed"
