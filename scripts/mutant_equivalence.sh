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
seconds=${PROOF_SECONDS:-120}
mkdir -p "$out"
cd "$root" || exit 2

rtl="rtl/cell_switch_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/regfile_64x64.sv rtl/models/fakeregfile_64x64.sv
  rtl/lane_rx.sv rtl/elastic_buffer.sv rtl/slot_timer.sv"
probes="read_point head_visible head_mark head_guard upstream_slot next_measured next_slot next_guard pop read_count
  read_gray write_count write_gray write_first accept drop flush read_reset read_reset_early entry_mark entry_guard"

# Build one model
# Arguments: name, top module, parameter settings, the mutant as a cell selection, a mutate mode and a port,
# then the clocking. The mutant is made in a copy of elastic_buffer, exactly one cell must match, and the
# harness instantiates the copy as elastic_buffer_mutant. A model with both clocks is written as AIGER for
# ABC. A model of clk_core alone is proved by temporal induction in Yosys itself, with the head flags and
# the overflow event of the buffer cut free.
build() {
  local name=$1 top=$2 parameters=$3 cell=$4 mode=$5 port=$6 clocking=$7
  local finish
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
opt -fast
clk2fflogic
setundef -zero -init
opt -fast
delete -output
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $out/$name.aig"
  fi
  local exposed=""
  for wire in $probes; do
    exposed="$exposed elastic_buffer/w:$wire"
  done
  cat > "$out/$name.ys" <<EOF
read_slang --top elastic_buffer --top lane_rx --top slot_timer --top reset_sync -j 1 --single-unit --compat vcs \
  --timescale 1ns/1ps --ignore-timing --ignore-assertions -Irtl $(echo $rtl)
expose lane_rx/w:upstream_slot lane_rx/w:acquire slot_timer/w:guard_last
expose $exposed
copy elastic_buffer elastic_buffer_mutant
cd elastic_buffer_mutant
select -set target $cell
select -assert-count 1 @target
rename -enumerate -pattern mutant_target% @target
cd
dump elastic_buffer_mutant/mutant_target0
mutate -mode $mode -module elastic_buffer_mutant -cell mutant_target0 -port $port -portbit 0
read_verilog -formal -sv scripts/mutant_equivalence.sv
hierarchy -top $top $parameters
proc
flatten
$finish
EOF
  timeout $((seconds * 2 + 300)) "$yosys" -q -l "$out/$name.yosys.log" -s "$out/$name.ys" > /dev/null 2>&1
}

# Prove the assertions of one model
# First, signal correspondence under the environment's constraints merges what the two lanes share. When
# nothing but a constant false output is left, the assertions hold. This step can prove but never refute,
# because a merge may drop a constraint that it relied on. Otherwise PDR runs on the full model with the
# constraints folded in, and its counterexamples are real. Prints proved, refuted or undecided.
prove() {
  local name=$1 clocking=$2
  if [ "$clocking" = core ]; then
    if grep -q "Induction step proven: SUCCESS" "$out/$name.induction.log"; then
      echo proved
    elif grep -q "model found: FAIL" "$out/$name.induction.log"; then
      echo refuted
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
failed=0
check() {
  local name=$1 expected=$2 top=$3 parameters=$4 cell=$5 mode=$6 port=$7 clocking=${8:-both}
  rm -f "$out/$name".*
  echo "$name: building $top"
  if ! build "$name" "$top" "$parameters" "$cell" "$mode" "$port" "$clocking"; then
    echo "$name: FAIL, the model could not be built, see $out/$name.yosys.log"
    failed=1
    return
  fi
  local place
  place=$(grep -m 1 'attribute .src' "$out/$name.yosys.log" | sed -E 's/.*"(.*)".*/\1/')
  echo "$name: $mode at port $port of the cell at $place"
  echo "$name: proving with a limit of $seconds s"
  local result
  result=$(prove "$name" "$clocking")
  if [ "$result" = "$expected" ]; then
    echo "$name: $result as expected"
  else
    echo "$name: FAIL, $result where $expected was expected, see $out/$name.*.log"
    failed=1
  fi
}

# Surviving mutants of the sign-off draw
# Mutant 24 drops the full condition from cell_accepted, so the words of a dropped cell are written.
full_cell='t:$not a:src=rtl/elastic_buffer.sv:149.* %i w:full %co:+[A] %i'
check mutant24 proved elastic_buffer_equivalence "" "$full_cell" const0 A

# Mutant 96 accepts a marked cell at any read point after the guard cell.
# The first proof assumes that the original lane never meets such a read point, the second proves that from
# the slot grid, and the third proves what the second assumes about guard cells.
first_cell='t:$not a:src=rtl/elastic_buffer.sv:253.* %i w:upstream_first %co:+[A] %i'
check mutant96 proved elastic_buffer_equivalence "-chparam REDUCTION 1" "$first_cell" const1 Y
check mutant96_grid proved elastic_buffer_grid "" "$first_cell" const1 Y core
check mutant96_guard proved elastic_buffer_guard "" "$first_cell" const1 Y

# Mutants that the bench catches must be refuted
# Each runs twice, the second time under the assumption of the first proof of mutant 96, which must not hide it.
for case in tests/cases/mutant_*.sh; do
  cell="" mode="" port=""
  # shellcheck source=/dev/null
  . "$case"
  name=$(basename "$case" .sh)
  check "$name" refuted elastic_buffer_equivalence "" "$cell" "$mode" "$port"
  check "${name}_reduced" refuted elastic_buffer_equivalence "-chparam REDUCTION 1" "$cell" "$mode" "$port"
done

if [ $failed -ne 0 ]; then
  echo "MUTANT EQUIVALENCE FAIL"
  exit 1
fi
echo "MUTANT EQUIVALENCE PASS"
