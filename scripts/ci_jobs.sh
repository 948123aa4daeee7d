#!/usr/bin/env bash
# The two CI jobs side by side: the function checks, and the flow to global placement.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
start=$(date +%s)

# THREADS
# CI_THREADS caps the run, for a CI that shares the machine with a routing run.
threads=${CI_THREADS:-$(nproc)}
if [ "$threads" -lt 2 ]; then
  threads=2
fi

# JOBS
# Synthesis and the floorplan hold one thread while the function checks take the rest.
# Placement waits for the function job and then takes every thread.
make ci-function SIGNOFF_JOBS=$((threads - 1)) >build/ci/function.log 2>&1 &
function_pid=$!
make ci-flow-start THREADS=1 >build/ci/flow.log 2>&1 &
flow_pid=$!

wait $function_pid
function_rc=$?
wait $flow_pid
flow_rc=$?
if [ "$flow_rc" -eq 0 ]; then
  make ci-flow-finish THREADS="$threads" >>build/ci/flow.log 2>&1
  flow_rc=$?
fi

# SUMMARY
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
