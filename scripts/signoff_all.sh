#!/usr/bin/env bash
# Usage: scripts/signoff_all.sh   (after make gds; BUILD_DIR, THREADS, SIGNOFF_OUT and SIGNOFF_ARGS from the environment)
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/gossamer_lbt}
out=${SIGNOFF_OUT:-build/signoff/gossamer_lbt}
threads=${THREADS:-8}
extra=${SIGNOFF_ARGS:-}
logs=$build/summary
mkdir -p "$logs"
rm -f "$logs"/*.log
results=()

# Runs one item, keeps its log, and notes its exit status.
run_item() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" >"$logs/$name.log" 2>&1
  local status=$?
  results+=("$(printf '%-26s %-5s %5d s  %s' "$name" "$([ $status -eq 0 ] && echo pass || echo FAIL)" \
    $(( $(date +%s) - start )) "$logs/$name.log")")
}

# SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
run_item signoff signoff run signoff/gossamer_lbt.toml -D build="$build" --out "$out" -j "$threads" $extra
verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -1)

# OWN CHECKS
checks="xcheck xcheck-bad check-floorplan check-floorplan-bad check-utilization check-utilization-bad
  check-slvt check-slvt-bad check-stage-balance check-stage-balance-bad clone-bad check-fanout check-fanout-bad
  scan-shift scan-shift-bad"
for check in $checks; do
  run_item "$check" make --no-print-directory "$check" BUILD_DIR="$build" THREADS="$threads" \
    CHECK_DIR="$build/checks" CHECK_ODB="$build/final.odb"
done

# SUMMARY
echo "summary of $build, commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
printf '%s\n' "${results[@]}"
echo "signoff verdict: ${verdict:-none (see $logs/signoff.log)}"
failed=$(printf '%s\n' "${results[@]}" | grep -c ' FAIL ')
echo "$(( ${#results[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
