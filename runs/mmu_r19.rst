mmu_r19: ECO of mmu_r18, violating nets routed again
===================================================

mmu_r19 is one round of the top's ECO stage (``make top-eco``, flow/mmu/eco.tcl) on a copy of
mmu_r18's results (work folder build/eco, six threads), read against mmu_r18's sign-off SPEF at SS
and FF (build/signoff/mmu_quick). Since mmu_r17's routing stalled in its late passes, the stage now
ends the router after 30 passes, takes up the wires of every net that the violation report names,
and routes again with up to 20 passes, in at most two such rounds.

The clock step moved the two slow clock pins of mmu_r18 to a nearer leaf, and the repair ran as
in mmu_r17::

  [INFO FLW-0950] Before: setup -57.3 ps, hold -23.2 ps, 419 slew and capacitance misses.
  [INFO FLW-0961] u_inv/all_sent$_SDFFE_PP0P_/CLK: 89.4 um from clkbuf_leaf_207_clk/Y, slew 129.1 ps, arrival 517.6 ps, moved to clknet_leaf_144_clk, 47.4 um away (mean 514.2 ps).
  [INFO RSZ-0038] Inserted 306 buffers in 335 nets.
  [INFO RSZ-0032] Inserted 81 hold buffers.
  [INFO FLW-0954] After repair (new nets unextracted): setup 6.1 ps, hold 10.1 ps, 18 misses.
  [INFO FLW-0930] Moved 287 repair cells off the partitions.
  [INFO FLW-0951] 442 cells new, resized or moved.

Detailed routing went from 26,656 violations after its first pass to 35 at pass 11, and ended
its 30 passes at 16 (39.6 minutes). Taking up the 8 nets that those name and routing again went to
247 after the first pass and ended at 26. The second round took up 10 nets and went to 415, 112
and 83 in its first three passes, and the run was stopped there as not converging (58 minutes of
routing in all). The 26 violations after the first round are
metal spacing and shorts on M3 to M6, with one cut spacing, and lie in two columns: x 177.8 to
178.1 um, the east edge of ``u_bank0`` and ``u_bank2``, and x 350.0 to 352.4 um, the east edge of
``u_bank1`` and ``u_bank3``. Both are where the stage puts the repair buffers that it moves off the
partitions (287 of them), so the likely cause is crowding at those edges, which taking up nets
does not remove (not yet confirmed by a picture of the routing there). The next attempt should place those buffers in the channels' free rows away
from the edges, or keep repair off the crossing nets' partition-edge segments, rather than route
again.

mmu_r19 has no sign-off, since its routing is not clean.

========================== ============================ =====================================
Item                       mmu_r18 (sign-off)           mmu_r19 (ECO estimate, unextracted)
========================== ============================ =====================================
Setup at SS                -57.3 ps, 34 endpoints       +6.1 ps
Hold at FF                 -23.2 ps, 10 endpoints       +10.1 ps
Slew and capacitance       419 pins                     18 pins
Router violations          0                            26 after round 1; 83 when stopped
========================== ============================ =====================================
