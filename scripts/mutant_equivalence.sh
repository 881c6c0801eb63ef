#!/bin/bash
# Mutant equivalence proofs

set -u

if [ $# -gt 1 ]; then
  echo "usage: scripts/mutant_equivalence.sh [OUTPUT_FOLDER]" >&2
  exit 2
fi

root=$(dirname "$(dirname "$(realpath "$0")")")
out=$(realpath -m "${1:-$root/build/mutant_equivalence}")
yosys=${YOSYS:-yosys}
abc=${YOSYS_ABC:-yosys-abc}
smtbmc=${YOSYS_SMTBMC:-yosys-smtbmc}
seconds=${PROOF_SECONDS:-300}
jobs=${PROOF_JOBS:-4}
depth=30
mkdir -p "$out"
cd "$root" || exit 2

rtl="rtl/cell_switch_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/regfile_64x64.sv rtl/models/fakeregfile_64x64.sv
  rtl/lane_rx.sv rtl/elastic_buffer.sv rtl/slot_timer.sv"
probes="read_point head_visible head_mark head_guard upstream_slot next_measured next_slot next_guard pop read_count
  read_gray read_gray_synced write_count write_gray write_gray_synced write_first accept drop flush read_reset
  read_reset_early rx_reset_request entry_mark entry_guard full cell_accepted write_enable write_entry write_index
  write_data read_enable read_entry read_word read_cell overflow_toggle overflow_synced overflow_last"

# Build one model
# Arguments: name, top module, parameter settings, the mutant as a cell selection, a mutate mode and a port, the
# module to mutate, then the clocking. The mutant is made in elastic_buffer_mutant, a copy of elastic_buffer that
# the harness instantiates beside the original, or in elastic_buffer itself, and exactly one cell must match. A
# model with both clocks maps every flip-flop to a register of the solver step that loads where its clock input
# is high (scripts/mutant_flip_flops.v), because the harness drives each clock input with the flag of the steps
# that end in its rising edge. It is written as AIGER for ABC and as SMT-LIB for induction. A model of clk_core
# alone is proved by temporal induction in Yosys itself, with the head flags and the overflow event of the
# buffer cut free.
build() {
  local name=$1 top=$2 parameters=$3 cell=$4 mode=$5 port=$6 target=$7 clocking=$8
  local finish mutant=""
  if [ "$clocking" = core ]; then
    finish="cutpoint w:u_buffer.head_visible w:u_buffer.head_mark w:u_buffer.head_guard w:u_buffer.overflow_seen
memory -nomap
memory_map
opt -fast
async2sync
setundef -zero -init
opt -fast
tee -o $out/$name.induction.log sat -tempinduct -prove-asserts -set-assumes -maxsteps 8 -timeout $seconds"
  else
    finish="memory -nomap
memory_map
dffunmap
techmap -map scripts/mutant_flip_flops.v
select -assert-none t:\$*dff* t:\$*dlatch* t:\$sr
chformal -lower
opt -fast
setundef -zero -init
opt -fast
write_smt2 -wires $out/$name.smt2
delete -output
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $out/$name.aig"
  fi
  if [ -n "$cell" ]; then
    if [ "$target" = elastic_buffer_mutant ]; then
      mutant="copy elastic_buffer elastic_buffer_mutant"
    fi
    mutant="$mutant
cd $target
select -set target $cell
select -assert-count 1 @target
rename -enumerate -pattern mutant_target% @target
cd
dump $target/mutant_target0
mutate -mode $mode -module $target -cell mutant_target0 -port $port -portbit 0"
  fi
  local exposed=""
  for wire in $probes; do
    exposed="$exposed elastic_buffer/w:$wire"
  done
  cat > "$out/$name.ys" <<EOF
read_slang --top elastic_buffer --top lane_rx --top slot_timer --top reset_sync --top regfile_64x64 -j 1 \
  --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions -Irtl $(echo $rtl)
expose lane_rx/w:upstream_slot lane_rx/w:acquire lane_rx/w:position slot_timer/w:guard_last
expose $exposed
$mutant
read_verilog -formal -sv scripts/mutant_equivalence.sv
hierarchy -top $top $parameters
proc
flatten
$finish
EOF
  timeout $((seconds * 2 + 300)) "$yosys" -q -l "$out/$name.yosys.log" -s "$out/$name.ys" > /dev/null 2>&1
}

# Prove the assertions of one model
# With scorr, signal correspondence under the environment's constraints merges what the two lanes share. When
# nothing but a constant false output is left, the assertions hold. This step can prove but never refute,
# because a merge may drop a constraint that it relied on. Otherwise PDR runs on the full model with the
# constraints folded in, and its counterexamples are real. With induction, yosys-smtbmc checks the first $depth
# steps from the initial state, with a check that the assumptions leave a path, and then that $depth steps
# that meet every assertion are never followed by one that fails. Prints proved, refuted or undecided.
prove() {
  local name=$1 engine=$2
  if [ "$engine" = core ]; then
    if grep -q "Induction step proven: SUCCESS" "$out/$name.induction.log"; then
      echo proved
    elif grep -q "model found: FAIL" "$out/$name.induction.log"; then
      echo refuted
    else
      echo undecided
    fi
    return
  fi
  if [ "$engine" = induction ]; then
    timeout "$seconds" "$smtbmc" -s yices --presat -t $depth "$out/$name.smt2" > "$out/$name.base.log" 2>&1
    if grep -q "Status: FAILED" "$out/$name.base.log" && grep -q "Assert failed" "$out/$name.base.log"; then
      echo refuted
      return
    elif ! grep -q "Status: PASSED" "$out/$name.base.log"; then
      echo undecided
      return
    fi
    timeout "$seconds" "$smtbmc" -s yices -i -t $depth "$out/$name.smt2" > "$out/$name.step.log" 2>&1
    if grep -q "Status: PASSED" "$out/$name.step.log"; then
      echo proved
    else
      echo undecided
    fi
    return
  fi
  timeout $((seconds * 2)) "$abc" -c "read_aiger $out/$name.aig; scorr -c -m; fold; orpos; strash; print_stats; write_aiger $out/$name.reduced.aig" \
    > "$out/$name.reduce.log" 2>&1
  if [ -s "$out/$name.reduced.aig" ]; then
    local header
    header=$(head -c 200 "$out/$name.reduced.aig" | head -n 2 | tr '\n' ' ')
    set -- $header
    if [ "$1" = aig ] && [ "$4" = 0 ] && [ "$6" = 0 ] && [ "$7" = 0 ]; then
      echo proved
      return
    fi
  fi
  timeout $((seconds * 2)) "$abc" -c "read_aiger $out/$name.aig; fold; orpos; strash; &get -n; &scl; &lcorr; &scorr; &put; print_stats; pdr -T $seconds" \
    > "$out/$name.pdr.log" 2>&1
  if grep -q "Property proved" "$out/$name.pdr.log"; then
    echo proved
  elif grep -q "was asserted in frame" "$out/$name.pdr.log"; then
    echo refuted
  else
    echo undecided
  fi
}

# Run one job and compare with the expected outcome
# Arguments: name, expected outcome, top module, parameter settings, engine, then the mutant as for build.
# Each job writes its lines to its own log, which is printed when the job ends.
check() {
  local name=$1 expected=$2 top=$3 parameters=$4 engine=$5 cell=${6:-} mode=${7:-} port=${8:-}
  local target=${9:-elastic_buffer_mutant} clocking=both start result place
  [ "$engine" = core ] && clocking=core
  rm -f "$out/$name".*
  start=$(date +%s)
  {
    if ! build "$name" "$top" "$parameters" "$cell" "$mode" "$port" "$target" "$clocking"; then
      echo "$name: FAIL, the model could not be built, see $out/$name.yosys.log"
      echo FAIL > "$out/$name.result"
      return
    fi
    if [ -n "$cell" ]; then
      place=$(grep -m 1 'attribute .src' "$out/$name.yosys.log" | sed -E 's/.*"(.*)".*/\1/')
      echo "$name: $mode at port $port of the cell at $place in $target"
    fi
    result=$(prove "$name" "$engine")
    if [ "$engine" = pdr ] && [ ! -e "$out/$name.pdr.log" ]; then
      engine="signal correspondence"
    fi
    if [ "$result" = "$expected" ]; then
      echo "$name: $result as expected, $engine, $(( $(date +%s) - start )) s"
      echo PASS > "$out/$name.result"
    else
      echo "$name: FAIL, $result where $expected was expected, $engine, $(( $(date +%s) - start )) s, see $out/$name.*.log"
      echo FAIL > "$out/$name.result"
    fi
  } > "$out/$name.progress" 2>&1
}

# Start a job once fewer than $jobs are running
names=""
launch() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  names="$names $1"
  echo "$1: started"
  ( check "$@"; cat "$out/$1.progress" ) &
}

