#!/usr/bin/env bash
# Both revisions, the ECO revision, the 1 GHz speed grade and the derivative with 256-bit data SRAMs built to GDS,
# each with the whole sign-off run and the own checks of its routed design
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

# Base
# Without a routed base there is nothing to judge, and the final's frozen check starts from it, so a failed
# build ends the run here.
step layout make final
if [ "$failed" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
step signoff signoff run signoff/fantail_l1d.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
step layout_targets make final_check
step clock_report make clock_report
step scan_shift make scan_shift
step four_state make fourstate

# Final revision, from the patched copy, in the base's floorplan
failed_before=$failed
step final_layout make final-final
if [ "$failed" -eq "$failed_before" ]; then
  step final_signoff signoff run signoff/fantail_l1d_final.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step final_layout_targets make final-final_check
  step final_clock_report make final-clock_report
  step final_scan_shift make final-scan_shift
  step final_four_state make final-fourstate
fi

# ECO revision, wired from spares on the routed final of release 1.2, which is built again from its tag
failed_before=$failed
step eco1_layout make eco1-synth eco1_layout
if [ "$failed" -eq "$failed_before" ]; then
  step eco1_signoff signoff run signoff/fantail_l1d_final_eco1.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step eco1_layout_targets make eco1-final_check
  step eco1_clock_report make eco1-clock_report
  step eco1_scan_shift make eco1-scan_shift
  step eco1_four_state make eco1-fourstate
fi

# The released layouts, unchanged by the speed grade's files: base and final byte for byte as in release 1.2
step released_layouts make released_layouts

# Speed grade at 1.0 ns, held to the outline, pins and pin order of the final of release 1.2, which the ECO stage
# builds from its tag
failed_before=$failed
step ghz_layout make eco1_start ghz-final
if [ "$failed" -eq "$failed_before" ]; then
  step ghz_signoff signoff run signoff/fantail_l1d_final_1ghz.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step ghz_layout_targets make ghz-final_check
  step ghz_clock_report make ghz-clock_report
  step ghz_scan_shift make ghz-scan_shift
  step ghz_four_state make ghz-fourstate
  step ghz_bench_sim make ghz-bench_sim
fi

# Derivative with 256-bit data SRAMs, in an outline of its own with the final's width, ports and pin order, which
# its frozen check takes from the final of release 1.2
failed_before=$failed
step w256_layout make eco1_start w256_frozen_start w256-final
if [ "$failed" -eq "$failed_before" ]; then
  step w256_signoff signoff run signoff/fantail_l1d_final_w256.toml -j "${SIGNOFF_THREADS:-8}" "${record[@]}"
  step w256_layout_targets make w256-final_check
  step w256_clock_report make w256-clock_report
  step w256_scan_shift make w256-scan_shift
  step w256_four_state make w256-fourstate
  step w256_bench_sim make w256-bench_sim
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
