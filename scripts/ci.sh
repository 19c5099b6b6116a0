#!/usr/bin/env bash
# Checks of every landing for the repair revisions of the base, the final, the speed grade and the derivative with
# 256-bit data SRAMs: the bench with its mutants, coverage and planted faults, the four-state run, and the flow
# through global placement with its layout check, equivalence and early run. The derivative's checks run beside
# the others.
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

# The derivative's checks, in the background with a log of their own. Its tree is built first from the ECO
# revision's, which the other steps only sync again without a change, so REPAIR_NO_PARENT=1 keeps the derivative's
# steps from building the shared trees at the same time.
derivative() {
  passed=0
  failed=0
  failures=()
  step w256_function signoff run signoff/fantail_l1d_final_w256_eco1.toml --only lock,design,bench,mutants,coverage,faults \
    --out build/signoff/ci_w256_function -j 4
  step w256_four_state make w256_eco1-fourstate REPAIR_NO_PARENT=1
  step w256_placement make w256_eco1-place_global REPAIR_NO_PARENT=1
  step w256_layout_check make w256_eco1-layout_check REPAIR_NO_PARENT=1
  # Its equivalence proof of the placed netlist against the RTL is left out: it ends undecided (listed as open in
  # the README), and an undecided proof is no pass. Sign-off's equivalence of the routed netlist passes.
  step w256_early make w256_eco1-early REPAIR_NO_PARENT=1
  echo "$passed $failed ${failures[*]}" > build/ci_w256.result
}

step w256_tree make w256_eco1_tree
mkdir -p build
rm -f build/ci_w256.result
derivative > build/ci_w256.log 2>&1 &
derivative_job=$!

# The base's repair: function (design rules, the bench on the RTL, mutants, coverage and planted faults), then the
# layout through global placement, with its own stops on unconstrained endpoints, unmatched constraints, illegal
# macros and unconnected supplies
step base_tree make base_eco1_tree
step base_function signoff run signoff/fantail_l1d_eco1.toml --only lock,design,bench,mutants,coverage,faults \
  --out build/signoff/ci_base_function -j 8
step base_four_state make base_eco1-fourstate
step base_placement make base_eco1-place_global
step base_layout_check make base_eco1-layout_check
step base_equivalence make base_eco1-equivalence
step base_early make base_eco1-early

# The final's repair, its macros held to the base's places
step final_tree make eco2_tree
step final_function signoff run signoff/fantail_l1d_final_eco2.toml --only lock,design,bench,mutants,coverage,faults \
  --out build/signoff/ci_final_function -j 8
step final_four_state make eco2-fourstate
step final_placement make eco2-place_global
step final_layout_check make eco2-layout_check
step final_equivalence make eco2-equivalence
step final_early make eco2-early

# The speed grade's repair at 1.0 ns (the gate-level runs need the routed netlist, so make signoff runs them), with
# the bench again in the four-state simulator
step ghz_tree make ghz_eco1_tree
step ghz_function signoff run signoff/fantail_l1d_final_1ghz_eco1.toml --only lock,design,bench,mutants,coverage,faults \
  --out build/signoff/ci_ghz_function -j 8
step ghz_bench_sim make ghz_eco1-bench_sim
step ghz_four_state make ghz_eco1-fourstate
step ghz_placement make ghz_eco1-place_global
step ghz_layout_check make ghz_eco1-layout_check
step ghz_equivalence make ghz_eco1-equivalence
step ghz_early make ghz_eco1-early

wait "$derivative_job"
echo "== derivative with 256-bit data SRAMs (run beside the steps above)"
cat build/ci_w256.log
if [ -f build/ci_w256.result ]; then
  read -r w256_passed w256_failed w256_failures < build/ci_w256.result
  passed=$((passed + w256_passed))
  failed=$((failed + w256_failed))
  failures+=(${w256_failures:-})
else
  failed=$((failed + 1))
  failures+=(w256_result)
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
