#!/bin/sh
# usage: tests/bench_extra/run.sh RTL OUT
# Directed tests of the top that are not in the sign-off bench. Each patch here
# adds one test to a copy of tb/dmig_tb.sv and is named after it; the copy runs
# that test alone on the RTL in RTL (rtl for the design as built). A run passes
# only with the bench's own PASS line at its end; an exit status other than 0,
# a missing verdict or a time-out fails it.

set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL OUT"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd) || exit 1
rtl=$(cd "$1" && pwd) || exit 1
mkdir -p "$2" || exit 1
out=$(cd "$2" && pwd) || exit 1
cd "$root" || exit 1

sim=${RTL_SIM:-tools/hooks/rtl_sim}
if [ ! -x "$sim" ]; then
  echo "bench-extra FAIL: no simulator hook at $sim"
  exit 1
fi

patches=$(ls tests/bench_extra/*.patch 2>/dev/null)
if [ -z "$patches" ]; then
  echo "bench-extra FAIL: no test patches in tests/bench_extra"
  exit 1
fi

failures=0
for patch in $patches; do
  test=$(basename "$patch" .patch)
  work=$out/$test
  rm -rf "$work" && mkdir -p "$work" && cp -r tb "$work/" || exit 1
  if ! patch -s -d "$work" -p1 < "$patch"; then
    echo "bench-extra FAIL: $patch does not apply to tb/dmig_tb.sv"
    failures=$((failures + 1))
    continue
  fi
  list=$work/files.f
  ls "$rtl"/common/*.sv "$rtl"/port/*.sv "$rtl"/top/*.sv > "$list" || exit 1
  ls sim/macros/*.sv sim/cells/*.sv >> "$list" || exit 1
  for file in dmig_tb_env dmig_device_memory dmig_ref_model dmig_host_agent \
              dmig_fabric_responder dmig_memory_responder dmig_tb; do
    echo "$work/tb/$file.sv" >> "$list"
  done
  log=$work/run.log
  timeout 600 "$sim" "$list" dmig_tb +test=$test +period_ns=1 > "$log" 2>&1
  status=$?
  verdict=$(tail -n 5 "$log" | grep -E "^BENCH (PASS|FAIL)" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "bench-extra $test pass"
  else
    echo "bench-extra $test FAIL: exit status $status, verdict '${verdict:-none}', see $log"
    grep -m 5 "ERROR" "$log"
    failures=$((failures + 1))
  fi
done

[ "$failures" -eq 0 ]
