bank_r5: SRAM grid halo, scan input buffers, hold margin
=======================================================

bank_r4 again from the power grid step, with the SRAM grid's halo cut to 1 um, a buffer on each
scan input, the root delay aimed at 289 ps and a hold margin of 16 ps. Detailed routing again took
29 minutes and ended with no violation.

Sign-off (the same checks as bank_r4) now fails only on the RTL's unread ``test_mode``::

  PASS  electrical   13 of 13 items passed, 45 s
  PASS  slack        36 of 36 items passed, 46 s
  PASS  clocks       10 of 10 items passed, 112 s
  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The worst hold path is a port path into the B1 request register, as expected with a minimum input
delay of zero from the mean clock arrival::

     20   15.1253    0.0117    0.0231    0.1781 ^ clkbuf_leaf_14_clk/Y (BUFx24_ASAP7_75t_L)
                     0.0137    0.0025    0.1806 ^ b1_port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                         0.0114   slack (MET)

The halo cut the VSS hot spot from 2.32% to 1.00%, but VDD still dropped 1.23% in the flow's
analysis. The worst VDD node is now a clock leaf buffer (clkbuf_leaf_92_clk) at the west end of a
row beside way 2, at x = 115.3 um: the nearest VDD strap on M5 (x = 114.4 um) lies over the macro's
keep-out and meets no rail, so that row is fed from the next strap 4.5 um east. The M5 straps are now
2.7 um apart, which takes 7% of M5's tracks (5% of them were used by signals).

The hold margin of 16 ps cost 1,955 hold buffers at the tree step against 842 with 10 ps, 1,244 of
them on scan paths from QN to SI, where a neighbour's clock-to-output alone does not cover the
margin. Sign-off found 11.4 ps, so extraction took only 4.6 ps this time. The margin is now 13 ps,
which should leave about 7 ps for the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_r4
     - bank_r5
   * - setup WNS at SS, func (sign-off)
     - +30.1 ps
     - +59.2 ps
   * - hold WNS at FF (sign-off)
     - +2.8 ps
     - +11.4 ps
   * - flop clock arrival at SS (sign-off)
     - mean 262 ps, skew 26 ps
     - 266 to 288 ps, mean 275 ps, skew 23 ps
   * - SRAM clock arrival at SS
     - 231 to 235 ps
     - 245 to 247 ps
   * - clock pin slew at TT
     - 25 ps
     - 24 ps
   * - hold buffers (tree, global route)
     - 842, 117
     - 1,955, 123
   * - cells, cell area, utilisation
     - 16,982, 2,442 um2, 52.6%
     - 18,096, 2,523 um2, 53.1%
   * - IR drop VDD, VSS (flow, default activity)
     - 1.36%, 2.32%
     - 1.23%, 1.00%
   * - overflow, DRC
     - 0, 0
     - 0, 0

The root delay at the tree step reached 288.4 ps and extraction gave 275.0 ps, 13 ps less, so the
next run aims at 293 ps. Not run: the bench and what needs it.
