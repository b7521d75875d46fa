#!/bin/sh
# usage: scan_shift.sh LEVEL NETLIST CHAIN_REPORT OUT [BLOCK=NETLIST=CHAIN_REPORT]
set -u
cd "$(dirname "$0")/.." || exit 1

level=$1
netlist=$2
report=$3
out=$4
shift 4

fail() {
  echo "scan shift $level FAIL: $*"
  exit 1
}

cells=${CELL_MODELS:-}
sim=${NETLIST_SIM:-tools/hooks/netlist_sim}
[ -n "$cells" ] && [ -d "$cells" ] || fail "no cell model folder (CELL_MODELS)"
[ -x "$sim" ] || fail "no simulator hook at $sim"
for input in "$netlist" "$report"; do
  [ -r "$input" ] || fail "missing $input"
done
for block in "$@"; do
  for input in $(echo "$block" | cut -d= -f2-3 | tr = ' '); do
    [ -r "$input" ] || fail "missing $input"
  done
done
mkdir -p "$out" || exit 1

# chains traced in the netlists, fill and taps stripped
blocks=""
for block in "$@"; do
  blocks="$blocks --block $block"
done
python3 checks/scan_chains.py --level "$level" --netlist "$netlist" --report "$report" --out "$out" $blocks > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || fail "the chains could not be traced"
chains=$(grep -c '^chain ' "$out/chains.log")

# the kit models its cells in one threshold flavour only, so the others are renamed copies
models=$out/cells
mkdir -p "$models" || exit 1
: > "$out/files.f"
for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  [ -r "$file" ] || fail "no cell models in $cells"
  echo "$file" >> "$out/files.f"
  for flavour in L SL; do
    copy=$models/$(basename "$file" .v)_$flavour.v
    awk -v flavour="$flavour" '
      /^primitive/ { skip = 1 }
      skip { if (/^endprimitive/) skip = 0; next }
      /^module / { sub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour) }
      { print }' "$file" > "$copy" || exit 1
    echo "$copy" >> "$out/files.f"
  done
done
ls sim/macros/*.sv >> "$out/files.f" || fail "no macro models in sim/macros"
for block in "$@"; do
  echo "$out/${block%%=*}.v" >> "$out/files.f"
done
printf '%s\n' "$out/$level.v" "$out/scan_dut.sv" "+incdir+$out" checks/scan_shift_tb.sv >> "$out/files.f"

"$sim" "$out/files.f" scan_shift_tb +seed=${SCAN_SEED:-1} > "$out/sim.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$out/sim.log"
[ $status -eq 0 ] || fail "simulator exit status $status, see $out/sim.log"
reported=$(grep -c '^chain .* mismatches ' "$out/sim.log")
[ "$reported" -eq "$chains" ] || fail "$reported chains simulated of $chains traced, see $out/sim.log"
grep -q "^SCAN PASS $level:" "$out/sim.log" || fail "see $out/sim.log"
echo "scan shift $level PASS: $chains chains"
