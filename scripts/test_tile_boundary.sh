#!/usr/bin/env bash
# Tile boundary test: tighter scan and scan enable budgets and a missing SPEF

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
sta=${FIGURES_STA:-sta -no_init -no_splash -threads 4 -exit}
test_dir=${TEST_DIR:?TEST_DIR is not set}
: "${BOUNDARY_TOP_RUN:?BOUNDARY_TOP_RUN is not set}"
mkdir -p "$test_dir"
cd "$root"

# Run one session at SS, in shift unless MODE names another, and keep its log
session() {
  local name=$1
  shift
  echo "test: $name"
  env "$@" BOUNDARY_MODE="${MODE:-shift}" BOUNDARY_CORNER=SS BOUNDARY_WORK="$test_dir/work" BOUNDARY_OUT="$test_dir/$name" \
    $sta scripts/tile_boundary.tcl > "$test_dir/$name.log" 2>&1
  status=$?
  grep -E '^tile boundary: (shift|capture|PASS|FAIL|ERROR)' "$test_dir/$name.log" | sed 's/^/    /'
}

failures=0
expect() {
  local name=$1 wanted=$2 line=$3
  if [ "$status" -ne "$wanted" ]; then
    echo "test: FAIL $name ended with exit $status, $wanted wanted"
    failures=$((failures + 1))
  elif ! grep -Eq "$line" "$test_dir/$name.log"; then
    echo "test: FAIL $name printed no line matching '$line'"
    failures=$((failures + 1))
  else
    echo "test: $name ended as expected (exit $status)"
  fi
}

# The scan budget as the tile's SDC gives it
session good
expect good 0 '^tile boundary: PASS mode shift at corner SS'

# Tighten the scan budget to 1 ns, which the tester's 2.0 ns alone exceeds
sed 's/^set scan_budget 6000$/set scan_budget 1000/' constraints/stash_tile/shift.sdc > "$test_dir/shift.sdc"
if ! grep -q '^set scan_budget 1000$' "$test_dir/shift.sdc"; then
  echo "test: ERROR no scan budget line found in constraints/stash_tile/shift.sdc"
  exit 2
fi
session tight BOUNDARY_TILE_SDC="$test_dir/shift.sdc"
expect tight 1 '^tile boundary: shift SS scan input: .* at most 1000 ps, .* FAIL$'

# Tighten the scan enable's capture budget to 1 ns, which the tester's 2.0 ns
# alone exceeds
sed 's/^set_input_delay {\*}\$outside -max 4000 \[get_ports scan_en\]$/set_input_delay {*}$outside -max 1000 [get_ports scan_en]/' \
  constraints/stash_tile/capture.sdc > "$test_dir/capture.sdc"
if ! grep -q 'max 1000 \[get_ports scan_en\]$' "$test_dir/capture.sdc"; then
  echo "test: ERROR no scan enable budget line found in constraints/stash_tile/capture.sdc"
  exit 2
fi
MODE=capture session capture_good
expect capture_good 0 '^tile boundary: PASS mode capture at corner SS'
MODE=capture session capture_tight BOUNDARY_TILE_SDC="$test_dir/capture.sdc"
expect capture_tight 1 '^tile boundary: capture SS scan enable input: .* at most 1000 ps, .* FAIL$'

# Point the session at a SPEF that does not exist
session no_spef BOUNDARY_TOP_SPEF="$test_dir/missing.spef"
expect no_spef 2 '^tile boundary: ERROR cannot read .*missing\.spef'

if [ "$failures" -ne 0 ]; then
  echo "test: tile boundary test failed, $failures cases"
  exit 1
fi
echo "test: tile boundary test passed"
