#!/usr/bin/env bash
# The two CI jobs side by side: the function checks, and the flow to global placement.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
start=$(date +%s)

make ci-function >build/ci/function.log 2>&1 &
function_pid=$!
make ci-flow >build/ci/flow.log 2>&1 &
flow_pid=$!

wait $function_pid
function_rc=$?
wait $flow_pid
flow_rc=$?

passed=0
failed=0
for job in function flow; do
  rc_name="${job}_rc"
  echo "==== job $job (exit ${!rc_name}), last lines of its log"
  tail -n 40 "build/ci/$job.log"
  if [ "${!rc_name}" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
