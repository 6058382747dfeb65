#!/usr/bin/env bash
# ============================================================================
# correlation_bad_inputs.sh  Correlation checks must reject broken inputs
# ============================================================================

# Run after `make signoff`, on its routed database and extraction. Each case
# feeds one check a copy of its input with a known fault.

set -u
cd "$(dirname "$0")/.."

work=build/checks/correlation_bad
run=${FINAL_RUN:-build/flow/taps6}
reports=${FINAL_REPORTS:-build/flow/reports/taps6}
spef=${SIGNOFF_SPEF:-}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

expect_failure() {
    local name=$1 expected=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -qE "$expected" "$work/$name.log"; then
        echo "PASS  $name  rejected: $(grep -m1 -E "$expected" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "FAIL  $name  exited $status without '$expected', see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Layer capacitance: M3 set 20% high
# ----------------------------------------------------------------------------

python3 - flow/platform/layer_rc.tcl "$work/layer_rc_m3_high.tcl" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
high = lambda match: f"{match.group(1)}{float(match.group(2)) * 1.2:.5e}"
open(sys.argv[2], "w").write(re.sub(r"(-layer M3 .*-capacitance )(\S+)", high, text))
PYTHON
if cmp -s flow/platform/layer_rc.tcl "$work/layer_rc_m3_high.tcl"; then
    echo "FAIL  layer_m3_high  the edit did not change layer_rc.tcl"
    failed=$((failed + 1))
else
    expect_failure layer_m3_high "FAIL on M3" python3 checks/layer_rc.py --def "$run/6_final.def" --spef "$spef" \
        --lef build/platform/asap7/lef/asap7_tech_1x_201209.lef \
        --rc build/platform/asap7/setRC.tcl "$work/layer_rc_m3_high.tcl"
fi
expect_failure layer_no_spef "cannot run" python3 checks/layer_rc.py --def "$run/6_final.def" --spef "$work/missing.spef" \
    --lef build/platform/asap7/lef/asap7_tech_1x_201209.lef --rc build/platform/asap7/setRC.tcl flow/platform/layer_rc.tcl

# ----------------------------------------------------------------------------
# Slack correlation: one endpoint's global-route slack moved by 40 ps
# ----------------------------------------------------------------------------

awk 'NR == 100 { printf "%-80s %9.1f\n", $1, $2 + 40; next } { print }' \
    "$reports/5_1_repair_endpoints.txt" > "$work/endpoints_moved.txt"
expect_failure slack_moved "FAIL, 1 endpoints" env \
    FLOW_PLATFORM_TCL="$PWD/build/platform/asap7/txdsp/platform.tcl" FLOW_SDC_FUNC="$PWD/constraints/func.sdc" \
    CORRELATION_ODB="$run/6_final.odb" CORRELATION_SPEF="$spef" \
    CORRELATION_ENDPOINTS="$work/endpoints_moved.txt" CORRELATION_OUT="$work/slack_moved.txt" \
    openroad -no_init -threads 4 -exit checks/slack_correlation.tcl
head -n 150 "$reports/5_1_repair_endpoints.txt" > "$work/endpoints_short.txt"
expect_failure slack_short "endpoints listed" env \
    FLOW_PLATFORM_TCL="$PWD/build/platform/asap7/txdsp/platform.tcl" FLOW_SDC_FUNC="$PWD/constraints/func.sdc" \
    CORRELATION_ODB="$run/6_final.odb" CORRELATION_SPEF="$spef" \
    CORRELATION_ENDPOINTS="$work/endpoints_short.txt" CORRELATION_OUT="$work/slack_short.txt" \
    openroad -no_init -threads 4 -exit checks/slack_correlation.tcl

# ----------------------------------------------------------------------------
# Margin table: the clock-tree margin set to zero, and a missing record
# ----------------------------------------------------------------------------

mkdir -p "$work/settings" "$work/reports"
cp flow/settings/*.tcl "$work/settings/"
sed -i -E 's/^set cts_setup_margin +[0-9.]+/set cts_setup_margin      0/' "$work/settings/cts.tcl"
expect_failure margin_zero "margin_table: FAIL" python3 checks/margin_table.py --reports "$reports" \
    --settings "$work/settings" --extracted build/checks/slack_correlation.log
cp "$reports"/*_slack.txt "$work/reports/"
rm "$work/reports/4_1_cts_slack.txt"
expect_failure margin_missing "FAIL, placement" python3 checks/margin_table.py --reports "$work/reports" \
    --settings flow/settings --extracted build/checks/slack_correlation.log

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
