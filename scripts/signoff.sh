#!/usr/bin/env bash
# The repair revisions of the base, the final, the 1 GHz speed grade and the derivative with 256-bit data SRAMs
# built to GDS, each with the whole sign-off run and the own checks of its routed design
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

record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
# SIGNOFF_RELEASE=1 applies the release bars, under which nothing may be open
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  record+=(--release)
fi

# The frozen base, whose routed layout is the start of its repair's frozen check and the reference of the layout
# checks. Without it there is nothing to compare, so a failed build ends the run here.
step base_layout make final
if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# The base's repair, in the base's floorplan
failed_before=$failed
step base_eco1_layout make base_eco1-final
if [ "$failed" -eq "$failed_before" ]; then
  step base_eco1_signoff signoff run signoff/fantail_l1d_eco1.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step base_eco1_layout_targets make base_eco1-final_check
  step base_eco1_clock_report make base_eco1-clock_report
  step base_eco1_scan_shift make base_eco1-scan_shift
  step base_eco1_four_state make base_eco1-fourstate
fi

# The final's repair, held to the outline, pins and pin order of the final of release 1.2, which is built again
# from its tag
failed_before=$failed
step eco2_layout make eco1_start eco2-final
if [ "$failed" -eq "$failed_before" ]; then
  step eco2_signoff signoff run signoff/fantail_l1d_final_eco2.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step eco2_layout_targets make eco2-final_check
  step eco2_clock_report make eco2-clock_report
  step eco2_scan_shift make eco2-scan_shift
  step eco2_four_state make eco2-fourstate
fi

# The released layouts: the frozen base and final, built from this tree, byte for byte as in release 1.2
step released_layouts make final-final released_layouts

# The speed grade's repair at 1.0 ns, held to the same
failed_before=$failed
step ghz_eco1_layout make ghz_eco1-final
if [ "$failed" -eq "$failed_before" ]; then
  step ghz_eco1_signoff signoff run signoff/fantail_l1d_final_1ghz_eco1.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step ghz_eco1_layout_targets make ghz_eco1-final_check
  step ghz_eco1_clock_report make ghz_eco1-clock_report
  step ghz_eco1_scan_shift make ghz_eco1-scan_shift
  step ghz_eco1_four_state make ghz_eco1-fourstate
  step ghz_eco1_bench_sim make ghz_eco1-bench_sim
fi

# The derivative's repair, held to the outline, pins and pin order of the frozen derivative, laid out first
failed_before=$failed
step w256_eco1_layout make w256-final w256_eco1-final
if [ "$failed" -eq "$failed_before" ]; then
  step w256_eco1_signoff signoff run signoff/fantail_l1d_final_w256_eco1.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step w256_eco1_layout_targets make w256_eco1-final_check
  step w256_eco1_clock_report make w256_eco1-clock_report
  step w256_eco1_scan_shift make w256_eco1-scan_shift
  step w256_eco1_four_state make w256_eco1-fourstate
  step w256_eco1_bench_sim make w256_eco1-bench_sim
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
