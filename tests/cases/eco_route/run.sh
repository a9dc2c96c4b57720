#!/usr/bin/env bash
# flow/eco_route.sh against a stand-in router (tests/cases/eco_route/fake_openroad.sh) that plays
# the router's stops: it must route again after DRT-1231 with the named pin listed, and must fail
# on a pin named twice, on a stop of another kind and after its last attempt.
set -uo pipefail
work=${1:-build/tests/eco_route}
rm -rf "$work"
mkdir -p "$work/bin"
work=$(cd "$work" && pwd)
cp tests/cases/eco_route/fake_openroad.sh "$work/bin/openroad"
chmod +x "$work/bin/openroad"
failed=0
passed=0

run_case() {
  local name=$1 script=$2 expect=$3 want_list=$4
  local build=$work/$name
  mkdir -p "$build"
  echo "$script" > "$build/fake_script"
  if PATH="$work/bin:$PATH" FAKE_SCRIPT="$build/fake_script" bash flow/eco_route.sh "$build" > "$build/out.txt" 2>&1; then
    result=pass
  else
    result=fail
  fi
  local list
  list=$(tr '\n' ' ' < "$build/8_1_eco_reroute.txt" 2>/dev/null | sed 's/ $//')
  if [ "$result" = "$expect" ] && [ "$list" = "$want_list" ]; then
    echo "ok   $name: eco_route.sh ${result}ed, nets routed afresh: ${list:-none}"
    passed=$((passed + 1))
  else
    echo "FAIL $name: eco_route.sh ${result}ed (want $expect), list '${list}' (want '${want_list}')"
    sed 's/^/     /' "$build/out.txt"
    failed=$((failed + 1))
  fi
}

pin_a='u_filter.feed\[283\]$_DFFE_PP_/SE'
pin_b='u_engine\[1\].word2\[55\]$_DFFE_PP_/D'
# One attempt line each: "ok", "1231 PIN" or "crash"
run_case clean "ok" pass ""
run_case one_pin "1231 $pin_a
ok" pass "$pin_a"
run_case two_pins "1231 $pin_a
1231 $pin_b
ok" pass "$pin_a $pin_b"
run_case same_pin_twice "1231 $pin_a
1231 $pin_a
ok" fail "$pin_a"
run_case other_stop "crash" fail ""
run_case no_end "1231 a/A
1231 b/B
1231 c/C
1231 d/D
ok" fail "a/A b/B c/C d/D"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