echo "proving with $jobs jobs, a limit of $seconds s for each proof and induction over $depth steps"

# Lemmas of one lane
# Each lemma assumes the ones with lower numbers, and all are proved from the initial state.
for lemma in 1 2 3 4 5 6 7; do
  launch "lane_lemma$lemma" proved elastic_buffer_lane "-chparam LEMMA $lemma" induction
done

# Surviving mutants of the sign-off draw
# Mutant 24 drops the full condition from cell_accepted, so the words of a dropped cell are written. The two
# lanes agree on every output and register-file port but the write enable, which follows the stale words of
# lemma 6, and two register files written that way give the same read data as long as no stale word is read.
full_cell='t:$not a:src=rtl/elastic_buffer.sv:149.* %i w:full %co:+[A] %i'
launch mutant24 proved elastic_buffer_equivalence "-chparam REDUCTION 3" pdr "$full_cell" const0 A
launch mutant24_files proved elastic_buffer_register_files "" pdr

# Mutant 96 accepts a marked cell at any read point after the guard cell.
# The first proof assumes that the original lane never meets such a read point, and the second proves that
# from the slot grid and lemma 7.
first_cell='t:$not a:src=rtl/elastic_buffer.sv:253.* %i w:upstream_first %co:+[A] %i'
launch mutant96 proved elastic_buffer_equivalence "-chparam REDUCTION 1" pdr "$first_cell" const1 Y
launch mutant96_grid proved elastic_buffer_grid "" core "$first_cell" const1 Y

