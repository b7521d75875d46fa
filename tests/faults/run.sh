#!/bin/sh
# usage: tests/faults/run.sh OUT [FAULT.sed...]
# One-line faults of the RTL that the top testbench must catch at the pins.
# Each .sed in tests/cases/faults names in its header the RTL file that it
# edits, the test that must catch it and a text that one of that test's own
# error lines must hold. The test must pass on rtl/ and fail with that line
# on the edited copy. A sed that changes nothing, a run without a verdict, a
# time-out or a failure without the expected line fails the check.

set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT [FAULT.sed...]"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd) || exit 1
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd) || exit 1
shift
cd "$root" || exit 1

sim=${RTL_SIM:-tools/hooks/rtl_sim}
if [ ! -x "$sim" ]; then
  echo "faults FAIL: no simulator hook at $sim"
  exit 1
fi

faults=${*:-$(ls tests/cases/faults/*.sed 2>/dev/null)}
if [ -z "$faults" ]; then
  echo "faults FAIL: no faults in tests/cases/faults"
  exit 1
fi

header() {
  sed -n "s/^# $1: //p" "$2" | head -n 1
}

write_list() {
  ls "$1"/common/*.sv "$1"/port/*.sv "$1"/top/*.sv > "$2" || return 1
  ls sim/macros/*.sv sim/cells/*.sv >> "$2" || return 1
  for file in dmig_tb_env dmig_device_memory dmig_ref_model dmig_host_agent \
              dmig_fabric_responder dmig_memory_responder dmig_tb; do
    echo "tb/$file.sv" >> "$2"
  done
}

# the error limit is raised so that the named check is reached after earlier errors
run_test() {
  timeout 600 "$sim" "$1" dmig_tb +test="$2" +period_ns=1 +error_limit=1000000 > "$3" 2>&1
  echo $?
}

failures=0
for fault in $faults; do
  name=$(basename "$fault" .sed)
  file=$(header file "$fault")
  test=$(header test "$fault")
  expect=$(header expect "$fault")
  if [ -z "$file" ] || [ -z "$test" ] || [ -z "$expect" ] || [ ! -f "rtl/$file" ]; then
    echo "faults $name FAIL: the header needs file, test and expect lines, and rtl/$file must exist"
    failures=$((failures + 1))
    continue
  fi
  work=$out/$name
  rm -rf "$work" && mkdir -p "$work" && cp -r rtl "$work/rtl" || exit 1
  if ! sed -i -f "$fault" "$work/rtl/$file" || cmp -s "rtl/$file" "$work/rtl/$file"; then
    echo "faults $name FAIL: $fault does not change rtl/$file"
    failures=$((failures + 1))
    continue
  fi
  write_list rtl "$work/good.f" && write_list "$work/rtl" "$work/bad.f" || exit 1

  status=$(run_test "$work/good.f" "$test" "$work/good.log")
  verdict=$(tail -n 5 "$work/good.log" | grep -E "^BENCH (PASS|FAIL)" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "faults $name FAIL: $test does not pass on rtl/ (exit status $status, verdict '${verdict:-none}'), see $work/good.log"
    failures=$((failures + 1))
    continue
  fi

  status=$(run_test "$work/bad.f" "$test" "$work/bad.log")
  verdict=$(tail -n 5 "$work/bad.log" | grep -E "^BENCH (PASS|FAIL)" | tail -n 1)
  if [ "$status" -eq 124 ] || [ -z "$verdict" ]; then
    echo "faults $name FAIL: the run on the faulty copy ended without a verdict (exit status $status), see $work/bad.log"
    failures=$((failures + 1))
  elif [ "$verdict" = "BENCH PASS" ]; then
    echo "faults $name FAIL: $test passes with the fault, see $work/bad.log"
    failures=$((failures + 1))
  elif ! grep "BENCH ERROR" "$work/bad.log" | grep -q -F -- "$expect"; then
    echo "faults $name FAIL: $test fails with the fault, but no error line holds '$expect', see $work/bad.log"
    failures=$((failures + 1))
  else
    echo "faults $name caught by $test: $(grep "BENCH ERROR" "$work/bad.log" | grep -F -m 1 -- "$expect")"
  fi
done

[ "$failures" -eq 0 ]
