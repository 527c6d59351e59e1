#!/usr/bin/env bash
# Hand-off check test

set -u

here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
failed=0

# Copy the hand-off folder with links, then damage one item
damaged() {
  rm -rf "$TEST_DIR/$1"
  mkdir -p "$TEST_DIR/$1"
  cp -rs "$(cd "$HANDOFF" && pwd)/." "$TEST_DIR/$1/"
  local item=$TEST_DIR/$1/$2
  cp --remove-destination "$(readlink -f "$item")" "$item"
  sed -i "$3" "$item"
}

# Run the check and compare its exit status and a line of its output
expect() {
  local wanted_status=$1 wanted_line=$2 folder=$3
  echo "test: handoff_check.py on $folder"
  local output status
  output=$("$python" "$here/handoff_check.py" --handoff "$folder" --tile-run "$TILE_RUN" --top-run "$TOP_RUN" 2>&1)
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

expect 0 "handoff: PASS" "$HANDOFF"
damaged wider_lef stash_tile/stash_tile.lef 's/^  SIZE \([0-9.]*\) BY/  SIZE 300.000 BY/'
expect 1 "DIFFERENT outline" "$TEST_DIR/wider_lef"
damaged lost_pin stash_tile/stash_tile_fast.lib '0,/pin("link_up")/s//pin("link_down")/'
expect 1 "DIFFERENT pins" "$TEST_DIR/lost_pin"

if [ "$failed" -gt 0 ]; then
  echo "test: hand-off check test FAILED with $failed failures"
  exit 1
fi
echo "test: hand-off check test passed"
