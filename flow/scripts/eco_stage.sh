#!/bin/sh
# ============================================================================
# eco_stage.sh  One ECO round: extraction, repair, detailed route
# ============================================================================
# Usage: eco_stage.sh IN_ODB OUT_ODB ROUND   (FLOW_* and OPENROAD_ROUTE set)
#
# The repair session (eco.tcl) writes OUT_unrouted.odb when it changed the
# design, and OUT itself when it found nothing to repair. The detailed route
# runs in sessions of its own (eco_route.tcl): one that stops with DRT-1231
# exits with status 3 after naming the pins' nets, and the next session
# routes them again too. After ECO_ROUTE_SESSIONS sessions the stage fails.
set -u
in=$1 out=$2 round=$3
base=${in%.odb} stem=${out%.odb}
sessions=${ECO_ROUTE_SESSIONS:-3}

# An output left by an earlier run must not pass for this run's.
rm -f "$out"

env EXTRACT_ODB="$in" EXTRACT_DEF="$base.def" EXTRACT_SPEF="$base.spef" \
    $OPENROAD_ROUTE "$FLOW_SCRIPTS/../platform/extract_routed.tcl" || exit 1
env STAGE_IN="$in" STAGE_OUT="$out" ECO_SPEF="$base.spef" ECO_ROUND="$round" \
    $OPENROAD_ROUTE "$FLOW_SCRIPTS/eco.tcl" || exit 1

if [ ! -f "${stem}_unrouted.odb" ]; then
    test -f "$out" || { echo "eco_stage: eco.tcl wrote neither $out nor ${stem}_unrouted.odb"; exit 1; }
    exit 0
fi
session=1
while :; do
    echo "eco_stage: detailed route, session $session of at most $sessions"
    env STAGE_IN="${stem}_unrouted.odb" STAGE_OUT="$out" ECO_REROUTE="${stem}_reroute.txt" \
        $OPENROAD_ROUTE "$FLOW_SCRIPTS/eco_route.tcl"
    status=$?
    if [ $status -eq 0 ]; then
        test -f "$out" || { echo "eco_stage: eco_route.tcl ended without $out"; exit 1; }
        exit 0
    fi
    if [ $status -ne 3 ] || [ $session -ge $sessions ]; then
        echo "eco_stage: detailed route failed (status $status, session $session)"
        exit 1
    fi
    session=$((session + 1))
done
