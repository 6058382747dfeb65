#!/usr/bin/env bash
# ============================================================================
# run.sh  Trial ce: three timings of one global route against sign-off
# ============================================================================
# Trial code, not part of the flow. Usage: run.sh RUN REPORTS SIGNOFF_SPEF [WORK]
# RUN holds the run's 5_1_repair.odb, 4_2_clock_route.spef and 6_final.odb,
# REPORTS its 5_1_repair_endpoints.txt (the repair session's list). The 200
# endpoints of each timing go through the slack correlation check against
# 6_final.odb and SIGNOFF_SPEF:
#   session  the list that the run's repair session wrote
#   saved    the saved database timed again (flow/scripts/route_endpoints.tcl)
#   merged   the saved database's estimate with the clock nets' sections
#            taken from the clock route's extraction

set -eu
trial=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$trial/../../.." && pwd)
run=$1 reports=$2 spef=$3
work=$(realpath -m "${4:-$repo/build/clock_extraction}")
mkdir -p "$work/reports"
for file in "$run/5_1_repair.odb" "$run/4_2_clock_route.spef" "$run/6_final.odb" \
        "$reports/5_1_repair_endpoints.txt" "$spef"; do
    test -f "$file" || { echo "clock_extraction: $file is missing"; exit 1; }
done

. "$trial/../flow_env.sh"

cp "$reports/5_1_repair_endpoints.txt" "$work/session.txt"
echo "session  (the repair session's figure)" > "$work/reports/5_1_repair_slack.txt"
env STAGE_IN="$run/5_1_repair.odb" STAGE_OUT="$work/5_1_repair.odb" STAGE_REPORTS="$work/reports" \
    $openroad "$repo/flow/scripts/route_endpoints.tcl" > "$work/saved.log" 2>&1
cp "$work/reports/5_1_repair_endpoints.txt" "$work/saved.txt"

env STAGE_IN="$run/5_1_repair.odb" PART=estimate ESTIMATE="$work/estimate.spef" STAGE_REPORTS="$work/reports" \
    $openroad "$trial/clock_extraction.tcl" > "$work/estimate.log" 2>&1
python3 "$trial/merge_clock_spef.py" "$work/estimate.spef" "$run/4_2_clock_route.spef" "$work/merged.spef"
env STAGE_IN="$run/5_1_repair.odb" PART=time SPEF="$work/merged.spef" OUT="$work/merged.txt" \
    STAGE_REPORTS="$work/reports" $openroad "$trial/clock_extraction.tcl" > "$work/merged.log" 2>&1

grep -h "^route_endpoints:\|^clock_extraction:" "$work/saved.log" "$work/estimate.log" "$work/merged.log"
for list in session saved merged; do
    env FLOW_PLATFORM_TCL="$FLOW_PLATFORM_TCL" FLOW_SDC_FUNC="$FLOW_SDC_FUNC" \
        CORRELATION_ODB="$run/6_final.odb" CORRELATION_SPEF="$spef" \
        CORRELATION_ENDPOINTS="$work/$list.txt" CORRELATION_OUT="$work/${list}_correlation.txt" \
        $openroad "$repo/checks/slack_correlation.tcl" > "$work/${list}_correlation.log" 2>&1 || true
    echo "$list: $(grep -h '^slack_correlation:' "$work/${list}_correlation.log" | tr '\n' ' ')"
done
