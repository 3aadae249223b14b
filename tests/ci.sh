#!/usr/bin/env bash
# continuous integration: every step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."
BUILD="${BUILD:-build}"
THREADS="${THREADS:-8}"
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

step "slice sign-off lock, design and bench" signoff run signoff/sac_slice.toml --only "${SLICE_CHECKS:-lock,design,bench}" -j 4 --out "$BUILD/signoff/ci_slice"
step "top sign-off lock, design and bench" signoff run signoff/sac_top.toml --only "${TOP_CHECKS:-lock,design,bench}" -j 4 --out "$BUILD/signoff/ci_top"
step "slice through global placement" make BUILD="$BUILD" THREADS="$THREADS" slice-ci
step "slice floorplan and scan targets" make BUILD="$BUILD" THREADS="$THREADS" check-floorplan
step "slice placed netlist against the RTL" make BUILD="$BUILD" THREADS="$THREADS" equivalence
step "top through placement, with every slice view" make BUILD="$BUILD" THREADS="$THREADS" slice top
step "top floorplan and scan targets" make BUILD="$BUILD" THREADS="$THREADS" check-floorplan-top
step "slice early constraint checks" signoff run signoff/sac_slice.toml --early "$BUILD/sac_slice/4_global_place.def" -j 4 --out "$BUILD/signoff/ci_slice_early"
step "top early constraint checks" signoff run signoff/sac_top.toml --early "$BUILD/sac_top/4_global_place.def" -j 4 --out "$BUILD/signoff/ci_top_early"

if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
