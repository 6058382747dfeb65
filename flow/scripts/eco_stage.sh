#!/bin/sh
# ============================================================================
# eco_stage.sh  One ECO round: extraction, repair, detailed route
# ============================================================================
# Usage: eco_stage.sh IN_ODB OUT_ODB ROUND [shift]   (FLOW_* and OPENROAD_ROUTE set)
#
# The repair session (eco.tcl) writes OUT_unrouted.odb when it changed the
# design, and OUT itself when it found nothing to repair. The detailed route
# runs in sessions of its own (eco_route.tcl): one that stops with DRT-1231
# exits with status 3 after naming the pins' nets, and the next session
# routes them again too. After ECO_ROUTE_SESSIONS sessions the stage fails.
#
# With "shift", the round then repairs hold in shift mode (eco_shift.tcl) on
# an extraction of its func result, which it routes the same way.
set -u
in=$1 out=$2 round=$3 shift=${4:-}
base=${in%.odb} stem=${out%.odb}
sessions=${ECO_ROUTE_SESSIONS:-3}

# Outputs left by an earlier run must not pass for this run's.
rm -f "$out" "${stem}_func.odb" "${stem}_func.spef" "${stem}_shift_unrouted.odb" "${stem}_shift_reroute.txt"

# route UNROUTED OUT REROUTE: detailed route sessions until OUT is written
route() {
    session=1
    while :; do
        echo "eco_stage: detailed route of $(basename "$1"), session $session of at most $sessions"
        env STAGE_IN="$1" STAGE_OUT="$2" ECO_REROUTE="$3" \
            $OPENROAD_ROUTE "$FLOW_SCRIPTS/eco_route.tcl"
        status=$?
        if [ $status -eq 0 ]; then
            test -f "$2" || { echo "eco_stage: eco_route.tcl ended without $2"; return 1; }
            return 0
        fi
        if [ $status -ne 3 ] || [ $session -ge $sessions ]; then
            echo "eco_stage: detailed route failed (status $status, session $session)"
            return 1
        fi
        session=$((session + 1))
    done
}

env EXTRACT_ODB="$in" EXTRACT_DEF="$base.def" EXTRACT_SPEF="$base.spef" \
    $OPENROAD_ROUTE "$FLOW_SCRIPTS/../platform/extract_routed.tcl" || exit 1
env STAGE_IN="$in" STAGE_OUT="$out" ECO_SPEF="$base.spef" ECO_ROUND="$round" \
    $OPENROAD_ROUTE "$FLOW_SCRIPTS/eco.tcl" || exit 1

spef=$base.spef
if [ -f "${stem}_unrouted.odb" ]; then
    route "${stem}_unrouted.odb" "$out" "${stem}_reroute.txt" || exit 1
    spef=${stem}_func.spef
else
    test -f "$out" || { echo "eco_stage: eco.tcl wrote neither $out nor ${stem}_unrouted.odb"; exit 1; }
fi
[ "$shift" = shift ] || exit 0

# ------------------------------------------------------------------ shift mode
# The func result is extracted again only where the func round routed.
mv "$out" "${stem}_func.odb"
if [ "$spef" = "${stem}_func.spef" ]; then
    env EXTRACT_ODB="${stem}_func.odb" EXTRACT_DEF="${stem}_func.def" EXTRACT_SPEF="$spef" \
        $OPENROAD_ROUTE "$FLOW_SCRIPTS/../platform/extract_routed.tcl" || exit 1
fi
env STAGE_IN="${stem}_func.odb" STAGE_OUT="$out" ECO_SPEF="$spef" \
    $OPENROAD_ROUTE "$FLOW_SCRIPTS/eco_shift.tcl" || exit 1
if [ -f "${stem}_shift_unrouted.odb" ]; then
    route "${stem}_shift_unrouted.odb" "$out" "${stem}_shift_reroute.txt" || exit 1
else
    test -f "$out" || { echo "eco_stage: eco_shift.tcl wrote neither $out nor ${stem}_shift_unrouted.odb"; exit 1; }
fi
