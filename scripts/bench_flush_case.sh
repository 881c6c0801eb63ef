#!/usr/bin/env bash
# Bench on the RTL before the flush change

set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/bench_flush_case.sh OUT (a folder under build/, for example build/cases/bench_flush)" >&2
  exit 2
fi
out=${1%/}
cd "$(dirname "$0")/.."
check="flush between lookup and commit"

# Copy the sources with release 2.1's flush rule, which drops a looked-up cell whose queue is flushed before its commit
scripts/eco_source.sh "$out" tests/cases/flush_drops_looked_cell.patch || exit 1
if diff -r -q rtl "$out/rtl" > /dev/null || ! diff -r -q tb "$out/tb" > /dev/null; then
  echo "bench flush case: the copy's rtl should differ from rtl and its tb equal tb" >&2
  exit 1
fi
echo "bench flush case: rtl with the old flush rule in $out, run test=inject"

# Run the inject test alone under a copy of the sign-off configuration
python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = ["+test=inject"]; json.dump(design, open(sys.argv[1], "w"), indent=2)' "$out/design.json"
if ! grep -q '^design = "design.json"$' signoff/cell_switch.toml; then
  echo "bench flush case: signoff/cell_switch.toml does not name design.json" >&2
  exit 1
fi
sed "s|^design = \"design.json\"$|design = \"$out/design.json\"|" signoff/cell_switch.toml > "$out/cell_switch.toml"
if signoff run "$out/cell_switch.toml" --only bench --out "$out/out" > "$out/signoff.log" 2>&1; then
  echo "bench flush case: bench passed on the old flush rule, a failure was expected"
  exit 1
fi
grep -E '^(PASS|FAIL) ' "$out/signoff.log"

# Expect the inject test to fail on its check of a flush between lookup and commit
# The test also names each trial's check in its progress lines, so only an error line counts.
if grep -q "ERROR: $check" "$out"/out/bench/run.*.log; then
  echo "bench flush case: bench failed as expected, on the new check"
  grep -h -e "ERROR: $check" -e "^BENCH" "$out"/out/bench/run.*.log
  exit 0
fi
echo "bench flush case: bench failed, but not on the new check, see $out/out/bench"
grep -h -m 5 "ERROR" "$out"/out/bench/run.*.log
exit 1
