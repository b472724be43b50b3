bank_r8: a clock column for each channel
========================================

bank_r6's placement again from the clock tree step, with the tree built from the floorplan as
described in bank_r7 and a hold margin of 14 ps. The step reports the columns and the buffers put in
front of their taps::

  [INFO FLW-0917] Clock column 0: 124 flops.
  [INFO FLW-0917] Clock column 1: 357 flops.
  [INFO FLW-0917] Clock column 2: 1682 flops.
  [INFO FLW-0917] Clock column 3: 265 flops.
  [INFO FLW-0917] Clock column 4: 423 flops.
  [INFO FLW-0915] Added 1 buffers in front of clkbuf_column_0/A, mean arrival of its 124 registers 224.9 ps at the slow corner.
  [INFO FLW-0915] Added 0 buffers in front of clkbuf_column_2/A, mean arrival of its 1682 registers 227.1 ps at the slow corner.
  [INFO FLW-0913] Added 3 root buffers, mean register arrival 292.9 ps at the slow corner.

Global routing had no overflow and detailed routing ended clean after 28 minutes. The extracted
tree reaches every flop within 18 ps, and came out only 5 ps faster than its placement estimate,
against 9 to 13 ps for the tree over the whole bank, since no clock wire detours round an SRAM now.

Sign-off fails on slew at FF, on five inputs of one net::

  u_state/_13989_/A                       0.320000    0.323136   -0.003136 (VIOLATED)

The net (u_state/net2243) has 46 loads on a BUFx10 and 62 fF. Its slew is 312 ps at SS, under the
limit, but the FF library gives the same inputs 0.92 fF against 0.64 fF at SS, so the slew is higher
there. The flow repairs slew at the slow corner only, and without margin. It now keeps 10% (SLEW_MARGIN).
The mean arrival, 287.6 ps, is 7.6 ps above the plan's 280, so the next run aims the root delay at
285 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_r6
     - bank_r8
   * - setup WNS at SS, func (sign-off)
     - +19.0 ps
     - +15.6 ps
   * - hold WNS at FF (sign-off)
     - +4.8 ps
     - +7.6 ps
   * - flop clock arrival at SS (sign-off)
     - 268 to 310 ps, mean 284 ps, skew 42 ps
     - 279 to 297 ps, mean 288 ps, skew 18 ps
   * - SRAM clock arrival at SS
     - 252 to 254 ps
     - 257 to 258 ps
   * - port register skew
     - 19 ps
     - 7.5 ps
   * - clock pin slew at TT
     - 28 ps
     - 22 ps
   * - hold buffers (tree, global route)
     - 1,223, 278
     - 1,142, 156
   * - cells, cell area, utilisation
     - 17,497, 2,480 um2, 52.8%
     - 17,319, 2,473 um2, 52.8%
   * - IR drop VDD, VSS (flow, default activity)
     - 0.53%, 0.27%
     - 0.48%, 0.28%
   * - overflow, DRC
     - 0, 0
     - 0, 0

The worst setup path is still the one of bank_r1, from the B2 operation register through the
compare key select into every way's comparator and the way select; the SRAM read path has 340 ps.
