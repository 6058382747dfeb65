#!/usr/bin/env bash
# ============================================================================
# run.sh  Link reset sweep on the gate netlist
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

test_dir=$PWD/tests/link_reset_gates
rtl_dir=$(realpath -m "${1:-rtl}")
work=$(realpath -m "${2:-build/link_reset_gates}")
jobs=${JOBS:-8}
delays=${DELAYS:-"3/12 5/20 2/8"}
leads=${LEADS:-$(seq 0 100)}
point_limit=${POINT_LIMIT:-300}
started=$SECONDS

# The bench's register lists are those of TAPS = 6.
taps=6

fail() {
    echo "link_reset_gates: $*"
    echo "0 passed, 1 failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for tool in yosys iverilog vvp timeout xargs; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
shopt -s nullglob
rtl=("$rtl_dir"/*.sv)
sram_models=(tb/models/*.sv)
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL in $rtl_dir"
[[ ${#sram_models[@]} -gt 0 ]] || fail "no SRAM models in tb/models"
for file in synth.tcl cell_models.v icg_model.v link_reset_tb.sv; do
    [[ -f $test_dir/$file ]] || fail "$test_dir/$file is missing"
done
[[ $jobs =~ ^[1-8]$ ]] || fail "JOBS must be 1 to 8, not $jobs"

[[ $work != / && $work != "$PWD" && $work != "$rtl_dir" ]] || fail "build folder $work would hold the sources"
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

netlist=$work/txdsp_gates.v
if ! env RTL_DIR="$rtl_dir" MODEL_DIR="$PWD/tb/models" ICG_MODEL="$test_dir/icg_model.v" \
        NETLIST="$netlist" TAPS=$taps \
        yosys -q -l "$work/synth.log" -c "$test_dir/synth.tcl" > "$work/synth.out" 2>&1; then
    tail -5 "$work/synth.out"
    fail "synthesis of $rtl_dir failed, see $work/synth.log"
fi
[[ -s $netlist ]] || fail "synthesis wrote no netlist"
echo "synthesis: $(grep -E '^ +[0-9]+ cells$' "$work/synth.log" | tail -1 | xargs) from $rtl_dir"

# The longest gate path counts through the SRAMs and clock gates as well,
# so it bounds the real ones from above.
depth=$(sed -n 's/^Longest topological path in txdsp (length=\([0-9]*\)).*/\1/p' "$netlist.depth" | tail -1)
[[ -n $depth ]] || fail "no longest path in $netlist.depth"
for setting in $delays; do
    [[ $setting =~ ^[0-9]+/[0-9]+$ ]] || fail "delay setting $setting is not gate/flop in ps"
    awk -v depth="$depth" -v gate="${setting%/*}" -v flop="${setting#*/}" \
        'BEGIN { exit !(depth * gate + flop < 903.3) }' \
        || fail "$depth gates of ${setting%/*} ps and a ${setting#*/} ps flop exceed the tx_clk period"
done

# ----------------------------------------------------------------------------
# One simulation for each delay setting
# ----------------------------------------------------------------------------

declare -A build_pid
for setting in $delays; do
    gate=${setting%/*}
    flop=${setting#*/}
    folder=$work/gate${gate}_flop${flop}
    mkdir -p "$folder"
    iverilog -g2012 -DGATE_DELAY="$gate" -DFLOP_DELAY="$flop" -s link_reset_tb -o "$folder/sim.vvp" \
        "$test_dir/cell_models.v" "$test_dir/icg_model.v" "$netlist" "${sram_models[@]}" \
        "$test_dir/link_reset_tb.sv" > "$folder/build.log" 2>&1 &
    build_pid[$setting]=$!
done
for setting in $delays; do
    wait "${build_pid[$setting]}" || fail "Icarus could not build the $setting ps bench, see $work"
done

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

run_point() {
    local gate=$1 flop=$2 lead=$3
    local folder=$work/gate${gate}_flop${flop}
    timeout "$point_limit" vvp -n "$folder/sim.vvp" +fall_lead="$lead" > "$folder/lead$lead.log" 2>&1
    echo $? > "$folder/lead$lead.rc"
}
export -f run_point
export work point_limit

sweep_started=$SECONDS
for setting in $delays; do
    for lead in $leads; do
        echo "${setting%/*} ${setting#*/} $lead"
    done
done | xargs -P "$jobs" -n 3 bash -c 'run_point "$@"' _
sweep_time=$((SECONDS - sweep_started))

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A point passes only on one PASS line of its own D and delays and a clean
# exit; a crash, a time-out or a missing line fails it.
passed=0
failed=0
summary=()
for setting in $delays; do
    gate=${setting%/*}
    flop=${setting#*/}
    folder=$work/gate${gate}_flop${flop}
    failing=()
    for lead in $leads; do
        log=$folder/lead$lead.log
        status=$(cat "$folder/lead$lead.rc" 2>/dev/null || echo missing)
        lines=$(grep -E '^(PASS|FAIL)  ' "$log" 2>/dev/null)
        count=$(grep -c . <<< "$lines")
        if [[ $status != 0 ]]; then
            [[ $status == 124 ]] && cause="time-out after $point_limit s" || cause="vvp exited $status"
            line="FAIL  D=$lead ps  gate=$gate ps  flop=$flop ps  $cause, see $log"
        elif [[ $count -ne 1 ]]; then
            line="FAIL  D=$lead ps  gate=$gate ps  flop=$flop ps  $count result lines, see $log"
        elif [[ $lines != "PASS  D=$lead ps  gate=$gate ps  flop=$flop ps"* && \
                $lines != "FAIL  D=$lead ps  gate=$gate ps  flop=$flop ps"* ]]; then
            line="FAIL  D=$lead ps  gate=$gate ps  flop=$flop ps  unparsed result: $lines"
        else
            line=$lines
        fi
        echo "$line"
        if [[ $line == PASS* ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failing+=("$lead")
        fi
    done
    ranges=$(printf '%s\n' "${failing[@]}" | awk '
        function flush() { if (count) text = text (text == "" ? "" : ",") (first == last ? first : first "-" last) }
        NF { if (count && $1 == last + 1) { last = $1; next } flush(); first = $1; last = $1; count++ }
        END { flush(); print text }')
    summary+=("gate $gate ps, flop $flop ps: ${#failing[@]} failing D${ranges:+ ($ranges ps)}")
done

echo
printf '%s\n' "${summary[@]}"
echo "sweep ${sweep_time} s on $jobs jobs, total $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
