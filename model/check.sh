#!/bin/bash
set -u

# expect is "pass" or the error text that the variant must report, and the
# remaining arguments override constants of the model (NAME=VALUE)

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_BUILD:-build/model}/$name
mkdir -p "$out" || exit 1

# constants are overridden in a copy of the model
cp "$model" "$out/$name.m" || exit 1
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " "$out/$name.m"; then
    echo "$name: no constant $key in $model"
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$out/$name.m"
done

rumur --threads 4 --deadlock-detection stuttering "$out/$name.m" -o "$out/$name.c" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 124 ]; then
  echo "$name: time-out after 300 s"
  exit 1
fi

states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
if [ -z "$states" ]; then
  echo "$name: no state count in $out/$name.log (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL, $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^\s*//')"
    exit 1
  fi
  echo "$name: pass, $states in $seconds s"
else
  if grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL, expected \"$expect\" but no error was found"
    exit 1
  fi
  if ! grep -A2 'error trace for' "$out/$name.log" | grep -qF "$expect"; then
    echo "$name: FAIL, expected \"$expect\", found: $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^\s*//')"
    exit 1
  fi
  echo "$name: counterexample as expected ($expect), $states in $seconds s"
fi
