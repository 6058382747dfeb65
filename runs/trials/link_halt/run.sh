#!/usr/bin/env bash
# ============================================================================
# run.sh  Link reset halt sweeps on one revision's RTL
# ============================================================================

set -u
set -o pipefail

trial=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$trial/../../.." && pwd)
revision=${1:-HEAD}
work=$(realpath -m -s "${2:-$repo/build/link_halt}")
jobs=8
run_limit=60
pulses="1 2 3 4 5"
started=$SECONDS

fail() {
    echo "link_halt: $*"
    echo "result: FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------

for tool in git tar patch verilator make timeout xargs awk; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in halt_tb.sv halt_tb_old.sv icg.sv txdsp_pins.patch txdsp_pins_old.patch \
            sweep_phase.sh sweep_resets.sh sweep_reopen.sh; do
    [[ -f $trial/$file ]] || fail "$trial/$file is missing"
done
commit=$(git -C "$repo" rev-parse --verify --quiet "$revision^{commit}") \
    || fail "$revision is not a commit of $repo"
short=$(git -C "$repo" rev-parse --short "$commit")

mkdir -p "$work"
rm -rf "$work/source" "$work/obj" "$work/sweeps"
mkdir -p "$work/source" "$work/obj" "$work/sweeps"

# ----------------------------------------------------------------------------
# RTL of the revision, with the pins split
# ----------------------------------------------------------------------------

git -C "$repo" archive "$commit" rtl tb/models | tar -x -C "$work/source" \
    || fail "could not export rtl and tb/models of $short"
[[ -f $work/source/rtl/txdsp.sv && -f $work/source/rtl/tx_port_control.sv ]] \
    || fail "$short has no rtl/txdsp.sv or rtl/tx_port_control.sv"

# RTL from before commit a8dfd44 has no link_rst_n port on the transmit side.
if grep -Eq '^\s*input\s+logic\s+link_rst_n\s*,' "$work/source/rtl/tx_port_control.sv"; then
    bench=halt_tb.sv
    pins=txdsp_pins.patch
    note=""
else
    bench=halt_tb_old.sv
    pins=txdsp_pins_old.patch
    note="no halt synchronizer: link_rst_n_tx drives nothing, the halt is the first tx_clk edge after the fall"
fi
patch -p1 -d "$work/source" --forward --batch --no-backup-if-mismatch \
        < "$trial/$pins" > "$work/patch.log" 2>&1 \
    || fail "$pins does not fit rtl/txdsp.sv of $short, see $work/patch.log"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

build_started=$SECONDS
binary=$work/obj/halt_tb
verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --top-module halt_tb -j $jobs -Mdir "$work/obj" -o halt_tb \
        "$trial/$bench" "$trial/icg.sv" "$work"/source/rtl/*.sv "$work"/source/tb/models/*.sv \
        > "$work/build.log" 2>&1 \
    || fail "Verilator could not read the bench, see $work/build.log"
make -C "$work/obj" -f Vhalt_tb.mk -j $jobs >> "$work/build.log" 2>&1 \
    || fail "the bench did not compile, see $work/build.log"
[[ -x $binary ]] || fail "no bench binary in $work/obj"
build_time=$((SECONDS - build_started))

# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------

sweeps="phase resets reopen"
for cycles in $pulses; do
    sweeps+=" pulse_$cycles"
done

declare -A script plusargs
script[phase]=sweep_phase.sh
script[resets]=sweep_resets.sh
script[reopen]=sweep_reopen.sh
for cycles in $pulses; do
    script[pulse_$cycles]=sweep_phase.sh
    plusargs[pulse_$cycles]=+low=$cycles
done

for sweep in $sweeps; do
    mkdir -p "$work/sweeps/$sweep"
    "$trial/${script[$sweep]}" ${plusargs[$sweep]:-} | sed 's/[[:space:]]*$//' \
            > "$work/sweeps/$sweep/list.txt" \
        || fail "${script[$sweep]} failed"
    [[ -s $work/sweeps/$sweep/list.txt ]] || fail "${script[$sweep]} gave no runs"
done

run_one() {
    local sweep=$1 index=$2
    shift 2
    local log=$work/sweeps/$sweep/$index.log
    timeout "$run_limit" "$binary" "$@" > "$log" 2>&1
    echo "EXIT $?" >> "$log"
}
export -f run_one
export work binary run_limit

sweep_started=$SECONDS
for sweep in $sweeps; do
    awk -v sweep="$sweep" '{ print sweep, NR, $0 }' "$work/sweeps/$sweep/list.txt"
done | (cd "$work" && xargs -P $jobs -L 1 bash -c 'run_one "$@"' _) \
    || fail "the sweep runner stopped"
sweep_time=$((SECONDS - sweep_started))

# ----------------------------------------------------------------------------
# Results of each run
# ----------------------------------------------------------------------------

kinds="port_open response_unmatched response_stale response_order never_moved taken_twice after_halt never_reopened other"

declare -A label
label[port_open]="port open while link_rst_n is low"
label[response_unmatched]="response naming no moved READ"
label[response_stale]="response to a READ from before the fall"
label[response_order]="responses out of order"
label[never_moved]="word executed that never moved"
label[taken_twice]="word executed twice"
label[after_halt]="word from before the close executed after halt"
label[never_reopened]="port never reopened"
label[other]="other error lines"

# A run is clean only on a zero exit, one RESULT line of the bench's form and
# errors=0; its ERR lines must number as many as its errors field says.
declare -A count
for sweep in $sweeps; do
    folder=$work/sweeps/$sweep
    runs=$(wc -l < "$folder/list.txt")
    awk -v folder="$folder" -v runs="$runs" -v kinds="$kinds" '
        function kind_of(line) {
            if (line ~ /^ERR port open while pin low/)                return "port_open"
            if (line ~ /^ERR response .* names no READ/)               return "response_unmatched"
            if (line ~ /^ERR response to READ .*before fall/)          return "response_stale"
            if (line ~ /^ERR response order/)                          return "response_order"
            if (line ~ /^ERR [A-Z]+ [0-9]+ taken at .* never moved/)   return "never_moved"
            if (line ~ /^ERR [A-Z]+ [0-9]+ taken twice/)               return "taken_twice"
            if (line ~ /^ERR [A-Z]+ [0-9]+ moved at .* after the halt/) return "after_halt"
            if (line ~ /^ERR port never reopened/)                     return "never_reopened"
            return "other"
        }
        BEGIN {
            number = split(kinds, kind, " ")
            result_form = "^RESULT (taken_low=[0-9]+ )?errors=[0-9]+ fall=[-0-9.]+ halt=[-0-9.]+ rise=[-0-9.]+ reopen_cycles=[-0-9.]+ words=[0-9]+$"
            clean = 0; unusable = 0; taken_low_runs = 0; taken_low_seen = 0
            for (i = 1; i <= runs; i++) {
                file = folder "/" i ".log"
                status = "none"; results = 0; result = ""; lines = 0
                for (k = 1; k <= number; k++) seen[kind[k]] = 0

                # Log of one run
                while ((getline line < file) > 0) {
                    if (line ~ /^EXIT /) status = substr(line, 6)
                    else if (line ~ /^RESULT/) { results++; result = line }
                    else if (line ~ /^ERR /) { lines++; seen[kind_of(line)]++ }
                }
                close(file)

                # Usable result
                problem = ""
                if (status == "none")            problem = "no log"
                else if (status == "124")        problem = "time-out"
                else if (status != "0")          problem = "exit " status
                else if (results != 1)           problem = results " RESULT lines"
                else if (result !~ result_form)  problem = "unparsed RESULT line"
                if (problem == "") {
                    errors = result; sub(/.*errors=/, "", errors); sub(/ .*/, "", errors)
                    if (errors + 0 != lines) problem = "errors=" errors " with " lines " ERR lines"
                }
                if (problem != "") {
                    unusable++
                    print i, "UNUSABLE", problem > (folder "/verdicts.txt")
                    continue
                }

                # Clean or failing
                if (result ~ /taken_low=/) {
                    taken_low_seen = 1
                    taken = result; sub(/.*taken_low=/, "", taken); sub(/ .*/, "", taken)
                    if (taken + 0 > 0) taken_low_runs++
                }
                if (lines == 0) {
                    clean++
                    print i, "CLEAN" > (folder "/verdicts.txt")
                    continue
                }

                # Failure kinds
                found = ""
                for (k = 1; k <= number; k++) {
                    if (seen[kind[k]] > 0) {
                        kind_runs[kind[k]]++
                        kind_lines[kind[k]] += seen[kind[k]]
                        found = found " " kind[k]
                    }
                }
                if (seen["never_moved"] > 0 || seen["taken_twice"] > 0) either++
                print i, "FAIL" found > (folder "/verdicts.txt")
            }

            # Totals
            print "runs", runs
            print "clean", clean
            print "failing", runs - clean - unusable
            print "unusable", unusable
            print "either", either + 0
            print "taken_low", (taken_low_seen ? taken_low_runs : "n/a")
            for (k = 1; k <= number; k++) {
                print "runs_" kind[k], kind_runs[kind[k]] + 0
                print "lines_" kind[k], kind_lines[kind[k]] + 0
            }
        }' > "$folder/counts.txt" || fail "the results of $sweep could not be read"
    while read -r key value; do
        count[$sweep,$key]=$value
    done < "$folder/counts.txt"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo "link_halt trial"
