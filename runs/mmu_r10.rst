mmu_r10: clock tree on mmu_r9
=============================

The clock step of mmu_r5 on mmu_r9's placement, with one change: the walker's buffer on the
partitions' branch is now driven from the channel crossing and stands halfway to the walker's pin,
instead of hanging behind the east bank pair's buffer. The bank's SS view is its own; its FF view
and all of the walker's views are provisional, so the hold figures say little::

  [INFO CTS-0018]     Created 299 clock buffers.
  [INFO CTS-0018]     Created 25 clock buffers.
  [INFO FLW-0913] Added 2 root buffers, mean register arrival 450.1 ps at the slow corner.
  [INFO FLW-0920] Added 10 axi_clk root buffers, mean register arrival 451.8 ps at the slow corner.
  [INFO FLW-0921] u_bank0 clock pin at 149.7 ps at the slow corner.
  [INFO FLW-0921] u_bank1 clock pin at 154.2 ps at the slow corner.
  [INFO FLW-0921] u_bank2 clock pin at 149.7 ps at the slow corner.
  [INFO FLW-0921] u_bank3 clock pin at 154.3 ps at the slow corner.
  [INFO FLW-0921] u_walker clock pin at 169.5 ps at the slow corner.
  [INFO RSZ-0046] Found 2359 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7200 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - mmu_r5
     - mmu_r10
   * - bank clock pins at SS
     - at most 170 ps, equal
     - 148 to 161 ps
     - 150 to 154 ps
   * - walker clock pin at SS
     - at most 170 ps
     - 232 ps
     - 170 ps
   * - mean register arrival, clk, SS and FF
     - 450 ps at SS
     - 453, 309 ps
     - 457, 308 ps
   * - mean register arrival, axi_clk, SS and FF
     - 450 ps at SS
     - 467, 301 ps
     - 448, 287 ps
   * - setup WNS at SS
     - 
     - +15.2 ps
     - +2.5 ps
   * - hold WNS at FF, after repair
     - 
     - +14.6 ps
     - +0.0 ps
   * - placed cell area (um2)
     - 
     - 5,014
     - 4,978

The worst hold endpoint before repair was ``u_back/rx_data[216]`` (-217 ps), a miss receive flop fed
from a bank's miss output, whose FF arc is still provisional. The walker's pin sits on its west edge
at the height of the central channel in the provisional view; the walker's own view decides where it
lands. Not checked: routed timing, clock slew, and flat insertion delay through both levels.
