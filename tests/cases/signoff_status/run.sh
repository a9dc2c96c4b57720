#!/usr/bin/env bash
# make signoff must exit non-zero unless the sign-off command gives SIGNOFF PASS and every project check passes.
# A stand-in signoff command on PATH plays each verdict; the layout inputs are left out.
set -uo pipefail
work=$(realpath -m "${1:-build/tests/signoff_status}")
rm -rf "$work"
mkdir -p "$work/bin" "$work/build"

cat > "$work/bin/signoff" <<'STUB'
#!/usr/bin/env bash
[ -n "${STUB_VERDICT:-}" ] && echo "$STUB_VERDICT"
exit "${STUB_STATUS:-0}"
STUB
chmod +x "$work/bin/signoff"

passed=0
failed=0
# expect verdict status checks
play() {
  local name=$1 expect=$2 verdict=$3 status=$4 checks=$5
  PATH="$work/bin:$PATH" STUB_VERDICT="$verdict" STUB_STATUS="$status" \
    make --no-print-directory signoff BUILD="$work/build" SIGNOFF_OUT="$work/out" \
    SIGNOFF_INPUTS= SIGNOFF_CHECKS="$checks" > "$work/$name.log" 2>&1
  local got=$?
  if { [ "$expect" = pass ] && [ "$got" -eq 0 ]; } || { [ "$expect" = fail ] && [ "$got" -ne 0 ]; }; then
    echo "pass $name: make signoff exited $got"
    passed=$((passed + 1))
  else
    echo "FAIL $name: make signoff exited $got, expected to $expect"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

play fail_status      fail "SIGNOFF FAIL mctf: 1 failed" 1 ""
play fail_verdict     fail "SIGNOFF FAIL mctf: 1 failed" 0 ""
play no_verdict       fail ""                            0 ""
play failing_check    fail "SIGNOFF PASS mctf: 1 passed" 0 "no-such-check"
play pass             pass "SIGNOFF PASS mctf: 1 passed" 0 ""
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
