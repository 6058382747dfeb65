===========================
r07 Detailed Route, Stopped
===========================

Detailed route (stage 5_2_route, 8 threads) was started on run F, the
layout before scan_out was gated, and stopped before its end so that the
work could land. The router's own lines were:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 27386.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 21209 violations.

Iteration 0 took 23 minutes and reached 22.5 GB. No routed database was
written, so no DRC count, extraction, power, IR drop or sign-off timing
exists yet. The next run starts from run G's global route with the larger
clock-tree setup margin (r06).
