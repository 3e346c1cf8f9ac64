#!/bin/bash
# Three lanes run side by side: the bench with its mutants and coverage, the slice flow with the
# checks that read its placement, and the top synthesis with its early sign-off and the slice's
# coverage. A failed step is reported and the rest still run. The last line counts the steps.
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
results=build/ci/results
: > $results
started=$SECONDS

# THREADS
# NUM_CORES is the whole share of a CI run. The two flow lanes share a quarter of it and the bench
# lane takes the rest. The slice synthesis maps the flat slice in one ABC process, so for its first
# ten minutes the slice lane needs one core and the top lane has the others. The slice flow keeps
# its quarter of threads, as before, so that its placement does not change.
cores=${NUM_CORES:-14}
flow_cores=$(( cores / 4 ))
[ $flow_cores -ge 1 ] || flow_cores=1
coverage_jobs=$(( flow_cores - 1 ))
[ $coverage_jobs -ge 1 ] || coverage_jobs=1
bench_jobs=$(( cores - flow_cores ))
[ $bench_jobs -ge 1 ] || bench_jobs=1
echo "=== $cores cores: $flow_cores for the flow lanes, $bench_jobs bench jobs"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures|ok|check_)" "build/ci/$name.log" | tail -n 20
  if [ $status -eq 0 ]; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo "PASS $name" >> $results
  else
    echo "FAIL $name after $((SECONDS - start)) s (last lines of build/ci/$name.log follow)"
    tail -n 25 "build/ci/$name.log"
    echo "FAIL $name" >> $results
  fi
}

# KIT
# Set up once here, so that the two flow lanes never write it at the same time.
step kit make kit

# SLICE LANE
# The early sign-off reads global placement, so it starts as soon as that is written. Beside it the
# placement is legalized for the floorplan check and the supply check, whose grid check needs every
# cell on its rails. Without a placed slice none of them is started, since each would rebuild the
# failed stage at the same time.
GPL=build/adm_slice/place/3_1_global_place.odb
LEGAL=build/adm_slice/place/3_1_legal.odb
slice_lane() {
  step slice_flow make global_place NUM_CORES=$flow_cores
  grep -q '^PASS slice_flow$' $results || return
  step slice_early make early CHECK_DB=$GPL > build/ci/slice_early.out &
  {
    step slice_floorplan make check-floorplan CHECK_DB=$LEGAL NUM_CORES=$flow_cores
    step slice_supply make check-supply CHECK_DB=$LEGAL
  } > build/ci/slice_legal.out &
  wait
  cat build/ci/slice_early.out build/ci/slice_legal.out
}

# TOP LANE
# The slice's bench is the top's, so only its coverage of the slice is run here. The flat timing
# check runs on its own small test chip, which needs only the kit.
top_lane() {
  step top_synth make top-synth TOP_CORES=$flow_cores
  step top_early make top-early
  step flat_timing_test make test-flat-timing
  step coverage_slice signoff run signoff/adm_slice.toml --only lock,design,coverage -j $coverage_jobs \
    --out build/ci/signoff_slice
}

echo "=== slice and top lanes in the background, reported at the end"
slice_lane > build/ci/slice_lane.out 2>&1 &
slice_job=$!
top_lane > build/ci/top_lane.out 2>&1 &
top_job=$!

# BENCH LANE
step lock signoff lock
step bench_top signoff run signoff/adm_top.toml --only lock,design,bench,mutants,coverage -j $bench_jobs --out build/ci/signoff_top

wait $slice_job
cat build/ci/slice_lane.out
wait $top_job
cat build/ci/top_lane.out

# A step that never reported counts as failed.
expected=11
passed=$(grep -c '^PASS' $results)
failed=$(grep -c '^FAIL' $results)
missing=$((expected - passed - failed))
echo "CI failures: $(grep '^FAIL' $results | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed, $missing missing, in $((SECONDS - started)) s"
[ "$failed" -eq 0 ] && [ "$missing" -eq 0 ]
