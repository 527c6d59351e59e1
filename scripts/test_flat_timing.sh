#!/usr/bin/env bash
# Flat timing test: a tile net slowed in a copy of the tile's SPEF

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
python=${CHECK_PYTHON:-python3}
sta=${FIGURES_STA:-sta -no_init -no_splash -threads 4 -exit}
test_dir=${TEST_DIR:?TEST_DIR is not set}
tile_run=${FLAT_TILE_RUN:?FLAT_TILE_RUN is not set}
mkdir -p "$test_dir"
cd "$root"

# Pick a functional register in the tile and the net on its data input
netlist=$tile_run/layout/final.v
register=$(grep -o -m1 '\\u_core_port\.u_response_fifo\.out_data\[0\]\S*' "$netlist" | sed 's/^\\//')
net=$(awk -v name="\\\\$register" '$2 == name {found = 1} found && /\.D\(/ {sub(/.*\.D\(/, ""); sub(/\).*/, ""); print; exit}' "$netlist")
if [ -z "$register" ] || [ -z "$net" ]; then
  echo "test: ERROR no response FIFO register or data net found in $netlist"
  exit 2
fi
echo "test: slowing net $net on the data input of $register"

# Write the damaged copy
"$python" tests/cases/spef_slow_net.py "$tile_run/parasitics/SS.spef" "$test_dir/SS.spef" "$net" --add-pf 1.0 || exit 2

# Time it flat and expect the failure at that register
echo "test: flat timing, mode func at SS, with the damaged tile parasitics"
env FLAT_MODE=func FLAT_CORNER=SS FLAT_TILE_SPEF="$test_dir/SS.spef" FLAT_WORK="$test_dir/work" FLAT_OUT="$test_dir" \
  $sta scripts/flat_timing.tcl > "$test_dir/flat_timing.log" 2>&1
status=$?
grep -E '^flat timing: ' "$test_dir/flat_timing.log" | grep -v 'tile parasitics' | sed 's/^/    /'
grep -F "$register/D" "$test_dir/flat_timing.log" | head -3 | sed 's/^/    /'
if [ "$status" -ne 1 ]; then
  echo "test: FAIL exit status $status, 1 wanted"
  exit 1
fi
if ! grep -Fq "flat timing: FAIL negative slack in mode func at corner SS" "$test_dir/flat_timing.log"; then
  echo "test: FAIL no verdict line of negative slack"
  exit 1
fi
if ! grep -Fq "$register/D" "$test_dir/flat_timing.log"; then
  echo "test: FAIL the slowed register is not among the worst endpoints"
  exit 1
fi
echo "test: flat timing test passed"
