#!/usr/bin/env bash
# the project's test command: function checks, the bank through global
# placement, and early sign-off of every level; a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL"
    failed=$((failed + 1))
  fi
}

step tools make ci-tools
step model-tests make model-test
step lock signoff lock
step function make ci-function
step bank-proof make proof
step bank-place make ci-bank-place
step early-bank make ci-early-bank
step early-walker make ci-early-walker
step early-top make ci-early-top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
