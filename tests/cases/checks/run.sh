#!/bin/bash
# usage: run.sh OUT CASE...
set -u
cd "$(dirname "$0")/../../.." || exit 1
out=$1
shift
mkdir -p "$out" || exit 1
caught=0
missed=0

header() {
  sed -n "s/^# $1 //p" "$2"
}

for case_file in "$@"; do
  name=$(basename "${case_file%.*}")
  target=$(header target "$case_file")
  expect=$(header expect "$case_file")
  edited=$(header file "$case_file")
  removed=$(header remove "$case_file")
  settings=$(header env "$case_file")
  if [ -z "$target" ] || [ -z "$expect" ] || [ -z "$edited$removed$settings" ]; then
    echo "MISSED  $name lacks a target, an expect line, or an input to change"
    missed=$((missed + 1))
    continue
  fi

  # a copy of the build folders made of links, with the one input changed
  mirror=$out/$name/build
  rm -rf "$out/$name"
  for folder in dmig_port dmig_top signoff/dmig_port signoff/dmig_top signoff/dmig_port/drc signoff/dmig_top/drc; do
    [ -d "build/$folder" ] || continue
    mkdir -p "$mirror/$folder"
    for file in build/$folder/*; do
      [ -f "$file" ] && ln -s "$(realpath "$file")" "$mirror/$folder/"
    done
  done
  if [ -n "$edited" ]; then
    if [ ! -e "build/$edited" ]; then
      echo "MISSED  $name: build/$edited is missing"
      missed=$((missed + 1))
      continue
    fi
    rm -f "$mirror/$edited"
    sed -f "$case_file" "build/$edited" > "$mirror/$edited"
    if cmp -s "$mirror/$edited" "build/$edited"; then
      echo "MISSED  $name changed nothing in $edited"
      missed=$((missed + 1))
      continue
    fi
  fi
  if [ -n "$removed" ]; then
    rm -f "$mirror/$removed"
  fi

  log=$out/$name.log
  env $settings make --no-print-directory "$target" BUILD="$mirror" CHECKS="$out/$name/checks" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qF -- "$expect" "$log"; then
    caught=$((caught + 1))
    echo "caught  $name: $(grep -m1 -F -- "$expect" "$log")"
  else
    missed=$((missed + 1))
    echo "MISSED  $name (exit $status, expected '$expect'), see $log"
  fi
  rm -rf "$out/$name"
done

echo "check cases: $caught caught, $missed missed"
[ $missed -eq 0 ] && [ $caught -gt 0 ]
