bank_r3: first clock tree
=========================

A trial of the clock tree step on bank_r2's placement, ahead of the full clock tree run. The SRAM
clock pins are taken off the clock net before the tree is built and put on the nearest leaf net
after it; the tree is estimated with M5's resistance; after the tree the constraints are read again
with the tree built, so that port budgets count from the registers' mean arrival, and setup and hold
are repaired at both corners with 10 ps of hold margin::

  [INFO CTS-0018]     Created 165 clock buffers.
  [INFO FLW-0912] g_way\[0\].u_way/u_sram/u_macro clock pin on clknet_leaf_19_clk.
  [INFO RSZ-0046] Found 539 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1119 hold buffers.

Timed afterwards in a fresh session in functional mode (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (bank_r2)
     - After the tree
   * - setup WNS, TNS at SS
     - +39.0 ps, 0
     - +7.7 ps, 0
   * - register to register WNS
     - +58.8 ps
     - +44.2 ps
   * - hold WNS, TNS at FF
     - not judged
     - -9.0 ps, -172.6 ps
   * - clock latency at SS
     - 
     - 185 to 261 ps, 76 ps skew
   * - cells, cell area
     - 15,819, 2,290.5 um2
     - 17,227, 2,459.3 um2
   * - SLVT share
     - 16.3%
     - 15.2%

The first fresh report read the constraints before estimating the wires, so at_mean_arrival chose
its reference register from wireless latencies and hold read -18.8 ps; estimating first gave the
figures above. The flow's own repair ended at +10.0 ps of hold against its constraints, so about
19 ps separate the flow's session from a fresh one on the port registers b1_req and on scan inputs
of the command queue. This is open for the full clock tree run, as is BUFx24 for every tree buffer
(the characterisation kept one buffer type). The step took 34 s.
