#!/usr/bin/env bash
# ============================================================================
# views_bad_input.sh  The view read-back must reject broken views
# ============================================================================
# Run after `make views`. Each case reads back a copy of one view with a
# known fault and expects views_read_back.py to fail on exactly that view.

set -u
cd "$(dirname "$0")/.."

views=${VIEWS_DIR:-build/views}
odb=${VIEWS_ODB:-build/flow/taps6/6_final.odb}
work=$views/bad_input
passed=0
failed=0

for file in txdsp_func_SS.lib txdsp_SS.spef txdsp_func.sdc txdsp.lef work/facts.txt; do
    if [[ ! -f $views/$file ]]; then
        echo "views_bad_input: $views/$file is missing, run make views first"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
export FLOW_PLATFORM_TCL=${FLOW_PLATFORM_TCL:-$PWD/build/platform/asap7/txdsp/platform.tcl}

source checks/expect_failure.sh

read_back() {
    python3 flow/scripts/views_read_back.py --views "$views" --work "$views/work" "$@"
}

# ----------------------------------------------------------------------------
# Liberty cut off halfway
# ----------------------------------------------------------------------------

lines=$(wc -l < "$views/txdsp_func_SS.lib")
head -n $((lines / 2)) "$views/txdsp_func_SS.lib" > "$work/txdsp_func_SS.lib"
expect_failure liberty_truncated "views liberty +txdsp_func_SS.lib +FAIL" \
    read_back --only liberty --file "$work/txdsp_func_SS.lib"

# ----------------------------------------------------------------------------
# SPEF without the first net that has a load
# ----------------------------------------------------------------------------

python3 - "$views/txdsp_SS.spef" "$work/txdsp_SS.spef" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
for block in re.finditer(r"\*D_NET .*?\*END\n", text, re.S):
    connections = re.search(r"\*CONN\n(.*?)\n\*(CAP|RES|END)", block.group(0), re.S).group(1)
    if re.search(r" O\b", connections) and re.search(r" I\b", connections):
        open(sys.argv[2], "w").write(text[:block.start()] + text[block.end():])
        break
else:
    sys.exit("no net with a load found")
PYTHON
expect_failure spef_net_missing "views spef +txdsp_SS.spef +FAIL .*unannotated" \
    read_back --only spef --file "$work/txdsp_SS.spef"

# ----------------------------------------------------------------------------
# SDC naming a port that the netlist lacks
# ----------------------------------------------------------------------------

cp "$views/txdsp_func.sdc" "$work/txdsp_func.sdc"
echo "set_load 4.0 [get_ports {dac_spare}]" >> "$work/txdsp_func.sdc"
expect_failure sdc_unknown_port "views sdc +txdsp_func.sdc +FAIL .*warnings" \
    read_back --only sdc --file "$work/txdsp_func.sdc"

# ----------------------------------------------------------------------------
# Abstract without the pin dac_code[0]
# ----------------------------------------------------------------------------

awk '/^  PIN dac_code\[0\]$/ { skip = 1 } !skip { print } /^  END dac_code\[0\]$/ { skip = 0 }' \
    "$views/txdsp.lef" > "$work/txdsp.lef"
expect_failure lef_pin_missing "views lef +txdsp.lef +FAIL .*signal pins" \
    read_back --only lef --file "$work/txdsp.lef"

# ----------------------------------------------------------------------------
# Model written from the SDC with the clock ports' driving cell
# ----------------------------------------------------------------------------

expect_failure liberty_clock_driver "still has a driving cell" env \
    FLOW_SCRIPTS="$PWD/flow/scripts" VIEWS_LIBRARIES="$views/work/libraries.tcl" VIEWS_WORK="$work" \
    VIEWS_ODB="$odb" VIEWS_MODE=func VIEWS_CORNER=SS VIEWS_SDC="$PWD/constraints/func.sdc" \
    VIEWS_SPEF="$views/txdsp_SS.spef" VIEWS_LIB="$work/txdsp_func_SS_driven.lib" \
    openroad -no_init -threads 2 -exit flow/scripts/write_liberty.tcl

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
