#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${1:-build/eco_keep_gcd}")
mode=${2:-good}
threads=${THREADS:-2}
mkdir -p "$out"
for tool in openroad /usr/bin/time; do
  command -v "$tool" >/dev/null || { echo "eco-keep-gcd: FAIL, $tool is missing"; exit 1; }
done
[ -f "$FLOW_HOME/designs/asap7/gcd/config.mk" ] || { echo "eco-keep-gcd: FAIL, no gcd example under $FLOW_HOME"; exit 1; }

export BUILD_DIR=$out THREADS=$threads
export ECO_KEEP_INPUT=$out/gcd_eco.odb ECO_KEEP_OUTPUT=$out/gcd_eco_routed.odb ECO_KEEP_DIR=$out/eco_keep

# Runs one OpenROAD session under GNU time and records its wall time and peak resident size.
# Time puts a line of its own ahead of the figures when the command fails.
session() {
  local name=$1
  shift
  /usr/bin/time -f "%e %M" -o "$out/$name.time" "$@" >"$out/$name.log" 2>&1
  local status=$?
  read -r seconds kilobytes < <(tail -n 1 "$out/$name.time" 2>/dev/null) || { seconds=?; kilobytes=0; }
  printf '%-10s %8s s %8d MB  exit %d\n' "$name" "$seconds" $((kilobytes / 1024)) "$status" | tee -a "$record"
  return $status
}

OPENROAD="openroad -no_init -exit -threads $threads"

if [ "$mode" = bad ]; then
  # BAD SCRATCH OUTPUT
  # The good run's files with a spoiled routed_nets.txt, spliced and checked again.
  [ -s "$ECO_KEEP_DIR/routed_nets.txt" ] || { echo "eco-keep-gcd-bad: no good run in $out to spoil"; exit 1; }
  bad=$out/bad
  rm -rf "$bad" && mkdir -p "$bad"
  cp "$ECO_KEEP_DIR"/*.txt "$ECO_KEEP_DIR"/*.rpt "$bad/"
  SPOIL_DIR=$bad $OPENROAD scripts/spoil_eco_keep.tcl | grep '^spoil:' || exit 1
  record=$bad/sessions.txt
  : >"$record"
  ECO_KEEP_DIR=$bad ECO_KEEP_OUTPUT=$bad/gcd_eco_routed.odb session splice_bad $OPENROAD flow/eco_keep_splice.tcl || exit 1
  ECO_KEEP_DIR=$bad ECO_KEEP_OUTPUT=$bad/gcd_eco_routed.odb session check_bad $OPENROAD flow/eco_keep_check.tcl
  status=$?
  grep -E '^eco-keep-check:' "$out/check_bad.log"
  if [ $status -ne 0 ] && grep -q '^eco-keep-check: FAIL, held wires: 1 of' "$out/check_bad.log" \
      && grep -q '^eco-keep-check: FAIL, changed nets: 1 open' "$out/check_bad.log"; then
    echo "eco-keep-gcd-bad: the check failed on a scratch output with a held net altered and a changed net open, as it must"
    exit 0
  fi
  echo "eco-keep-gcd-bad: the check did not catch the spoiled scratch output"
  exit 1
fi

# GCD ROUTED BY THE INSTALLED FLOW
gcd=$out/gcd
routed=$gcd/results/asap7/gcd/base/5_route.odb
if [ ! -f "$routed" ]; then
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" FLOW_HOME="$FLOW_HOME" \
    WORK_HOME="$gcd" NUM_CORES="$threads" route >"$out/gcd_flow.log" 2>&1 \
    || { tail -n 20 "$out/gcd_flow.log"; echo "eco-keep-gcd: FAIL, gcd's flow"; exit 1; }
fi

# ECO AND ITS ROUTE
# The router's session runs under flow/router_session.py, as the flow's router sessions do,
# bounded here at 2 GB.
record=$out/sessions.txt
: >"$record"
GCD_ROUTED=$routed GCD_ECO=$ECO_KEEP_INPUT session eco $OPENROAD scripts/eco_keep_gcd.tcl || { tail -n 20 "$out/eco.log"; exit 1; }
session export $OPENROAD flow/eco_keep_export.tcl || { tail -n 20 "$out/export.log"; exit 1; }
ROUTER_SESSION_LIMIT_GB=2 session route flow/router_session.py eco_keep 1 $OPENROAD flow/eco_keep_route.tcl \
  || { tail -n 20 "$out/route.log"; exit 1; }
session splice $OPENROAD flow/eco_keep_splice.tcl || { tail -n 20 "$out/splice.log"; exit 1; }
session check $OPENROAD flow/eco_keep_check.tcl
status=$?
grep -hE '^(gcd eco|eco keep [a-z]+|router session|eco-keep-check):' "$out"/{eco,export,route,splice,check}.log
exit $status
