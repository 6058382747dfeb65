#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh  Each check must reject a broken input
# ============================================================================

set -u
cd "$(dirname "$0")/.."

work=build/checks/bad
layout=${1:-${LAYOUT_ODB:-}}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

source checks/expect_failure.sh

# ----------------------------------------------------------------------------
# Four-state check on RTL with a lost reset
# ----------------------------------------------------------------------------

# The outbound valid flop of the link port loses its clear while the port is
# closed, so it keeps the X it starts with. The lost reset of the port state
# register itself is not used here, because every state, an unknown one
# included, falls back to CLOSED on the close request that the transmit reset
# raises, and that mutant passes the check.
cp -r rtl "$work/rtl"
sed -i '/if (!open) begin/,/end else if (return_pop) begin/c\        if (return_pop) begin' \
    "$work/rtl/link_formatter.sv"
if cmp -s rtl/link_formatter.sv "$work/rtl/link_formatter.sv"; then
    echo "FAIL  lost_reset  the edit did not change link_formatter.sv"
    failed=$((failed + 1))
else
    expect_failure lost_reset "^FAIL  link_out_valid" checks/xcheck.sh "$work/rtl" "$work/xcheck"
fi

# ----------------------------------------------------------------------------
# SLVT share and utilization on a broken layout
# ----------------------------------------------------------------------------

expect_failure missing_layout "missing or unreadable" checks/slvt_utilization.sh "$work/missing.odb"

# Half of the RVT and LVT cells are swapped to their SLVT masters, which puts
# the share far above the limit without moving any cell.
if [[ -z $layout || ! -f $layout ]]; then
    echo "FAIL  slvt_swapped  no placed database (argument or LAYOUT_ODB)"
    failed=$((failed + 1))
else
    cat > "$work/swap.tcl" <<EOF
read_db $layout
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[\$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(R|L)\$} \$name -> stem]} continue
    if {[string match TAPCELL* \$name] || [incr index] % 2} continue
    set slvt [\$db findMaster \${stem}_SL]
    if {\$slvt ne "NULL" && [\$inst swapMaster \$slvt]} {
        incr swapped
    }
}
puts "swapped \$swapped instances to SLVT"
write_db $work/slvt_swapped.odb
EOF
    if openroad -no_init -threads 1 -exit "$work/swap.tcl" > "$work/swap.log" 2>&1 \
            && [[ -f $work/slvt_swapped.odb ]]; then
        grep "^swapped" "$work/swap.log"
        expect_failure slvt_swapped "^FAIL  slvt" checks/slvt_utilization.sh "$work/slvt_swapped.odb"
    else
        echo "FAIL  slvt_swapped  the bad database could not be written, see $work/swap.log"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
