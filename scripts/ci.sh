#!/usr/bin/env bash
# Checks of every landing: the bench and its mutants, then the flow through global placement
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

# function: design rules, the bench on the RTL, mutants and coverage
step function signoff run signoff/fantail_l1d.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_function -j 8
step four_state make fourstate

# layout through global placement, with its own stops on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies
step placement make place_global
step layout_check make layout_check
step equivalence make equivalence
step early make early

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
