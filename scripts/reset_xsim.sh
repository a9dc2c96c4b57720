#!/usr/bin/env bash
# Reset X check of the mctf outputs, four-state gate-level simulation in Icarus
#
# Icarus 13 does not elaborate the RTL: it rejects a variable index on the outer dimension of a
# multi-dimensional packed array when another select follows (record_vx[slot][neighbor] in
# mctf_mv_out.sv, offset[k][3] and gather[k + 1][8 * i +: 8] in mctf_filter.sv). So we simulate
# a gate netlist instead, with cell models built from the Liberty functions.
set -euo pipefail
netlist=${1:?usage: reset_xsim.sh NETLIST [WORK]}
work=${2:-${BUILD:-build/mctf}/reset_xsim}
root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

for tool in iverilog vvp python3 tclsh; do
  command -v $tool > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done
[[ -f $netlist ]] || { echo "FAIL netlist $netlist not found"; exit 1; }
mkdir -p "$work"
rm -f "$work/reset_xsim.vvp" "$work/sim.log"

# Cell models
libraries=$(cd "$root" && echo 'source flow/settings.tcl; puts [join $slow_libs " "]' | tclsh)
python3 "$root/tests/gate/liberty_models.py" --netlist "$netlist" --liberty $libraries \
  --have "$root"/tb/models/*.sv -o "$work/cells.v"

# Build and run
iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb "$root/tests/gate/reset_xsim_tb.sv" \
  "$work/cells.v" "$root"/tb/models/*.sv "$netlist" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL Icarus build"; exit 1; }
timeout 1800 vvp -n "$work/reset_xsim.vvp" > "$work/sim.log" 2>&1 \
  || { tail -20 "$work/sim.log"; echo "FAIL simulation did not finish"; exit 1; }

# Verdict, which needs the summary line as well as every output line. Outputs named in
# RESET_XSIM_WAIVE are reported but not counted, for data that the interface declares don't-care.
summary=$(grep -E '^[0-9]+ outputs checked' "$work/sim.log" || true)
if [[ -z $summary ]]; then
  echo "FAIL no summary in $work/sim.log"
  exit 1
fi
waived=" ${RESET_XSIM_WAIVE:-} "
known=0
failed=0
while read -r verdict kind name rest; do
  if [[ $verdict == FAIL && $waived == *" $name "* ]]; then
    verdict=WAIVED
  fi
  case $verdict in
    PASS|WAIVED) known=$((known + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '%-6s %-7s %-13s %s\n' "$verdict" "$kind" "$name" "$rest"
done < <(grep -E '^(PASS|FAIL) ' "$work/sim.log")
grep '^rst_n released' "$work/sim.log" || true
echo "$summary"
if [[ $known -ne ${summary%% *} || $failed -ne 0 ]]; then
  exit 1
fi
