#!/usr/bin/env bash
# Combined drop test

set -u

here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../tests/cases
python=${CHECK_PYTHON:-python3}
failed=0

# Run the script and compare its exit status and a line of its output
expect() {
  local wanted_status=$1 wanted_line=$2
  shift 2
  echo "test: combined_drop.py $*"
  local output status
  output=$("$python" "$here/combined_drop.py" "$@" 2>&1)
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

report=$cases/combined_tile_report.json
expect 0 "PASS VSS: tile 0.896% + top 0.857% at tile 5's pins (6.00 mV) = 1.753%" \
  --tile-report "$report" --top-ir "$cases/combined_within"
expect 1 "FAIL VDD: tile 0.877% + top 2.857% at tile 5's pins (20.00 mV) = 3.734%" \
  --tile-report "$report" --top-ir "$cases/combined_over"
expect 2 "holds no VDD point of tiles [7]" \
  --tile-report "$report" --top-ir "$cases/combined_missing_tile"
expect 2 "ERROR $cases/combined_tile_report_no_ir.json holds no ir check" \
  --tile-report "$cases/combined_tile_report_no_ir.json" --top-ir "$cases/combined_within"

if [ "$failed" -gt 0 ]; then
  echo "test: combined drop test FAILED with $failed failures"
  exit 1
fi
echo "test: combined drop test passed"
