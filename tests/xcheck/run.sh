#!/bin/sh
# Four-state run of dmig_top. It fails when a control output is unknown after
# reset, and also when the run cannot be made or does not reach its end.
# The simulator is started through the hook named by FOUR_STATE_SIM, which
# takes a file list, the top module, a seed and plusargs.

set -u
cd "$(dirname "$0")/../.." || exit 1

work=build/xcheck
mkdir -p "$work" || exit 1

list=$work/files.f
if [ $# -ge 1 ]; then
  cp "$1" "$list" || exit 1
else
  ls rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv sim/macros/*.sv sim/cells/*.sv > "$list" || exit 1
  for file in dmig_tb_env dmig_device_memory dmig_ref_model dmig_host_agent \
              dmig_fabric_responder dmig_memory_responder dmig_tb; do
    echo "tb/$file.sv" >> "$list"
  done
fi

sim=${FOUR_STATE_SIM:-tools/four_state_sim}
if [ ! -x "$sim" ]; then
  echo "xcheck FAIL: no simulator hook at $sim"
  exit 1
fi

log=$work/run.log
"$sim" "$list" dmig_tb 1 +test=xcheck +period_ns=1 +error_limit=1000000 > "$log" 2>&1
status=$?

unknown=$(grep -c "control output unknown" "$log")
if [ "$status" -ne 0 ]; then
  echo "xcheck FAIL: simulator exit status $status, see $log"
  exit 1
fi
if ! grep -q "^FIGURE cycles" "$log" || ! tail -n 5 "$log" | grep -q "^BENCH \(PASS\|FAIL\)"; then
  echo "xcheck FAIL: the run did not reach its end, see $log"
  exit 1
fi
if [ "$unknown" -ne 0 ]; then
  echo "xcheck FAIL: $unknown edges with an unknown control output, see $log"
  grep -m 10 "control output unknown" "$log"
  exit 1
fi

cycles=$(grep '^FIGURE cycles' "$log" | tail -n 1 | cut -d' ' -f3)
others=$(grep -c "BENCH ERROR" "$log")
echo "xcheck PASS: no unknown control output in $cycles cycles ($others other bench errors, judged by the bench runs)"
