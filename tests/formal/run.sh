#!/usr/bin/env bash
# Proofs that control mutants 97, 98, 104 and 110 change no output; run.sh WORK [broken]
set -euo pipefail
work=${1:?usage: run.sh WORK [broken]}
mode=${2:-proofs}
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
stage=$work/stage
rm -rf "$work"
mkdir -p "$stage"

# Sources, with the formal clock gate in place of the kit ICG
cp "$root"/rtl/{mctf_sad_engine,mctf_noise_est,mctf_regfile,mctf_sequencer}.sv "$stage/"
cp "$here"/*.sv "$here"/*.svh "$here"/*.sby "$stage/"

mutate() {
  local module=$1 name=$2
  sed -f "$here/$name.sed" "$root/rtl/$module.sv" > "$stage/$name.sv"
  if ! grep -q "^module ${module}_mutant " "$stage/$name.sv" ||
     [ "$(diff "$root/rtl/$module.sv" "$stage/$name.sv" | grep -c '^>')" -lt 2 ]; then
    echo "FAIL $name.sed does not apply to rtl/$module.sv"
    exit 1
  fi
}

# Every register of a unit, as equalities between the instances gold and mutant
registers() {
  local module=$1 prefix=$2 skip=${3:-^$}
  (cd "$stage" && yosys -q -p "read_slang clock_gate.sv $module.sv --top $module; proc; opt_clean;
    select -write $module.registers t:\$dff %x:+[Q] t:\$dff %d") > "$work/$module.registers.log" 2>&1 ||
    { tail -5 "$work/$module.registers.log"; echo "FAIL register list of $module"; exit 1; }
  local count
  count=$(wc -l < "$stage/$module.registers")
  if [ "$count" -lt 20 ]; then
    echo "FAIL only $count registers found in $module"
    exit 1
  fi
  sed "s#^$module/\(.*\)\$#assume (gold.\1 == mutant.\1);#" "$stage/$module.registers" > "$stage/${prefix}_init.svh"
  grep -v "$skip" "$stage/$module.registers" |
    sed "s#^$module/\(.*\)\$#assert (gold.\1 == mutant.\1);#" > "$stage/${prefix}_equal.svh"
}

# One sby job; undecided, failed, crashed and timed-out runs all count as failures
prove() {
  local file=$1 task=${2:-} name begin status depth
  name=$file${task:+_$task}
  begin=$SECONDS
  status=FAIL
  if (cd "$stage" && timeout 900 sby -f "$file.sby" $task) > "$work/$name.log" 2>&1 &&
     grep -q 'DONE (PASS, rc=0)' "$work/$name.log"; then
    status=pass
  fi
  depth=$(grep -m1 -oE 'Trying induction in step [0-9]+' "$work/$name.log" | grep -oE '[0-9]+$' || echo '-')
  printf '%s %s %ds depth %s\n' "$status" "$name" $((SECONDS - begin)) "$depth" | tee -a "$work/results.txt"
}

if [ "$mode" = broken ]; then
  mutate mctf_sad_engine broken_104
  registers mctf_sad_engine engine
  prove engine_miter broken_104 || true
  if grep -q '^pass' "$work/results.txt"; then
    echo "FAIL the lockstep proof passed a running minimum that never reloads"
    exit 1
  fi
  output_line=$(grep -n 'gold_sad == mutant_sad' "$stage/engine_miter.sv" | cut -d: -f1)
  register_line=$(grep -n 'gold.best_sad == mutant.best_sad' "$stage/engine_equal.svh" | cut -d: -f1)
  counterexample=$(grep -A 3 'BMC failed' "$work/engine_miter_broken_104.log" || true)
  if ! grep -qE "Assert failed .*(engine_miter.sv:$output_line|engine_equal.svh:$register_line)\." <<< "$counterexample"; then
    echo "FAIL the lockstep proof failed without a counterexample on best_sad"
    tail -5 "$work/engine_miter_broken_104.log"
    exit 1
  fi
  grep -m2 -E 'basecase.*(BMC failed|Assert failed)' "$work/engine_miter_broken_104.log"
  echo "1 passed, 0 failed"
  exit 0
fi

mutate mctf_sad_engine mutant_97
mutate mctf_noise_est mutant_98
mutate mctf_sad_engine mutant_104
mutate mctf_sad_engine mutant_110
registers mctf_sad_engine engine
registers mctf_noise_est noise
registers mctf_sequencer sequencer '/done_seen$'

# Lemmas, then one miter per mutant
prove engine_control
prove sequencer_start rule
prove sequencer_start idle
prove engine_lockstep
prove engine_miter mutant_97
prove noise_miter
prove engine_miter mutant_104
prove engine_miter mutant_110
prove sequencer_miter

# A mutant is proved when every proof it rests on passed
verdict() {
  local mutant=$1 missing=()
  shift
  for proof in "$@"; do
    grep -q "^pass $proof " "$work/results.txt" || missing+=("$proof")
  done
  if [ ${#missing[@]} -eq 0 ]; then
    echo "proved mutant $mutant"
  else
    echo "open mutant $mutant (${missing[*]})"
  fi
}

{
  verdict 97 engine_control sequencer_start_rule engine_miter_mutant_97
  verdict 98 sequencer_start_rule noise_miter
  verdict 104 engine_control sequencer_start_rule engine_miter_mutant_104
  verdict 110 engine_control sequencer_start_rule sequencer_start_idle engine_lockstep \
    engine_miter_mutant_110 sequencer_miter
} | tee "$work/verdicts.txt"

passed=$(grep -c '^pass' "$work/results.txt" || true)
failed=$(grep -vc '^pass' "$work/results.txt" || true)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
