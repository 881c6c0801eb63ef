#!/bin/bash
# Routed ECO on its bad inputs

set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/eco_routed_cases.sh ROUTED_DATABASE OUTPUT_FOLDER [SPEF]" >&2
  exit 2
fi

database=$(realpath "$1")
out=$(realpath -m "$2")
spef=${3:+$(realpath "$3")}
root=$(dirname "$(dirname "$(realpath "$0")")")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# Each case forces swaps after the stage's own choice. The stage runs as the flow runs it, and must then fail its
# checks and leave its output unwritten. A crash or a session that cannot load does not count as the expected
# failure.
failed=0
for case in "$root"/tests/cases/eco_routed_*.tcl; do
  name=$(basename "$case" .tcl)
  log=$out/$name.log
  echo "== case $name"
  rm -f "$out/$name.odb"
  make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$out/$name" NUM_CORES=1 \
    run RUN_SCRIPT="$root/flow/eco_routed.tcl" RUN_LOG_NAME_STEM=eco_routed \
    ECO_ROUTED_EDIT="$case" ECO_ROUTED_INPUT="$database" ECO_ROUTED_OUTPUT="$out/$name.odb" \
    ECO_ROUTED_WORK="$out/$name/eco_routed" ECO_ROUTED_SPEF="$spef" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "case $name: the stage passed, a failure was expected"
    failed=1
  elif [ -e "$out/$name.odb" ] || ! grep -q '^EDIT' "$log" || ! grep -q '^FAIL ' "$log"; then
    echo "case $name: the stage stopped without failing a check, see $log"
    tail -3 "$log"
    failed=1
  else
    echo "case $name: the stage failed as expected"
    grep -E '^(EDIT|FAIL)' "$log"
  fi
done
exit $failed
