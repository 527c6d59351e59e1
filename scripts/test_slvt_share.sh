#!/usr/bin/env bash
# SLVT share test

set -u

here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../tests/cases
python=${CHECK_PYTHON:-python3}
failed=0

# Run the script and compare its exit status and verdict line
expect() {
  local wanted_status=$1 wanted_line=$2
  shift 2
  echo "test: slvt_share.py $*"
  local output status
  output=$("$python" "$here/slvt_share.py" "$@" 2>&1)
  status=$?
  printf '%s\n' "$output" | sed 's/^/    /'
  if [ "$status" -ne "$wanted_status" ]; then
    echo "test: FAIL exit status $status, $wanted_status wanted"
    failed=$((failed + 1))
  elif ! printf '%s\n' "$output" | grep -Fq -- "$wanted_line"; then
    echo "test: FAIL no line with '$wanted_line'"
    failed=$((failed + 1))
  else
    echo "test: as expected"
  fi
}

expect 0 "PASS 25.00% SLVT" "$cases/slvt_share_under.v"
expect 1 "FAIL 40.00% SLVT is above the 32% limit" "$cases/slvt_share_over.v"
expect 1 "FAIL 50.00% SLVT is above the 32% limit" "$cases/slvt_share_over.def"
expect 0 "PASS 18.18% SLVT" "$cases/slvt_share_block.def" --block "stash_tile=$cases/slvt_share_under.v"
expect 2 "ERROR masters that are neither kit cells nor known macros: MYSTERY_CELL (1)" "$cases/slvt_share_unknown.v"
expect 2 "ERROR no standard cells found" "$cases/slvt_share_no_cells.def"
expect 2 "ERROR" "$cases/no_such_netlist.v"

if [ "$failed" -gt 0 ]; then
  echo "test: SLVT share test FAILED with $failed failures"
  exit 1
fi
echo "test: SLVT share test passed"
