#!/usr/bin/env bash
# make signoff: the flow with its sign-off and own checks
# The flow's stages run one after the other; each check starts as soon as the stage that it reads is built. Every step
# runs, and the script fails at the end if any of them failed.
# Usage: scripts/signoff_all.sh BUILD (from make signoff, whose variables reach the sub-makes through MAKEFLAGS)
set -u
build=$1
make_=${MAKE:-make}
signoff_=${SIGNOFF:-signoff}
jobs_=${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS}
logs=$build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status
started=$(date +%s)

note() {
  echo "make signoff: $(date +%H:%M:%S), $(( ($(date +%s) - started) / 60 )) min: $*"
}

# Run make targets one after the other in the background, each to a log of its own, and write a status file
group() {
  local name=$1
  shift
  (
    for target in "$@"; do
      if $make_ --no-print-directory "$target" CHECK_DATABASE="$build/flow/results/asap7/cell_switch/base/3_place.odb" \
          > "$logs/$target.log" 2>&1; then
        echo "pass $target" >> "$logs/$name.status"
      else
        echo "fail $target" >> "$logs/$name.status"
      fi
    done
  ) &
  pids="$pids $!"
}

# One sign-off run in the background, then the same configuration's release bars
# Both verdicts are judged: only SIGNOFF PASS passes, since the bars fail while anything is open in signoff/pending.
signoff_run() {
  local config=$1
  (
    if $signoff_ run "signoff/$config.toml" $jobs_ --record --out "$build/signoff/$config" \
        > "$build/signoff_$config.log" 2>&1 && grep -qE "^SIGNOFF PASS" "$build/signoff_$config.log"; then
      echo "pass signoff:$config" > "$logs/signoff_$config.status"
    else
      echo "fail signoff:$config" > "$logs/signoff_$config.status"
    fi
    $signoff_ run "signoff/$config.toml" $jobs_ --release --out "$build/signoff/release_$config" \
      > "$build/release_$config.log" 2>&1
    if grep -qE "^SIGNOFF PASS" "$build/release_$config.log"; then
      echo "pass release:$config" > "$logs/release_$config.status"
    else
      echo "fail release:$config" > "$logs/release_$config.status"
    fi
  ) &
  pids="$pids $!"
}

flow_failed=""
stage() {
  note "$*"
  if ! $make_ --no-print-directory "$@"; then
    flow_failed="$flow_failed $*"
    return 1
  fi
}

pids=""
# Checks that need no layout: the mutant proofs, and the bench on two older behaviours
group early check-mutant-proofs check-bench-clear-case check-bench-flush-case

if stage place; then
  group placed check-floorplan check-floorplan-cases check-spares-cases
  if stage views; then
    note "the design is built; its sign-off and own checks start"
    signoff_run cell_switch
    group base check-eco-routed-cases check-scan check-xcheck check-simulation-cases check-views \
      check-targets check-targets-cases check-spares spare-picture
  fi
fi

note "waiting for the sign-off runs and own checks"
checks="check-mutant-proofs check-bench-clear-case check-bench-flush-case check-floorplan check-floorplan-cases
  check-spares-cases check-eco-routed-cases check-scan check-xcheck check-simulation-cases check-views check-targets
  check-targets-cases check-spares spare-picture"
for pid in $pids; do
  wait "$pid"
done

# Report
failed=""
if [ -f "$build/signoff_cell_switch.log" ]; then
  echo "== signoff of cell_switch"
  tail -40 "$build/signoff_cell_switch.log"
fi
for target in $checks; do
  echo "== own check $target"
  if [ -f "$logs/$target.log" ]; then tail -15 "$logs/$target.log"; else echo "(not run)"; fi
done
echo "== release bars of cell_switch"
grep -E "^SIGNOFF (PASS|FAIL)" "$build/release_cell_switch.log" 2>/dev/null || echo "(no verdict)"
for kind in signoff release; do
  status=$(cat "$logs/${kind}_cell_switch.status" 2>/dev/null || echo "fail $kind:cell_switch (not run)")
  case $status in pass*) ;; *) failed="$failed ${status#fail }";; esac
done
for target in $checks; do
  if ! cat "$logs"/*.status 2>/dev/null | grep -qx "pass $target"; then
    failed="$failed $target"
  fi
done
[ -n "$flow_failed" ] && failed="flow:$flow_failed$failed"
note "done"
if [ -n "$failed" ]; then
  echo "make signoff: failed: $failed"
  exit 1
fi
echo "make signoff: every step passed"
