#!/usr/bin/env bash
# Clock skew test: a tile leaf clock net slowed in a copy of the tile's SPEF

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
python=${CHECK_PYTHON:-python3}
sta=${FIGURES_STA:-sta -no_init -no_splash -threads 4 -exit}
test_dir=${TEST_DIR:?TEST_DIR is not set}
tile_run=${FLAT_TILE_RUN:?FLAT_TILE_RUN is not set}
mkdir -p "$test_dir"
cd "$root"

# Pick a leaf net of the tile's register tree and the registers it clocks
netlist=$tile_run/layout/final.v
net=$(grep -o -m1 'clknet_leaf_[0-9]*_clk' "$netlist")
if [ -z "$net" ]; then
  echo "test: ERROR no leaf clock net found in $netlist"
  exit 2
fi
grep -E "^ *[A-Za-z0-9_]+ +\S+ +\(\.CLK\($net\)" "$netlist" | awk '{print $2}' | sed 's/^\\//' > "$test_dir/sinks.txt"
echo "test: slowing leaf clock net $net, which clocks $(wc -l < "$test_dir/sinks.txt") registers"
if [ ! -s "$test_dir/sinks.txt" ]; then
  echo "test: ERROR no register on $net"
  exit 2
fi

# Write the damaged copy
"$python" tests/cases/spef_slow_net.py "$tile_run/parasitics/SS.spef" "$test_dir/SS.spef" "$net" --add-pf 1.0 || exit 2

# Measure the skew and expect the slowed registers to be the latest
echo "test: clock skew at SS with the damaged tile parasitics"
env FLAT_CORNER=SS FLAT_TILE_SPEF="$test_dir/SS.spef" FLAT_WORK="$test_dir/work" FLAT_OUT="$test_dir" \
  $sta scripts/clock_skew.tcl > "$test_dir/clock_skew.log" 2>&1
status=$?
grep -E '^clock skew: ' "$test_dir/clock_skew.log" | grep -v 'tile parasitics' | sed 's/^/    /'
verdict=$(grep -E '^clock skew: (PASS|FAIL) ' "$test_dir/clock_skew.log")
if [ "$status" -ne 1 ]; then
  echo "test: FAIL exit status $status, 1 wanted"
  exit 1
fi
if ! printf '%s\n' "$verdict" | grep -q "^clock skew: FAIL .*above the 120 ps limit"; then
  echo "test: FAIL no verdict line of excess skew"
  exit 1
fi
latest=$(printf '%s\n' "$verdict" | sed -n 's/.* and \(\S*\) (.*/\1/p')
if ! grep -Fxq "$(printf '%s\n' "$latest" | sed 's|^[^/]*/||; s|/[^/]*$||')" "$test_dir/sinks.txt"; then
  echo "test: FAIL the latest sink $latest is not on the slowed net"
  exit 1
fi
echo "test: clock skew test passed"
