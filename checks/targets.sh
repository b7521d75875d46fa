#!/bin/sh
# usage: targets.sh OUT
set -u
cd "$(dirname "$0")/.." || exit 1
out=$1
mkdir -p "$out" || exit 1
: > "$out/summary.txt"

# each part prints pass or FAIL lines and must print at least one
run_part() {
  part=$1
  shift
  "$@" > "$out/$part.log" 2>&1
  status=$?
  grep -E '^(pass|FAIL) ' "$out/$part.log" | tee -a "$out/summary.txt"
  if ! grep -qE '^(pass|FAIL) ' "$out/$part.log"; then
    echo "FAIL  $part                no verdict, see $out/$part.log" | tee -a "$out/summary.txt"
  elif [ $status -ne 0 ] && ! grep -q '^FAIL ' "$out/$part.log"; then
    echo "FAIL  $part                exit status $status, see $out/$part.log" | tee -a "$out/summary.txt"
  fi
}

# clock insertion and skew, both levels linked flat
run_part flat_clock env REPORT="$out/flat_clock.rpt" $PNR checks/flat_clock.tcl

# threshold flavours, outline, utilization, channels and routing layers of each level
run_part layout_port env LEVEL=dmig_port LAYOUT="$PORT_DIR/final.def" LEFS="$TECH_LEF $CELL_LEFS $PORT_MACRO_LEFS" \
  ASPECT=$PORT_ASPECT UTILIZATION_PCT=$PORT_UTILIZATION_PCT UTILIZATION_TOLERANCE_PCT=$PORT_UTILIZATION_TOLERANCE_PCT \
  SIGNAL_TOP_LAYER=$PORT_TOP_LAYER TOP_LAYER=$PORT_TOP_LAYER $PNR checks/layout_targets.tcl
run_part layout_top env LEVEL=dmig_top LAYOUT="$TOP_DIR/final.def" LEFS="$TECH_LEF $CELL_LEFS $TOP_MACRO_LEFS $PORT_DIR/final.lef" \
  ASPECT=$TOP_ASPECT CHANNEL_MAX_UM=$CHANNEL_MAX_UM PARTITION=dmig_port PARTITIONS=4 \
  SIGNAL_TOP_LAYER=$TOP_SIGNAL_LAYER TOP_LAYER=$TOP_SUPPLY_LAYER $PNR checks/layout_targets.tcl

# static drop per rail, the partition's and the top's added
run_part ir_drop python3 checks/ir_drop.py $IR_REPORTS

echo "note  commit_latency         held by the assertions commit_answered and commit_together in rtl/top/dmig_broadcast.sv, not checked here"
passed=$(grep -c '^pass ' "$out/summary.txt")
failed=$(grep -c '^FAIL ' "$out/summary.txt")
echo "targets: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
