#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  if "$@"; then
    echo "ci: step $name passed"
    passed=$((passed + 1))
  else
    echo "ci: step $name FAILED"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# Keep signoff's verdict line and exit code
signoff_step() {
  local out=$1
  shift
  signoff run signoff/simrx.toml --out "$out" "$@" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$out.log" || return 1
  return "$status"
}

mkdir -p build/ci

step model python3 model/test_model.py
step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants -j 8
step long-fades make long-fades
step event-compare make event-compare
step flow make flow-ci
step taper make test-taper
step early signoff_step build/ci/early --early build/flow/place_global/place_global.odb -j 8

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
