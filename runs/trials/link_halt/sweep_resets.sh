#!/usr/bin/env bash
# ============================================================================
# sweep_resets.sh  Link reset with transmit reset, second reset, host stalls
# ============================================================================

for f in $(seq 125 500 3125); do for p in 0 300 600; do for d in 0 880; do

  # Transmit reset
  for t in -40000 -20000 -8000 -3000 -1000 0 1000 3000 8000 15000 20000 25000 30000; do
    echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=3150 +tx_fall=$t +tx_low=30000"
    echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=0 +tx_fall=$t +tx_low=60000 +ready_hz=1"
  done

  # Second link reset
  for g in 0 3000 9000 15000 20000 30000 40000 50000 60000; do
    echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=3150 +fall2=$g"
    echo "+fall_ps=$f +tx_phase=$p +dtx=$d +dsync=0 +fall2=$g +ready_hz=1 +low_extra=1700"
  done

done; done; done
