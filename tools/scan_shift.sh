#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Poppy, with the kit's cell models
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="$root/build/flow/final/fantail_l1d.v"
out_dir="$root/build/scan_shift"
cell_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -f "$netlist" ] || fail "missing netlist $netlist"
combinational=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020)
sequential=SEQ_RVT_TT_220101
for name in "${combinational[@]}" "$sequential"; do
  [ -f "$cell_dir/asap7sc7p5t_$name.v" ] || fail "missing cell models asap7sc7p5t_$name.v in $cell_dir"
done
sram_models=("$root/tb/sram/fakeram_256x128.sv" "$root/tb/sram/fakeram7_128x64.sv")
for file in "${sram_models[@]}" "$root/tests/cases/scan_shift_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out_dir"
log="$out_dir/scan_shift.log"

# Cell models for LVT and SLVT
# The kit ships RVT models only, with the same function in every flavor, so run-time copies take the netlist's
# suffixes. The UDPs stand in two of the files and are kept once. Zero-delay clock buffers let a flop behind a
# deeper branch take its neighbour's new value in the same edge, so the flop outputs get 20 ps of delay.
models="$out_dir/cells.v"
awk '/^primitive/,/^endprimitive/' "$cell_dir/asap7sc7p5t_$sequential.v" > "$models"
strip_udps() { awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' "$1"; }
for flavor in L SL; do
  strip_udps "$cell_dir/asap7sc7p5t_$sequential.v" \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' \
    >> "$models"
  for name in "${combinational[@]}"; do
    strip_udps "$cell_dir/asap7sc7p5t_$name.v" | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" >> "$models"
  done
done
grep -q 'buf #0.02 (QN' "$models" || fail "no flop output found to delay in the cell models"

# Chains
chains="$out_dir/chains.txt"
python3 "$root/scripts/scan_chains.py" "$netlist" > "$chains" || fail "chain trace failed on $netlist"
plusargs=()
while read -r word chain word_length length word_inversions inversions; do
  [ "$word" = chain ] || continue
  plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
done < "$chains"
[ "${#plusargs[@]}" -eq 16 ] || fail "the trace gave $((${#plusargs[@]} / 2)) chains, expected 8"

# Run
status=0
timeout 1200 poppy sim --timescale 1ns/10ps --top scan_shift_tb --seed 1 --threads 4 --build-threads 4 \
  -notimingchecks "$models" "${sram_models[@]}" "$netlist" "$root/tests/cases/scan_shift_tb.sv" \
  "${plusargs[@]}" > "$log" 2>&1 || status=$?

# Verdict
if [ "$status" -eq 124 ]; then
  fail "poppy timed out after 1200 s (log $log)"
fi
if [ "$status" -ne 0 ] || grep -q "SCAN SHIFT FAIL" "$log"; then
  grep -E "mismatch|FAIL|rror" "$log" | head -12 >&2 || true
  fail "poppy exited with $status (log $log)"
fi
grep -q "^SCAN SHIFT PASS" "$log" || fail "no pass line in $log"
grep -E "^chain" "$log"
echo "SCAN SHIFT PASS"
