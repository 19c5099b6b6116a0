#!/usr/bin/env bash
# Every bench run of a design description in Poppy, four-state, with one line of result per run
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
design="$root/design.json"
out_dir="$root/build/bench_sim"
extra=""

while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"; shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    --extra) extra="$2"; shift 2 ;;
    *) echo "usage: $0 [--design JSON] [--out DIR] [--extra PLUSARGS]" >&2; exit 2 ;;
  esac
done

command -v poppy >/dev/null || { echo "BENCH_SIM FAIL: poppy is not on PATH" >&2; exit 1; }

# Sources and runs from the design description, paths taken from the project's root
mkdir -p "$out_dir"
list="$out_dir/files.f"
runs="$out_dir/runs.txt"
python3 - "$design" "$root" "$list" "$runs" <<'EOF'
import json, pathlib, sys
design, root, list_file, runs_file = sys.argv[1:]
data = json.load(open(design))
root = pathlib.Path(root)
files = list(data["files"])
files += sorted(str(path.relative_to(root)) for path in (root / "tb" / "sram").glob("*.sv"))
files += sorted(str(path.relative_to(root)) for path in (root / "tb" / "cells").glob("*.sv"))
files += data["bench"]["files"]
for name in files:
    if not (root / name).is_file():
        sys.exit(f"BENCH_SIM FAIL: missing {name}")
pathlib.Path(list_file).write_text("".join(f"{root / name}\n" for name in files))
period = data["clocks"][0]["period_ns"]
lines = [f"{data['bench']['top']}\t{data['bench'].get('timescale') or '1ns/1ps'}\t{args} +period_ns={period}\n"
         for args in data["bench"]["plusargs"]]
pathlib.Path(runs_file).write_text("".join(lines))
EOF

# Runs
passed=0
failed=0
printf "%-44s %-6s %9s %8s\n" "run" "result" "cycles" "seconds"
while IFS=$'\t' read -r top timescale plusargs; do
  name="$(echo "$plusargs $extra" | sed -e 's/ *+period_ns=[^ ]*//' -e 's/+//g' -e 's/ *$//' -e 's/ /,/g')"
  log="$out_dir/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  (cd "$root" && timeout 600 poppy sim --timescale "$timescale" --top "$top" --seed 1 --threads 2 \
    --build-threads 2 --cache "$out_dir/cache" -f "$list" $plusargs $extra) </dev/null >"$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cycles=$(awk '/^FIGURE cycles/ {print $3}' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-44s %-6s %9s %8.1f\n" "$name" "$result" "${cycles:--}" "$seconds"
done <"$runs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
