#!/usr/bin/env bash
# Idle power test: the tiles kept awake through a copy of the idle window

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
python=${CHECK_PYTHON:-python3}
sta=${FIGURES_STA:-sta -no_init -no_splash -threads 4 -exit}
test_dir=${TEST_DIR:?TEST_DIR is not set}
windows=${POWER_SIM_DIR:?POWER_SIM_DIR is not set}
scope=${POWER_SIM_SCOPE:?POWER_SIM_SCOPE is not set}
top_run=${FLAT_TOP_RUN:?FLAT_TOP_RUN is not set}
tile_run=${FLAT_TILE_RUN:?FLAT_TILE_RUN is not set}
mkdir -p "$test_dir"
cd "$root"

# Write the damaged idle window and both windows' pin activity
"$python" tests/cases/saif_tiles_awake.py "$windows/idle.saif" "$windows/load.saif" "$test_dir/idle.saif" || exit 2
for window in idle load; do
  source=$windows/$window.saif
  [ "$window" = idle ] && source=$test_dir/idle.saif
  "$python" scripts/saif_pins.py --netlist "$top_run/layout/final.v" --netlist "$tile_run/layout/final.v" \
    --top stash_cluster --scope "$scope" --saif "$source" --output "$test_dir/$window.pins.saif" || exit 2
done

# Measure and expect the idle figure over its limit
echo "test: idle power with the tiles awake in the idle window"
env FLAT_CORNER=TT FLAT_WORK="$test_dir/work" POWER_OUT="$test_dir" POWER_SCOPE="${scope//./\/}" \
  POWER_IDLE_SAIF="$test_dir/idle.pins.saif" POWER_LOAD_SAIF="$test_dir/load.pins.saif" \
  $sta scripts/idle_power.tcl > "$test_dir/idle_power.log" 2>&1
status=$?
grep -E '^idle power: ' "$test_dir/idle_power.log" | grep -v 'tile parasitics' | sed 's/^/    /'
if [ "$status" -ne 1 ]; then
  echo "test: FAIL exit status $status, 1 wanted"
  exit 1
fi
if ! grep -Eq '^idle power: FAIL idle standard-cell power .* above the 15% limit' "$test_dir/idle_power.log"; then
  echo "test: FAIL no verdict line of excess idle power"
  exit 1
fi
echo "test: idle power test passed"
