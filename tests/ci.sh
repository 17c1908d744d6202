#!/usr/bin/env bash
# every step runs even when another fails; the last line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

step() {
  local name=$1
  shift
  if "$@" > "$log/$name.log" 2>&1; then
    # an open sign-off exits 0, so its verdict is shown beside the pass
    echo "PASS $name $(grep -h '^SIGNOFF' "$log/$name.log" | tail -1)"
    echo pass > "$log/$name.result"
  else
    echo "FAIL $name (see $log/$name.log)"
    tail -20 "$log/$name.log"
    echo fail > "$log/$name.result"
  fi
}

rm -f "$log"/*.result

# sign-off of the sources at both levels, first and without the flow steps
# beside them: a mutant whose set-aside analysis does not finish in time
# stays a survivor. The top's mutant 27 was set aside in run 27 and stayed a
# survivor in run 30 with other jobs running; the time limit is the likely
# cause, not a proven one (runs/runs.rst).
step signoff_lane signoff run signoff/bvh_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_bvh_lane &
step signoff_top signoff run signoff/flaxen_bvh.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_flaxen_bvh &
wait

# lane through global placement, then its checks
(
  step lane_flow make --no-print-directory ci-flow
  step floorplan_check make --no-print-directory floorplan-check
  step early_lane make --no-print-directory early-lane
) &

# top synthesis and its early checks
step early_top make --no-print-directory early-top &

step four_state make --no-print-directory four-state &
step random_start make --no-print-directory random-start &
step rtl_proofs make --no-print-directory rtl-proofs &
step reset_watch_proof make --no-print-directory reset-watch-proof &
step parity_rtl make --no-print-directory parity-rtl &

wait

passed=$(grep -l pass "$log"/*.result | wc -l)
failed=$(grep -l fail "$log"/*.result | wc -l)
expected=11
missing=$((expected - passed - failed))
if [ "$missing" -gt 0 ]; then
  echo "$missing steps left no result"
  failed=$((failed + missing))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
