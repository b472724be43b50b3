walker_r2: CI gate and early sign-off
=====================================

The same flow as walker_r1 with the supply fix of bank_r2. ``make walker-ci`` passes in func, shift
and merged modes, and the plan check passes with six chains of 687 and 688 flops.
``signoff run signoff/mmu_walker.toml --early`` on 3_place.odb gives SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed, 18,220 timed endpoints. Timing and area
are those of walker_r1.
