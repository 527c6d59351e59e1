#!/usr/bin/env bash
# Floorplan check test

set -u

level=${1:?usage: test_check_floorplan.sh tile|cluster}
: "${FLOORPLAN_DEF:?FLOORPLAN_DEF must name the placed DEF}"
: "${FLOORPLAN_LEFS:?FLOORPLAN_LEFS must list the LEF files}"
: "${FLOORPLAN_SETUP:?FLOORPLAN_SETUP must name the flow settings}"
tool=${CHECK_TOOL:-openroad -threads 2 -no_init -exit}
work=${TEST_DIR:-build/checks/test_$level}
here=$(cd "$(dirname "$0")" && pwd)
cases_dir=$here/../tests/cases
check=$here/check_floorplan.tcl
pending=${FLOORPLAN_PENDING:-$here/../signoff/pending}
export FLOORPLAN_LEVEL=$level
mkdir -p "$work"
failed=0

fail() {
  echo "test: FAIL $*"
  failed=$((failed + 1))
}

# Run the check on a DEF; the log goes to a file and its verdict lines to the screen
run_check() {
  local def=$1 log=$2
  FLOORPLAN_DEF=$def $tool "$check" > "$log" 2>&1
  local status=$?
  grep -E '^(floorplan check: (PASS|FAIL|ERROR)|scan chains:)' "$log" | sed 's/^/    /'
  return $status
}

# Hold a check log to the expected failures: each expected pattern must
# match a FAIL line, and each FAIL line must be expected
judge() {
  local name=$1 status=$2 log=$3 patterns=$4
  local before=$failed
  if [ "$status" -ne 1 ]; then
    fail "$name: the check exited $status, 1 wanted"
    return
  fi
  if [ ! -s "$patterns" ]; then
    fail "$name: no expected message given"
    return
  fi
  while IFS= read -r pattern; do
    if ! grep -Eq -- "$pattern" "$log"; then
      fail "$name: no line matches '$pattern'"
    fi
  done < "$patterns"
  while IFS= read -r line; do
    if ! printf '%s\n' "$line" | grep -Eqf "$patterns"; then
      fail "$name: unexpected failure: $line"
    fi
  done < <(grep '^floorplan check: FAIL ' "$log" | grep -v 'listed in signoff/pending as ')
  if [ "$failed" -eq "$before" ]; then
    echo "test: $name failed as expected"
  fi
}

# Copy the pending list without the rows of the given keys
pending_without() {
  local out=$1
  shift
  local keys
  keys=$(IFS='|'; echo "$*")
  grep -v -E "^($keys)[[:space:]]" "$pending" > "$out"
  [ -r "$pending" ]
}

# Good layout
echo "test: $level check on $FLOORPLAN_DEF"
if [ ! -r "$FLOORPLAN_DEF" ]; then
  fail "cannot read $FLOORPLAN_DEF"
  echo "test: $level floorplan check test FAILED with $failed failures"
  exit 1
fi
if run_check "$FLOORPLAN_DEF" "$work/good.log"; then
  echo "test: good layout passed"
else
  fail "the good layout does not pass (log $work/good.log)"
fi

# Damaged copies
cases=()
case $level in
  tile) cases+=(floorplan_tile_macro_turned floorplan_tile_pin_moved floorplan_tile_supply_strap_m7) ;;
  cluster) cases+=(floorplan_cluster_tile_turned floorplan_cluster_pll_blockage_removed floorplan_cluster_supply_strap_spine) ;;
  *) fail "unknown level $level"; exit 1 ;;
esac
if grep -q '^scan chains: not stitched yet' "$work/good.log"; then
  stitched=0
else
  stitched=1
  cases+=(floorplan_scan_chain_cut floorplan_scan_end_synchronizer)
fi

for name in "${cases[@]}"; do
  echo "test: case $name"
  damaged=$work/$name.def
  if ! DAMAGE_IN=$FLOORPLAN_DEF DAMAGE_OUT=$damaged $tool "$cases_dir/$name.tcl" > "$work/$name.damage.log" 2>&1; then
    fail "$name: damaging the copy failed (log $work/$name.damage.log)"
    continue
  fi
  grep '^damage:' "$work/$name.damage.log" | sed 's/^/    /'
  sed -n 's/^expect: //p' "$work/$name.damage.log" > "$work/$name.expect"
  case_pending=$pending
  dropped=$(sed -n 's/^pending: without //p' "$work/$name.damage.log")
  if [ -n "$dropped" ]; then
    case_pending=$work/$name.pending
    # shellcheck disable=SC2086
    pending_without "$case_pending" $dropped || fail "$name: cannot read $pending"
    echo "    pending list without $dropped"
  fi
  FLOORPLAN_PENDING=$case_pending run_check "$damaged" "$work/$name.log"
  judge "$name" $? "$work/$name.log" "$work/$name.expect"
done

# Listed supply-layers miss of the top: the good layout passes with the
# row and fails without it
if [ "$level" = cluster ]; then
  name=supply_layers_unlisted
  echo "test: case $name"
  if grep -q '^floorplan check: FAIL supply layers: .*listed in signoff/pending as supply_layers$' "$work/good.log"; then
    if grep -q '^floorplan check: PASSED with 1 listed miss' "$work/good.log"; then
      echo "test: good layout passed with its listed supply-layers miss"
    else
      fail "the good layout's listed miss is not reported in its verdict"
    fi
    pending_without "$work/$name.pending" supply_layers || fail "$name: cannot read $pending"
    echo '^floorplan check: FAIL supply layers: on layers not given to supply here: ' > "$work/$name.expect"
    FLOORPLAN_PENDING=$work/$name.pending run_check "$FLOORPLAN_DEF" "$work/$name.log"
    judge "$name" $? "$work/$name.log" "$work/$name.expect"
  elif grep -q '^supply_layers[[:space:]]' "$pending" 2>/dev/null; then
    fail "$name: the supply layers pass on the good layout, so the row supply_layers in $pending is stale"
  else
    echo "test: $name not run, the good layout's supply layers pass and no row is listed"
  fi
fi

# Unstitched chains where the chains are demanded
if [ "$stitched" -eq 0 ]; then
  name=chains_demanded
  echo "test: case $name"
  printf '%s\n' '^scan chains: not stitched yet' '^floorplan check: FAIL scan chains: no scan_in port reaches a scan flop' \
    > "$work/$name.expect"
  SCAN_CHAINS_EXPECTED=1 run_check "$FLOORPLAN_DEF" "$work/$name.log"
  judge "$name" $? "$work/$name.log" "$work/$name.expect"
fi

if [ "$failed" -gt 0 ]; then
  echo "test: $level floorplan check test FAILED with $failed failures"
  exit 1
fi
echo "test: $level floorplan check test passed"
