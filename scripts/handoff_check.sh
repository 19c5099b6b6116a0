#!/usr/bin/env bash
# Reads each hand-off SDC in a fresh timer session per mode and corner; fails on any warning or error
#
# handoff_check.sh HANDOFF_DIR [EXTRA_SDC...]
set -u
cd "$(dirname "$0")/.."

handoff=$(realpath -m "$1")
shift
extra=""
for file in "$@"; do
  extra="$extra $(realpath -m "$file")"
done
logs=$handoff/check
mkdir -p "$logs"

for file in "$handoff"/fantail_l1d.v "$handoff"/fantail_l1d.spef "$handoff"/fantail_l1d_func.sdc \
    "$handoff"/fantail_l1d_shift.sdc $extra; do
  if [ ! -s "$file" ]; then
    echo "handoff check: missing $file"
    exit 1
  fi
done
if ! command -v sta > /dev/null; then
  echo "handoff check: no sta on the path"
  exit 1
fi

# Four sessions side by side, one thread each
for mode in func shift; do
  for corner in SS FF; do
    HANDOFF_DIR=$handoff HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_EXTRA_SDC=$extra \
      sta -no_splash -exit scripts/handoff_check.tcl > "$logs/${mode}_$corner.log" 2>&1 &
  done
done
wait

# A session passes when it ran to its end, exited cleanly and printed no warning or error.
failed=0
for mode in func shift; do
  for corner in SS FF; do
    log=$logs/${mode}_$corner.log
    faults=$(grep -E -i '^(warning|error)|\[(warning|error)' "$log")
    if ! grep -q "^handoff check done: $mode $corner" "$log" || [ -n "$faults" ]; then
      echo "FAIL $mode $corner ($log)"
      echo "$faults" | head -20
      failed=1
    else
      echo "pass $mode $corner: $(grep -E '^(tns|worst slack)' "$log" | tr '\n' ' ')"
    fi
  done
done
exit $failed