printf '  %-10s %s\n' \
    command   "$0 $*" \
    revision  "$revision = $commit" \
    date      "$(date -u '+%Y-%m-%d %H:%M UTC')" \
    bench     "$bench with $pins" \
    simulator "$(verilator --version)" \
    build     "$work"
[[ -n $note ]] && printf '  %-10s %s\n' note "$note"
echo

declare -A title
title[phase]=phase
title[resets]=resets
title[reopen]=reopen
for cycles in $pulses; do
    title[pulse_$cycles]="pulse $cycles"
done

row() {
    local name=$1 key=$2 sweep
    printf '%-48s' "$name"
    for sweep in $sweeps; do
        printf ' %8s' "${count[$sweep,$key]}"
    done
    echo
}

echo "Runs by sweep (phase, pulse N: sweep_phase.sh at 8 and N link_clk cycles;"
echo "resets: sweep_resets.sh; reopen: sweep_reopen.sh); failures count runs"
echo
printf '%-48s' ""
for sweep in $sweeps; do
    printf ' %8s' "${title[$sweep]}"
done
echo
row "runs"                  runs
row "clean runs"            clean
row "failing runs"          failing
row "not run or no result"  unusable
for kind in $kinds; do
    row "${label[$kind]}" runs_$kind
done
row "runs with a parser take while link_in_ready 0"  taken_low
echo

