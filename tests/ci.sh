#!/usr/bin/env bash
# continuous integration: every step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."
BUILD="${BUILD:-build}"
THREADS="${THREADS:-4}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# The function checks of both levels run beside the layout steps, each at four jobs, and the
# two early checks beside each other, so that the run takes about as long as its longest part.
background() {
  local log="$1"
  shift
  "$@" > "$BUILD/$log.log" 2>&1
}
wait_for() {
  local status=0
  wait "$1" || status=$?
  cat "$BUILD/$2.log"
  return "$status"
}
mkdir -p "$BUILD"
background ci_slice_function signoff run signoff/sac_slice.toml --only "${SLICE_CHECKS:-lock,design,bench,coverage,mutants}" -j 4 \
  --out "$BUILD/signoff/ci_slice" &
slice_function=$!
background ci_top_function signoff run signoff/sac_top.toml --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" -j 4 \
  --out "$BUILD/signoff/ci_top" &
top_function=$!

step "slice through global placement" make BUILD="$BUILD" THREADS="$THREADS" slice-ci
step "slice floorplan and scan targets" make BUILD="$BUILD" THREADS="$THREADS" check-floorplan
step "slice placed netlist against the RTL" make BUILD="$BUILD" THREADS="$THREADS" equivalence
step "top through placement, with every slice view" make BUILD="$BUILD" THREADS="$THREADS" VIEW_STAGE=5_detail_place top-placed
step "top floorplan and scan targets" make BUILD="$BUILD" THREADS="$THREADS" VIEW_STAGE=5_detail_place check-floorplan-top

early() {
  signoff run "signoff/$1.toml" --early "$BUILD/$1/4_global_place.def" -j 4 --out "$BUILD/signoff/ci_$1_early"
}
background ci_sac_slice_early early sac_slice &
slice_early=$!
background ci_sac_top_early early sac_top &
top_early=$!
step "slice early constraint checks" wait_for "$slice_early" ci_sac_slice_early
step "top early constraint checks" wait_for "$top_early" ci_sac_top_early
step "slice sign-off lock, design, bench, coverage and mutants" wait_for "$slice_function" ci_slice_function
step "top sign-off lock, design, bench, coverage and mutants" wait_for "$top_function" ci_top_function

if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
