#!/usr/bin/env bash
# ============================================================================
# sweep_reopen.sh  Second link reset and transmit reset across the reopening
# ============================================================================

for f in 125 1725 3125; do for p in 0 250 500 750; do for d in 0 880; do

  # Second link reset
  for g in $(seq 15000 700 48000); do
    echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=1600 +fall2=$g"
    echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=0 +fall2=$g +low2=9 +ready_hz=1"
  done

  # Transmit reset
  for t in $(seq 20000 1300 75000); do
    echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=1600 +tx_fall=$t +tx_low=30000"
  done

done; done; done
