mmu_r5: first clock tree of the top
===================================

A trial of the clock step on mmu_r4's placement, with the same provisional partition views. The
partition clock pins come off the clock net before the tree is built, so that the tree builder
balances the top's own registers alone. After the tree, each clock root is delayed into the
partitions' arrival window, and the partition pins get a branch of their own from the clk port: down
the vertical channel to the crossing of the channels, along the central channel to one buffer between
each pair of facing bank pins, and on to the walker::

  [INFO CTS-0018]     Created 319 clock buffers.
  [INFO CTS-0018]     Created 17 clock buffers.
  [INFO FLW-0913] Added 2 root buffers, mean register arrival 446.1 ps at the slow corner.
  [INFO FLW-0920] Added 11 axi_clk root buffers, mean register arrival 471.2 ps at the slow corner.
  [INFO FLW-0921] u_bank0 clock pin at 148.4 ps at the slow corner.
  [INFO FLW-0921] u_bank1 clock pin at 156.5 ps at the slow corner.
  [INFO FLW-0921] u_bank2 clock pin at 148.5 ps at the slow corner.
  [INFO FLW-0921] u_bank3 clock pin at 160.5 ps at the slow corner.
  [INFO FLW-0921] u_walker clock pin at 232.3 ps at the slow corner.
  [INFO RSZ-0046] Found 1946 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6227 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - mmu_r5
   * - bank clock pins at SS
     - at most 170 ps, equal
     - 148 to 161 ps
   * - walker clock pin at SS
     - at most 170 ps
     - 232 ps
   * - mean register arrival, clk, SS and FF
     - 450 ps at SS
     - 453 ps, 309 ps
   * - mean register arrival, axi_clk, SS and FF
     - 450 ps at SS
     - 467 ps, 301 ps
   * - setup WNS at SS
     - 
     - +15.2 ps (``u_inv/wi_kind[0]``)
   * - hold WNS at FF, after repair
     - 
     - +14.6 ps

The walker's pin is 232 ps late: it lies 178 um east of the channel crossing, against 86 um for each
bank pair, and its buffer hangs behind the east buffer. The hold repair is large (6,227 buffers); the
worst endpoint was ``u_back/rx_data[53]`` (-182.7 ps before repair), on a path from a bank's miss
output, whose fast-corner arc is the provisional view's. Both wait for the partitions' own views.
Not checked: routed timing, the flat insertion delay through both levels, and clock slew.
