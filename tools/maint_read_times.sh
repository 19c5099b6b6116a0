#!/usr/bin/env bash
# Times of the six reads of LOADS that the testbench's test=maint makes under its stream of hits, in Poppy at each
# core period given, from a copy of the testbench with one $display line after the stream is queued and one
# after each read. The copy is made in the build folder; the testbench itself is not changed. For each period the
# script prints the stream's start, each read's end and length (in ns and in cycles of the 100 MHz maintenance
# clock), the hits still queued after each read, the run's result, and the fewest hits whose stream would still be
# going when the last read ends. It fails when a file, an anchor line of the testbench, a simulation or a line of
# its output is missing.
#
# maint_read_times.sh [--design JSON] [--out DIR] [PERIOD_NS ...]    (default: ghz/design_1ghz.json, 1.0 1.25)
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
design="$root/ghz/design_1ghz.json"
out_dir="$root/build/ghz/maint_read_times"
periods=()
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design="$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"; shift 2 ;;
    --out) out_dir="$2"; shift 2 ;;
    -*) echo "usage: $0 [--design JSON] [--out DIR] [PERIOD_NS ...]" >&2; exit 2 ;;
    *) periods+=("$1"); shift ;;
  esac
done
[ ${#periods[@]} -gt 0 ] || periods=(1.0 1.25)
[ -f "$design" ] || { echo "MAINT_READ_TIMES FAIL: missing $design" >&2; exit 1; }
case "$out_dir" in
  "$root"/*) ;;
  *) echo "MAINT_READ_TIMES FAIL: --out must lie inside the project ($root), since the design list names paths from it" >&2
     exit 1 ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"

# The instrumented copy of the testbench and one design description for each period
python3 - "$design" "$root" "$out_dir" "${periods[@]}" <<'EOF'
import json, pathlib, sys
design, root, out_dir, *periods = sys.argv[1:]
root = pathlib.Path(root)
out_dir = pathlib.Path(out_dir)
data = json.load(open(design))
benches = [name for name in data["bench"]["files"] if name.endswith("fantail_l1d_tb.sv")]
if len(benches) != 1:
    sys.exit(f"MAINT_READ_TIMES FAIL: {design} names {len(benches)} copies of fantail_l1d_tb.sv, expected one")
source = root / benches[0]
if not source.is_file():
    sys.exit(f"MAINT_READ_TIMES FAIL: missing {source}")
text = source.read_text()
anchor = ("    cycles(8);\n"
          "    for (int i = 0; i < 6; i++) mnt_read(REG_LOADS, value);\n")
if text.count(anchor) != 1:
    sys.exit(f"MAINT_READ_TIMES FAIL: {source} holds the six reads of LOADS {text.count(anchor)} times, expected once")
timed = ('    $display("READ_TIMES start %0.3f queued %0d", $realtime, command_queue.size());\n'
         "    cycles(8);\n"
         "    for (int i = 0; i < 6; i++) begin\n"
         "      mnt_read(REG_LOADS, value);\n"
         '      $display("READ_TIMES read %0d end %0.3f queued %0d", i, $realtime, command_queue.size());\n'
         "    end\n")
copy = out_dir / "tb" / source.name
copy.parent.mkdir(parents=True)
copy.write_text(text.replace(anchor, timed))
data["bench"]["files"] = [str(copy.relative_to(root)) if name == benches[0] else name
                          for name in data["bench"]["files"]]
data["bench"]["plusargs"] = ["+test=maint"]
for period in periods:
    data["clocks"][0]["period_ns"] = float(period)
    data["clocks"][0]["target_ns"] = float(period)
    (out_dir / f"design_{period}.json").write_text(json.dumps(data, indent=2) + "\n")
EOF

status=0
for period in "${periods[@]}"; do
  bash "$root/tools/bench_sim.sh" --design "$out_dir/design_$period.json" --out "$out_dir/run_$period" \
    > "$out_dir/run_$period.txt" 2>&1 || true
  python3 - "$period" "$out_dir/run_$period/test=maint.log" <<'EOF' || status=1
import re, sys
period = float(sys.argv[1])
path = sys.argv[2]
try:
    lines = open(path).read().splitlines()
except OSError:
    sys.exit(f"MAINT_READ_TIMES FAIL: period {period} ns: no log {path}")
start = [re.match(r"READ_TIMES start ([0-9.]+) queued (\d+)$", line) for line in lines]
start = [m for m in start if m]
reads = [re.match(r"READ_TIMES read (\d) end ([0-9.]+) queued (\d+)$", line) for line in lines]
reads = [m for m in reads if m]
result = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
if len(start) != 1 or len(reads) != 6 or not result:
    sys.exit(f"MAINT_READ_TIMES FAIL: period {period} ns: {len(start)} start lines, {len(reads)} read lines and "
             f"{len(result)} results in {path}")
begin = float(start[0].group(1))
queued = int(start[0].group(2))
print(f"period {period:.3f} ns: {queued} hits queued at {begin:.3f} ns")
last = begin + 8 * period
for m in reads:
    end = float(m.group(2))
    print(f"  read {m.group(1)} ends at {end:.3f} ns after {end - last:.3f} ns ({(end - last) / 10.0:.1f} maintenance "
          f"cycles), {m.group(3)} hits still queued")
    last = end
total = last - begin
print(f"  six reads end {total:.3f} ns after the stream starts, which the stream of {queued} hits lasts "
      f"{queued * period:.3f} ns; a stream still going then needs at least {int(total / period) + 1} hits")
print(f"  {result[-1]}")
EOF
done
if [ "$status" -eq 0 ]; then echo "MAINT_READ_TIMES DONE"; else echo "MAINT_READ_TIMES FAIL"; exit 1; fi
