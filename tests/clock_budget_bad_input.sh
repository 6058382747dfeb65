#!/usr/bin/env bash
# ============================================================================
# clock_budget_bad_input.sh  The clock budget check must reject broken reports
# ============================================================================
# Each case copies a real clock report, breaks one part of it, and expects
# the check to fail on that part. The budgets are set just above the real
# report's own figures, which the unbroken copy must pass.

set -u
cd "$(dirname "$0")/.."

report=${1:-${CLOCK_REPORT:-build/flow/reports/taps6/6_final_clocks.txt}}
work=${CLOCK_BUDGET_WORK:-build/checks/clock_budget_bad}
passed=0
failed=0

if [[ ! -f $report ]]; then
    echo "clock_budget_bad_input: $report is missing, run the flow through a stage that writes it"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

source checks/expect_failure.sh

# ----------------------------------------------------------------------------
# Budgets 5 ps and 5 um above the report's own figures
# ----------------------------------------------------------------------------

budgets=$(python3 - "$report" <<'PYTHON'
import sys
sys.path.insert(0, "checks")
import clock_budget
found = clock_budget.sections(sys.argv[1])
spreads = clock_budget.skews(found["Skew per clock"])
spans, _ = clock_budget.leaves(found["Leaf nets"])
print(f"{spreads['tx_clk'] + 5:.1f} {spreads['link_clk'] + 5:.1f} {max(spans)[0] + 5:.1f}")
PYTHON
)
if [[ -z $budgets ]]; then
    echo "clock_budget_bad_input: $report could not be read"
    exit 1
fi
read -r skew_tx skew_link diameter <<< "$budgets"
echo "budgets: tx_clk $skew_tx ps, link_clk $skew_link ps, leaf diameter $diameter um"
check=(python3 checks/clock_budget.py --skew-tx "$skew_tx" --skew-link "$skew_link" --leaf-diameter "$diameter")

if "${check[@]}" "$report" > "$work/good.log" 2>&1 && grep -q "^clock_budget: PASS" "$work/good.log"; then
    echo "PASS  good  accepted: $(grep -m1 "leaf span" "$work/good.log")"
    passed=$((passed + 1))
else
    echo "FAIL  good  the unbroken report was rejected, see $work/good.log"
    failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# $1 case name, then the edit's arguments. The edit must change the report.
broken() {
    local name=$1
    shift
    python3 - "$report" "$work/$name.txt" "$@" <<'PYTHON'
import re, sys
source, target, edit = sys.argv[1:4]
lines = open(source).read().splitlines()

def section(title):
    start = lines.index(title)
    end = start
    while end < len(lines) and lines[end].strip():
        end += 1
    return start, end

if edit == "drop_section":
    start, end = section(sys.argv[4])
    del lines[start:end + 1]
elif edit == "skew":
    clock, budget = sys.argv[4], float(sys.argv[5])
    start, end = section("Skew per clock")
    for index in range(start + 2, end):
        words = lines[index].split()
        if words[:2] == [clock, "all"]:
            last = float(words[3]) + budget + 20
            lines[index] = f"{clock:<9} {'all':<36} {int(words[2]):6d} {float(words[3]):8.1f} " \
                           f"{float(words[4]):8.1f} {last:8.1f} {last - float(words[3]):9.1f}"
elif edit == "span":
    start, end = section("Leaf nets")
    words = lines[end - 2].split()
    words[5] = f"{float(sys.argv[4]) + 10:.1f}"
    lines[end - 2] = " ".join(words)
elif edit == "garble":
    start, end = section("Leaf nets")
    words = lines[start + 2].split()
    words[5] = "wide"
    lines[start + 2] = " ".join(words)
elif edit == "mode":
    index = next(i for i, line in enumerate(lines) if line.startswith("Clocks of mode"))
    lines[index] = re.sub(sys.argv[4], sys.argv[5], lines[index], count=1)
elif edit == "drop_leaf":
    start, end = section("Leaf nets")
    del lines[start + 2]
open(target, "w").write("\n".join(lines) + "\n")
PYTHON
    if cmp -s "$report" "$work/$name.txt"; then
        echo "FAIL  $name  the edit did not change the report"
        failed=$((failed + 1))
        return 1
    fi
}

expect_failure missing_report "cannot run: .*No such file" "${check[@]}" "$work/missing_clocks.txt"

expect_failure no_budgets "must be set" env -u CLOCK_SKEW_BUDGET_TX -u CLOCK_SKEW_BUDGET_LINK -u LEAF_DIAMETER \
    make --no-print-directory -s clock-budget CLOCK_REPORT="$report"

broken no_sram_section drop_section "SRAMs against their flops" &&
    expect_failure no_sram_section "no 'SRAMs against their flops' section" "${check[@]}" "$work/no_sram_section.txt"

broken no_leaf_section drop_section "Leaf nets" &&
    expect_failure no_leaf_section "no 'Leaf nets' section" "${check[@]}" "$work/no_leaf_section.txt"

broken shift_mode mode "of mode \S+:" "of mode shift:" &&
    expect_failure shift_mode "from mode shift, not the functional" "${check[@]}" "$work/shift_mode.txt"

broken ideal_clock mode "tx_clk propagated" "tx_clk ideal" &&
    expect_failure ideal_clock "tx_clk is ideal" "${check[@]}" "$work/ideal_clock.txt"

broken tx_skew_over skew tx_clk "$skew_tx" &&
    expect_failure tx_skew_over "tx_clk skew: FAIL" "${check[@]}" "$work/tx_skew_over.txt"

broken link_skew_over skew link_clk "$skew_link" &&
    expect_failure link_skew_over "link_clk skew: FAIL" "${check[@]}" "$work/link_skew_over.txt"

broken leaf_over span "$diameter" &&
    expect_failure leaf_over "leaf span: FAIL, 1 of" "${check[@]}" "$work/leaf_over.txt"

broken leaf_garbled garble &&
    expect_failure leaf_garbled "unparsed line in 'Leaf nets'" "${check[@]}" "$work/leaf_garbled.txt"

broken leaf_dropped drop_leaf &&
    expect_failure leaf_dropped "summary counts" "${check[@]}" "$work/leaf_dropped.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
