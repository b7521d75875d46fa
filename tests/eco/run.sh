#!/bin/sh
# usage: tests/eco/run.sh PATCHED_RTL OUT
# The benches must pass on the patched RTL and reach their own FAIL line on the
# frozen RTL in rtl/. A run that ends without a verdict line counts as neither.

set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 PATCHED_RTL OUT"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd) || exit 1
patched=$(cd "$1" && pwd) || exit 1
mkdir -p "$2" || exit 1
out=$(cd "$2" && pwd) || exit 1
cd "$root" || exit 1

# a copy made as in the ECO holds rtl/ one level down
if [ -d "$patched/rtl/port" ]; then
  patched=$patched/rtl
fi
if [ ! -f "$patched/port/dmig_port_write_path.sv" ]; then
  echo "eco FAIL: no write path in $patched"
  exit 1
fi

sim=${RTL_SIM:-tools/hooks/rtl_sim}
if [ ! -x "$sim" ]; then
  echo "eco FAIL: no simulator hook at $sim"
  exit 1
fi

# file lists, with the partition's own list pointed at the chosen RTL
write_lists() {
  rtl=$1
  name=$2
  echo "$rtl/port/dmig_port_write_path.sv" > "$out/write_path_tb.$name.f"
  echo tests/eco/write_path_tb.sv >> "$out/write_path_tb.$name.f"
  sed "s#^rtl/#$rtl/#" tests/port/dmig_port.f > "$out/fill_commit_tb.$name.f"
  for file in sim/macros/fakeram_256x64.sv sim/macros/fakeram7_256x34.sv sim/cells/ICGx1_ASAP7_75t_R.sv \
              tests/eco/fill_commit_tb.sv; do
    echo "$file" >> "$out/fill_commit_tb.$name.f"
  done
  sed "s#tests/eco/fill_commit_tb.sv#tests/eco/fence_release_tb.sv#" "$out/fill_commit_tb.$name.f" > "$out/fence_release_tb.$name.f"
}

write_lists "$patched" patched || exit 1
write_lists "$root/rtl" frozen || exit 1

failures=0

for name in patched frozen; do
  for bench in write_path_tb fill_commit_tb fence_release_tb; do
    log=$out/$bench.$name.log
    timeout 60 "$sim" "$out/$bench.$name.f" "$bench" > "$log" 2>&1
    status=$?
    verdict=$(grep -E "^(PASS|FAIL) $bench" "$log" | tail -n 1)

    if [ "$name" = patched ]; then
      if [ "$status" -eq 0 ] && [ "${verdict%% *}" = PASS ]; then
        result=pass
      else
        result="FAIL: exit status $status, ${verdict:-no verdict line}, see $log"
        failures=$((failures + 1))
      fi
    else
      if [ "$status" -ne 0 ] && [ "${verdict%% *}" = FAIL ]; then
        result="caught: frozen RTL fails as expected"
      elif [ "${verdict%% *}" = PASS ]; then
        result="FAIL: the bench passes on the frozen RTL, see $log"
        failures=$((failures + 1))
      else
        result="FAIL: exit status $status, ${verdict:-no verdict line}, see $log"
        failures=$((failures + 1))
      fi
    fi
    printf '%-16s %-8s %s\n' "$bench" "$name" "$result"
  done
done

[ "$failures" -eq 0 ]
