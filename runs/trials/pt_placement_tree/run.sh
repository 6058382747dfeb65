#!/usr/bin/env bash
# ============================================================================
# run.sh  Placement sized on the built tree, then the tree rebuilt
# ============================================================================

set -eu
trial=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$trial/../../.." && pwd)
run=${1:-$repo/build/flow/taps6}
work=$(realpath -m "${2:-$repo/build/placement_tree}")
mkdir -p "$work/reports"

for file in 3_5_tree_offsets.odb 4_1_cts_balanced.odb scan_chains.txt scan_parity.txt; do
    test -f "$run/$file" || { echo "placement_tree: $run/$file is missing"; exit 1; }
done
cp "$run/scan_chains.txt" "$run/scan_parity.txt" "$work"

THREADS=4 . "$trial/../flow_env.sh"

# Sizing on the tree that the tree stage built, then on the placement, by
# the flow's scripts for that step (flow/scripts/tree_sizes.tcl and
# apply_sizes.tcl), which took over the trial's own two scripts (commit
# b83d562); tree_sizes.tcl appends its figures to a slack record.
echo "trial pt" > "$work/reports/sized_slack.txt"
env STAGE_IN="$run/4_1_cts_balanced.odb" PLACEMENT="$work/sized.odb" SIZES="$work/sizes.txt" \
    STAGE_REPORTS="$work/reports" $openroad "$repo/flow/scripts/tree_sizes.tcl" > "$work/size_on_tree.log" 2>&1
env STAGE_IN="$run/3_5_tree_offsets.odb" STAGE_OUT="$work/sized.odb" SIZES="$work/sizes.txt" \
    STAGE_REPORTS="$work/reports" $openroad "$repo/flow/scripts/apply_sizes.tcl" > "$work/apply_sizes.log" 2>&1

# The tree stage's first three steps on the sized placement
env STAGE_IN="$work/sized.odb" STAGE_TREE="$work/tree.odb" STAGE_OUT="$work/cts.odb" STAGE_REPORTS="$work/reports" \
    $openroad "$repo/flow/scripts/cts.tcl" > "$work/cts.log" 2>&1
env STAGE_IN="$work/tree.odb" STAGE_OUT="$work/leaves.odb" STAGE_REPORTS="$work/reports" \
    $openroad "$repo/flow/scripts/cts_leaf_balance.tcl" > "$work/leaves.log" 2>&1
env STAGE_IN="$work/leaves.odb" STAGE_OUT="$work/balanced.odb" STAGE_REPORTS="$work/reports" \
    $openroad "$repo/flow/scripts/cts_balance.tcl" > "$work/balance.log" 2>&1
env STAGE_IN="$work/balanced.odb" $openroad "$trial/measure.tcl" > "$work/measure.log" 2>&1

grep -h "^tree_sizes:\|^apply_sizes:\|^measure:" "$work"/size_on_tree.log "$work"/apply_sizes.log "$work"/measure.log
