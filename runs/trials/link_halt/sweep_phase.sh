#!/usr/bin/env bash
# ============================================================================
# sweep_phase.sh  Phase sweep of one link reset fall
# ============================================================================

# The arguments, such as +low=3, are added to every line.
for f in $(seq 25 50 3175); do for p in $(seq 0 50 850); do for d in 0 450 880; do for s in 0 3150; do
  echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=$s $*"
done; done; done; done
