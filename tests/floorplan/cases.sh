#!/bin/bash
set -u
out=$1
shift
mkdir -p "$out"
passed=0
failed=0

run_case() {
  local name=$1 expect=$2 level=$3 def=$4 settings=$5 lefs=$6
  local log=$out/$name.log
  CHECK_LEVEL=$level CHECK_DEF=$def CHECK_SETTINGS=$settings CHECK_LEFS=$lefs $CHECK_COMMAND > "$log" 2>&1
  local status=$?
  local caught=0
  if [ $status -ne 0 ]; then
    if [ "$expect" = error ]; then
      grep -q '^floorplan check ' "$log" || caught=1
    else
      grep -q "^FAIL  $expect " "$log" && caught=1
    fi
  fi
  if [ $caught -eq 1 ]; then
    passed=$((passed + 1))
    echo "caught  $name ($expect): $(grep -m1 -E '^(FAIL|Error)' "$log")"
  else
    failed=$((failed + 1))
    echo "MISSED  $name (expected $expect, exit $status), see $log"
  fi
}

# a missing layout
run_case def_missing error dmig_port "$out/missing.def" "$PORT_SETTINGS" "$PORT_LEFS"

# each case edits the real layout or adds to the settings, and names the rule it breaks
for case_file in "$@"; do
  name=$(basename "${case_file%.*}")
  expect=$(sed -n '1s/^# expect \([a-z_]*\)$/\1/p' "$case_file")
  if [ -z "$expect" ]; then
    echo "MISSED  $name has no '# expect RULE' first line"
    failed=$((failed + 1))
    continue
  fi
  case $name in
    port_*) level=dmig_port def=$PORT_DEF settings=$PORT_SETTINGS lefs=$PORT_LEFS ;;
    top_*) level=dmig_top def=$TOP_DEF settings=$TOP_SETTINGS lefs=$TOP_LEFS ;;
    *) echo "MISSED  $name names no level"; failed=$((failed + 1)); continue ;;
  esac
  edited=$out/$name.def
  case $case_file in
    *.sed) sed -f "$case_file" "$def" > "$edited" || edited= ;;
    *.awk) awk -f "$case_file" "$def" > "$edited" || edited= ;;
    *.tcl) settings="$settings $case_file" edited=$def ;;
    *) edited= ;;
  esac
  if [ -z "$edited" ]; then
    echo "MISSED  $name could not be applied"
    failed=$((failed + 1))
    continue
  fi
  if [ "$edited" != "$def" ] && cmp -s "$edited" "$def"; then
    echo "MISSED  $name changed nothing in the layout"
    failed=$((failed + 1))
    continue
  fi
  run_case "$name" "$expect" "$level" "$edited" "$settings" "$lefs"
done

echo "floorplan cases: $passed caught, $failed missed"
[ $failed -eq 0 ]