# Mutants that the bench catches must be refuted
# Each runs in the plain comparison and under the assumptions of the first proofs of both mutants, which must
# not hide it. Its change to elastic_buffer itself must also break the lemma that the case names, if any.
for case in tests/cases/mutant_*.sh; do
  cell="" mode="" port="" lemma=""
  # shellcheck source=/dev/null
  . "$case"
  name=$(basename "$case" .sh)
  launch "$name" refuted elastic_buffer_equivalence "" pdr "$cell" "$mode" "$port"
  launch "${name}_reduced" refuted elastic_buffer_equivalence "-chparam REDUCTION 1" pdr "$cell" "$mode" "$port"
  launch "${name}_ports" refuted elastic_buffer_equivalence "-chparam REDUCTION 3" pdr "$cell" "$mode" "$port"
  if [ -n "$lemma" ]; then
    launch "${name}_lemma$lemma" refuted elastic_buffer_lane "-chparam LEMMA $lemma" induction "$cell" "$mode" "$port" \
      elastic_buffer
  fi
done

wait

failed=0
for name in $names; do
  if [ "$(cat "$out/$name.result" 2>/dev/null)" != PASS ]; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "MUTANT EQUIVALENCE FAIL"
  exit 1
fi
echo "MUTANT EQUIVALENCE PASS"
