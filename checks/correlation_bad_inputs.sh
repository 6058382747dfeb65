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

source checks/expect_failure.sh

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

# The endpoint is one that the check passed on the real input (within
# 10 ps), so the broken input must fail exactly one endpoint more.
baseline=build/checks/slack_correlation.txt
if [[ ! -f $baseline || ! -f build/checks/slack_correlation.log ]]; then
    echo "FAIL  slack_moved  run make slack-correlation first"
    failed=$((failed + 1))
else
    misses=$(sed -n 's/^slack_correlation: FAIL, \([0-9]*\) endpoints.*/\1/p' build/checks/slack_correlation.log)
    misses=${misses:-0}
    moved=$(awk 'NR > 1 && $4 != "missing" && $4 + 0 < 10 && $4 + 0 > -10 { print $1; exit }' "$baseline")
    awk -v name="$moved" '$1 == name { printf "%-80s %9.1f\n", $1, $2 + 40; next } { print }' \
        "$reports/5_1_repair_endpoints.txt" > "$work/endpoints_moved.txt"
    expect_failure slack_moved "FAIL, $((misses + 1)) endpoints" env \
        FLOW_PLATFORM_TCL="$PWD/build/platform/asap7/txdsp/platform.tcl" FLOW_SDC_FUNC="$PWD/constraints/func.sdc" \
        CORRELATION_ODB="$run/6_final.odb" CORRELATION_SPEF="$spef" \
        CORRELATION_ENDPOINTS="$work/endpoints_moved.txt" CORRELATION_OUT="$work/slack_moved.txt" \
        openroad -no_init -threads 4 -exit checks/slack_correlation.tcl
fi
head -n 150 "$reports/5_1_repair_endpoints.txt" > "$work/endpoints_short.txt"
expect_failure slack_short "endpoints listed" env \
    FLOW_PLATFORM_TCL="$PWD/build/platform/asap7/txdsp/platform.tcl" FLOW_SDC_FUNC="$PWD/constraints/func.sdc" \
    CORRELATION_ODB="$run/6_final.odb" CORRELATION_SPEF="$spef" \
    CORRELATION_ENDPOINTS="$work/endpoints_short.txt" CORRELATION_OUT="$work/slack_short.txt" \
    openroad -no_init -threads 4 -exit checks/slack_correlation.tcl

# ----------------------------------------------------------------------------
# Margin table: a covered margin set to zero, hold short of the top's
# margin, and a missing record
# ----------------------------------------------------------------------------

# The records are made up so that every stage is covered, since a real run
# may leave rows uncovered. The same records must then fail once the clock
# tree's margin is set to zero, and once a record is missing.
mkdir -p "$work/good" "$work/settings"
printf 'ideal    60.0\noffsets  45.0\nafter    50.0\n' > "$work/good/3_5_tree_offsets_slack.txt"
printf 'before   20.0\nafter    40.0\n' > "$work/good/4_1_cts_slack.txt"
printf 'before   15.0\nafter     5.0\n' > "$work/good/5_1_global_route_slack.txt"
printf 'before    5.0\nafter     8.0\n' > "$work/good/5_1_repair_slack.txt"
printf 'extracted 10.0\nafter    10.0\n' > "$work/good/5_3_eco_slack.txt"
printf 'extracted 10.0\nafter    10.0\n' > "$work/good/5_4_eco_slack.txt"
printf 'extracted setup WNS 12.0 ps\n' > "$work/good/extracted.log"
for mode in func shift; do
    mkdir -p "$work/signoff/timing/$mode/FF"
    printf 'clock\ttx_clk\t0.9033\nslack\tmin\tdata\t0\t0.0081\tend\tstart\nend\n' \
        > "$work/signoff/timing/$mode/FF/sta.tsv"
done
cp flow/settings/*.tcl "$work/settings/"
if python3 checks/margin_table.py --reports "$work/good" --settings "$work/settings" \
        --extracted "$work/good/extracted.log" --signoff "$work/signoff" > "$work/margin_good.log" 2>&1; then
    echo "PASS  margin_good  accepted: $(tail -n 1 "$work/margin_good.log")"
    passed=$((passed + 1))
else
    echo "FAIL  margin_good  the covered records were rejected, see $work/margin_good.log"
    failed=$((failed + 1))
fi
sed -i -E 's/^set cts_setup_margin +[0-9.]+/set cts_setup_margin      0/' "$work/settings/cts.tcl"
expect_failure margin_zero "^clock tree .* NO$" python3 checks/margin_table.py --reports "$work/good" \
    --settings "$work/settings" --extracted "$work/good/extracted.log" --signoff "$work/signoff"
cp flow/settings/cts.tcl "$work/settings/cts.tcl"
sed -i 's/0.0081/0.0041/' "$work/signoff/timing/shift/FF/sta.tsv"
expect_failure margin_top_hold "^shift .* NO$" python3 checks/margin_table.py --reports "$work/good" \
    --settings "$work/settings" --extracted "$work/good/extracted.log" --signoff "$work/signoff"
sed -i 's/0.0041/0.0081/' "$work/signoff/timing/shift/FF/sta.tsv"
rm "$work/good/4_1_cts_slack.txt"
expect_failure margin_missing "FAIL, placement" python3 checks/margin_table.py --reports "$work/good" \
    --settings "$work/settings" --extracted "$work/good/extracted.log" --signoff "$work/signoff"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
