#!/bin/sh
# usage: flow/eco/route_rounds.sh (BUILD_DIR, THREADS and ROUTE_THREADS from the environment)
# FUNCTIONAL ECO: THE ROUTE THAT KEEPS EVERY OTHER WIRE, IN ROUNDS
# Round 1 routes the nets without wires of eco_grouted.odb around every other wire (export,
# scratch route, splice and check, flow/eco_keep_*), with ECO_ROUTE_ITERATIONS passes at
# most. Where the router leaves violations, it cannot mend them by moving a held wire; so
# the nets that they name lose their wires (flow/eco/free_violations.tcl) and the next round
# routes those alone around every other wire, the last round's new ones among them. Each
# round's check compares every wire that it held with the round's start; the last round's
# check also fails on any router violation. The rounds stop at zero violations, after
# ECO_ROUTE_ROUNDS rounds, or when a round leaves no fewer violations than the one before.
set -e
build=${BUILD_DIR:?BUILD_DIR is not set}
threads=${ROUTE_THREADS:?ROUTE_THREADS is not set}
rounds=${ECO_ROUTE_ROUNDS:-4}
iterations=${ECO_ROUTE_ITERATIONS:-24}
memory=${ROUTE_MEMORY_GB:?ROUTE_MEMORY_GB is not set}
openroad_cmd="openroad -no_init -exit -threads ${THREADS:?THREADS is not set}"
mkdir -p "$build/reports"
rm -f "$build"/eco_keep_r*.odb "$build"/eco_freed_r*.odb "$build/reports/eco_route_rounds.txt" "$build/reports/eco_routed_nets.txt"
routed_lists=

round=1
input=$build/eco_grouted.odb
previous=
while :; do
    if [ "$round" -eq 1 ]; then dir=$build/eco_keep; session=eco1_route; else dir=$build/eco_keep_r$round; session=eco1_route_r$round; fi
    output=$build/eco_keep_r$round.odb
    export ECO_KEEP_INPUT="$input" ECO_KEEP_DIR="$dir" ECO_KEEP_OUTPUT="$output"
    echo "eco route rounds: round $round from $input"
    $openroad_cmd flow/eco_keep_export.tcl
    routed_lists="$routed_lists $dir/changed_nets.txt"
    ROUTER_ITERATIONS=$iterations THREADS=$threads flow/router_session.py "$session" "$memory" \
        openroad -no_init -exit -threads "$threads" flow/eco_keep_route.tcl
    openroad -python -no_init -exit flow/eco_keep_splice.py
    read -r _ routed _ held _ violations < "$dir/route_summary.txt"
    echo "round $round: $routed nets routed around $held held, $violations router violations" \
        | tee -a "$build/reports/eco_route_rounds.txt"
    last=0
    if [ "$violations" -eq 0 ] || [ "$round" -ge "$rounds" ]; then
        last=1
    elif [ -n "$previous" ] && [ "$violations" -ge "$previous" ]; then
        last=1
        echo "round $round: no fewer violations than round $((round - 1)), so the rounds stop" \
            | tee -a "$build/reports/eco_route_rounds.txt"
    fi
    ECO_KEEP_FINAL_ROUND=$last $openroad_cmd flow/eco_keep_check.tcl
    if [ "$last" -eq 1 ]; then
        break
    fi
    next=$((round + 1))
    ECO_FREE_INPUT="$output" ECO_FREE_REPORT="$dir/route_drc.rpt" ECO_FREE_OUTPUT="$build/eco_freed_r$next.odb" \
        ECO_FREE_LIST="$build/reports/eco_freed_r$next.txt" $openroad_cmd flow/eco/free_violations.tcl
    echo "round $next: $(grep -vc '^#' "$build/reports/eco_freed_r$next.txt") nets freed from round $round's violations" \
        | tee -a "$build/reports/eco_route_rounds.txt"
    previous=$violations
    input=$build/eco_freed_r$next.odb
    round=$next
done
# Every net that a round routed, for a later repair that routes them again with its own
# (flow/eco/retime.tcl).
{
    echo "# written by flow/eco/route_rounds.sh: the nets that the rounds routed"
    # shellcheck disable=SC2086
    sort -u $routed_lists
} > "$build/reports/eco_routed_nets.txt"
mv "$output" "$build/eco.odb"
