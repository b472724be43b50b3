bank_r6: M5 straps at 2.7 um
============================

bank_r5 again from the power grid step, with the M5 straps 2.7 um apart, the root delay aimed at
293 ps and a hold margin of 13 ps. Detailed routing took 37 minutes and ended with no violation,
and global routing still had no overflow.

The flow's static analysis now gives 0.53% on VDD and 0.27% on VSS (bank_r5: 1.23% and 1.00%)::

  Net              : VDD
  Worstcase IR drop: 3.31e-03 V
  Percentage drop  : 0.53 %

Sign-off again fails only on the unread ``test_mode``, but two figures got worse. Hold at FF is
+4.8 ps, less than the 5 ps or so that the top needs, and the flops' clock arrivals at SS spread
from 268 to 310 ps, 10 ps past the plan's 300. The late flops are the 160 behind two branch buffers
of the tree (clkbuf_4_8 and clkbuf_4_9). Their leaves sit west of way 2, but the tree builder, which
steers buffers off the macros itself, put both on the macro's east edge::

  clkbuf_4_9__f_clk   BUFx24   (115.3, 37.5)   9 leaf buffers, the farthest 58 um away
  clknet_4_9 leaves   mean 302.9 ps at SS, against 278 to 285 ps behind the other branches

Built without that steering (``-no_obstruction_aware``), on the same placement, the buffers land over
the macro and the legaliser moves each to the nearest free site, and the flops' estimated arrivals
spread by 18 ps instead of 29. The next run builds the tree so, and raises the hold margin to 14 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank_r5
     - bank_r6
   * - setup WNS at SS, func (sign-off)
     - +59.2 ps
     - +19.0 ps
   * - hold WNS at FF (sign-off)
     - +11.4 ps
     - +4.8 ps
   * - flop clock arrival at SS (sign-off)
     - 266 to 288 ps, mean 275 ps, skew 23 ps
     - 268 to 310 ps, mean 284 ps, skew 42 ps
   * - clock pin slew at TT
     - 24 ps
     - 28 ps
   * - hold buffers (tree, global route)
     - 1,955, 123
     - 1,223, 278
   * - cells, cell area, utilisation
     - 18,096, 2,523 um2, 53.1%
     - 17,497, 2,480 um2, 52.8%
   * - IR drop VDD, VSS (flow, default activity)
     - 1.23%, 1.00%
     - 0.53%, 0.27%
   * - overflow, DRC
     - 0, 0
     - 0, 0

Not run: the bench and what needs it; the IR drop above is the flow's estimate, not sign-off's.
