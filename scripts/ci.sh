#!/usr/bin/env bash
# The steps of make ci, counted. The signoff bench and mutant runs (ci-function) need nothing from the
# flow, so they run beside the other steps; ci-early and ci-checks need the placed database of ci-flow.
set -uo pipefail
cd "$(dirname "$0")/.."
# Run the steps of make ci and count them. The signoff bench and mutant runs (ci-function) need nothing
# from the flow, so they run beside the flow steps; ci-checks needs the placed database of ci-flow.
mkdir -p build
export SIGNOFF_CORES="${SIGNOFF_CORES:-6}"
echo "ci: make ci-function (beside the other steps, log in build/ci_function.log)"
make --no-print-directory ci-function >build/ci_function.log 2>&1 &
function_pid=$!
passed=0
failed=0
for step in ci-model ci-flow ci-early ci-checks; do
  echo "ci: make $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    echo "ci: $step FAILED"
    failed=$((failed + 1))
    # Later steps need the placed database of ci-flow
    [ "$step" = ci-flow ] && break
  fi
done
function_status=0
wait "$function_pid" || function_status=$?
cat build/ci_function.log
if [ "$function_status" -eq 0 ]; then
  passed=$((passed + 1))
else
  echo "ci: ci-function FAILED"
  failed=$((failed + 1))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
