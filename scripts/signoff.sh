#!/usr/bin/env bash
# Full build to GDS, the whole sign-off run and the own checks of the routed design
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Layout
# Without a final layout there is nothing to judge, so a failed build ends the run here.
step layout make final
if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Sign-off, then the targets it doesn't measure
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step signoff signoff run signoff/fantail_l1d.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
step layout_targets make final_check
step clock_report make clock_report
step scan_shift make scan_shift
step four_state make fourstate

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
