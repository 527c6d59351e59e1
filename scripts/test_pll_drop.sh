#!/usr/bin/env bash
# PLL supply drop test

set -u

here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../tests/cases
python=${CHECK_PYTHON:-python3}
failed=0

# Run the script and compare its exit status and verdict line
expect() {
  local wanted_status=$1 wanted_line=$2
  shift 2
  echo "test: pll_drop.py $*"
  local output status
  output=$("$python" "$here/pll_drop.py" "$@" 2>&1)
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

expect 1 "FAIL VDD_PLL drops 15.30 mV, 2.186% of 0.7 V, above the 2.0% limit" "$cases/pll_drop_over.csv"
expect 0 "PASS VDD_PLL drops 5.30 mV, 0.757% of 0.7 V" "$cases/pll_drop_within.csv"
expect 2 "ERROR $cases/pll_drop_no_points.csv holds no VDD_PLL points" "$cases/pll_drop_no_points.csv"
expect 2 "ERROR $cases/no_such_run/VDD_PLL.voltage.csv does not exist" "$cases/no_such_run/VDD_PLL.voltage.csv"

if [ "$failed" -gt 0 ]; then
  echo "test: PLL drop test FAILED with $failed failures"
  exit 1
fi
echo "test: PLL drop test passed"
