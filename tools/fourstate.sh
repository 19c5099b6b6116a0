#!/usr/bin/env bash
# Four-state simulation of the whole RTL in Poppy: no control output may be unknown after reset
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl_dir="$root/rtl"
out_dir="$root/build/fourstate"

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir="$(cd "$2" && pwd)"; shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL: $*" >&2
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not on PATH"

# Sources
# The package goes first. A glob that matches nothing stays literal and is caught below.
files=("$rtl_dir/l1d_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/l1d_pkg.sv" ] || files+=("$file")
done
files+=("$root"/tb/sram/*.sv "$root"/tb/cells/*.sv "$root/tests/cases/fourstate_tb.sv")

for file in "${files[@]}" "$rtl_dir/fantail_l1d.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# Run
mkdir -p "$out_dir"
log="$out_dir/fourstate.log"
status=0
timeout 900 poppy sim --timescale 1ns/1ps --top fourstate_tb --seed 1 --threads 4 --build-threads 4 \
  "${files[@]}" >"$log" 2>&1 || status=$?

# Verdict
if [ "$status" -eq 124 ]; then
  fail "poppy timed out after 900 s (log $log)"
fi
if grep -q "FOURSTATE FAIL" "$log" || [ "$status" -ne 0 ]; then
  grep -iE "error|FOURSTATE" "$log" | grep -v "Scope:" | head -12 >&2 || true
  fail "poppy exited with $status (log $log)"
fi
grep -q "^FOURSTATE PASS" "$log" || fail "no pass line in $log"

grep -E "^responses" "$log" || true
echo "FOURSTATE PASS"
