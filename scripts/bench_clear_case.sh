#!/usr/bin/env bash
# Bench on the RTL before the counter-clear change
# A copy of the sources with tests/cases/counter_clear_wins.patch (release 1.1's clearing write, which wins over an
# event in its cycle) must fail the bench's errors test on its check of an event in a clearing write's cycle.

set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/bench_clear_case.sh OUT (a folder under build/, for example build/cases/bench_clear)" >&2
  exit 2
fi
out=${1%/}
cd "$(dirname "$0")/.."
check="after a clearing write at the edge of its event"

# Copy the sources with the old clearing write; the bench stays as it is
scripts/eco_source.sh "$out" tests/cases/counter_clear_wins.patch || exit 1
if diff -r -q rtl "$out/rtl" > /dev/null || ! diff -r -q tb "$out/tb" > /dev/null; then
  echo "bench clear case: the copy's rtl should differ from rtl and its tb equal tb" >&2
  exit 1
fi
echo "bench clear case: rtl with the old clearing write in $out, run test=errors"

# Run the errors test alone under a copy of the sign-off configuration
python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = ["+test=errors"]; json.dump(design, open(sys.argv[1], "w"), indent=2)' "$out/design.json"
if ! grep -q '^design = "design.json"$' signoff/cell_switch.toml; then
  echo "bench clear case: signoff/cell_switch.toml does not name design.json" >&2
  exit 1
fi
sed "s|^design = \"design.json\"$|design = \"$out/design.json\"|" signoff/cell_switch.toml > "$out/cell_switch.toml"
if signoff run "$out/cell_switch.toml" --only bench --out "$out/out" > "$out/signoff.log" 2>&1; then
  echo "bench clear case: bench passed on the old clearing write, a failure was expected"
  exit 1
fi
grep -E '^(PASS|FAIL) ' "$out/signoff.log"

# Expect the failure on the new check
if grep -q "$check" "$out"/out/bench/run.*.log; then
  echo "bench clear case: bench failed as expected, on the new check"
  grep -h -e "$check" -e "^BENCH" "$out"/out/bench/run.*.log
  exit 0
fi
echo "bench clear case: bench failed, but not on the new check, see $out/out/bench"
grep -h -m 5 "ERROR" "$out"/out/bench/run.*.log
exit 1
