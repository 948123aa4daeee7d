#!/usr/bin/env bash
# Usage: scripts/signoff_all.sh   (after make gds; BUILD_DIR, THREADS, SIGNOFF_OUT and SIGNOFF_ARGS from the environment)
# For the ECO: SIGNOFF_CONFIG names its configuration, SIGNOFF_DEFINES its -D settings,
# CHECKS its own checks and CHECK_VARS the make settings that point them at its files.
# The sign-off command and the own checks run side by side: the checks, one after another,
# take CHECK_THREADS (2) of the THREADS, and the sign-off command the rest.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/gossamer_lbt}
out=${SIGNOFF_OUT:-build/signoff/gossamer_lbt}
threads=${THREADS:-8}
check_threads=${CHECK_THREADS:-2}
signoff_threads=$(( threads > check_threads + 1 ? threads - check_threads : 1 ))
extra=${SIGNOFF_ARGS:-}
config=${SIGNOFF_CONFIG:-signoff/gossamer_lbt.toml}
defines=${SIGNOFF_DEFINES:--D build=$build}
check_vars=${CHECK_VARS:-}
logs=$build/summary
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result

# Runs one item, keeps its log, and writes its result line.
run_item() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" >"$logs/$name.log" 2>&1
  local status=$?
  printf '%-26s %-5s %5d s  %s\n' "$name" "$([ $status -eq 0 ] && echo pass || echo FAIL)" \
    $(( $(date +%s) - start )) "$logs/$name.log" >"$logs/$name.result"
}

# SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
run_item signoff signoff run "$config" $defines --out "$out" -j "$signoff_threads" $extra &
signoff_pid=$!

# OWN CHECKS
checks=${CHECKS:-"xcheck xcheck-bad check-floorplan check-floorplan-bad check-utilization check-utilization-bad
  check-slvt check-slvt-bad check-stage-balance check-stage-balance-bad clone-bad check-fanout check-fanout-bad
  scan-shift scan-shift-bad"}
for check in $checks; do
  run_item "$check" make --no-print-directory "$check" BUILD_DIR="$build" THREADS="$check_threads" \
    CHECK_DIR="$build/checks" CHECK_ODB="$build/final.odb" $check_vars
done
wait $signoff_pid

# SUMMARY
echo "summary of $build ($config), commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
results=()
for name in signoff $checks; do
  if [ -f "$logs/$name.result" ]; then
    results+=("$(cat "$logs/$name.result")")
  else
    results+=("$(printf '%-26s %-5s %5s    %s' "$name" FAIL - "no result")")
  fi
done
printf '%s\n' "${results[@]}"
verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -1)
echo "signoff verdict: ${verdict:-none (see $logs/signoff.log)}"
failed=$(printf '%s\n' "${results[@]}" | grep -c ' FAIL ')
echo "$(( ${#results[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