echo "Short link_rst_n pulses over the phase combinations of sweep_phase.sh"
echo
printf '%-10s %6s %12s %15s %8s %15s\n' pulse runs "never moved" "executed twice" either "other failures"
for cycles in $pulses 8; do
    sweep=pulse_$cycles
    [[ $cycles == 8 ]] && sweep=phase
    other=$((count[$sweep,failing] - count[$sweep,either]))
    unit=cycles
    [[ $cycles == 1 ]] && unit=cycle
    printf '%-10s %6s %12s %15s %8s %15s\n' "$cycles $unit" "${count[$sweep,runs]}" \
        "${count[$sweep,runs_never_moved]}" "${count[$sweep,runs_taken_twice]}" \
        "${count[$sweep,either]}" "$other"
done
echo

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Pulses below the minimum of 8 link_clk cycles are outside the interface, so
# their failures are reported and do not fail the trial.
verdict=PASS
for sweep in $sweeps; do
    if [[ ${count[$sweep,unusable]} != 0 ]]; then
        echo "error: ${count[$sweep,unusable]} runs of ${title[$sweep]} were not run or gave no result, see $work/sweeps/$sweep/verdicts.txt"
        verdict=FAIL
    fi
done
for sweep in phase resets reopen; do
    if [[ ${count[$sweep,failing]} != 0 ]]; then
        echo "error: ${count[$sweep,failing]} runs of ${title[$sweep]} failed, see $work/sweeps/$sweep/verdicts.txt"
        verdict=FAIL
    fi
done
for cycles in $pulses; do
    failing=${count[pulse_$cycles,failing]}
    if [[ $failing != 0 ]]; then
        echo "below the 8-cycle minimum: $failing runs of the $cycles-cycle pulse failed"
    fi
done

echo "wall time: build $build_time s, sweeps $sweep_time s on $jobs jobs, total $((SECONDS - started)) s"
echo "result: $verdict"
[[ $verdict == PASS ]]
