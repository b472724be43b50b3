mmu_r13: global route of the top, congestion and repair
=======================================================

mmu_r12 met neither setup nor hold on the routed top, and the cause lay in global routing. Its
vertical gcells in the back end column (x 352 to 361 um, y 120 to 128 um) overflowed by one track
each, beside the mouth of the central channel where the command bus, the west banks' miss buses
and the walker's west pins turn north. The router's extra iterations cleared the overflow by
sending 89 nets and one clock net round the walker, along the die's east and south edges. A script
over the routed DEF (routed length against the pins' bounding box) found them::

  nets 40880 detoured (len>2*hpwl+30um) 89 clock 1
     577.9    48.8 u_back/u_queue/net7523 clock=False pins=2
     580.6    55.0 u_back/_0457_ clock=False pins=4

The clock net ``clknet_5_20_0_clk`` ran about 600 um instead of 90 um, so its leaf buffer saw
1,353 ps of slew and the bank miss receive flops behind it were clocked at 1,023 ps. That late clock
caused the hold misses from ``u_bank2`` and ``u_bank3``, and the detoured data nets the setup misses.

Three attempts, each started from the tree database of mmu_r11 (4_cts.odb), were judged at global
route.

- Region adjustments over the column (set_global_routing_region_adjustment) gave capacities of
  minus 2,000% and more in the resource table, so those runs were stopped. Layer adjustments
  alone are used.
- Layer adjustments of 0.15 on M5 and M6 and 0.05 on M7 (variant a), and 0.2 on M3 and M4, 0.1 on
  M5 and M6 and 0 on M7 (variant b), both with the platform's 0.25 on M2. Both needed fewer extra
  iterations (9 and 8, against 23). The flow's repair after global routing, run in a hook of the
  project's own, stopped in both on DPL-0036 again. The resizer legalises its own buffers when it
  works on global-route parasitics, at the stock reach of 500 sites and 100 rows, and long-wire
  buffers for the ``u_regs`` configuration nets had landed over a bank.
- Design repair on placement parasitics, then a script that moves every cell standing over a
  partition to just outside its nearest edge, then legalisation with a reach of 100 by 60 um.
  Variant b then met timing at global route: setup +25.1 ps, hold +19.8 ps after 912 hold
  buffers, but 164 pins still over the slew limit on nets that the routes made longer than their
  Steiner trees (the bank response nets into ``u_front/u_out0`` and ``u_out1``, and the miss nets
  into ``u_back``).

Variant b's settings are kept (flow/mmu/grt.tcl). The next run, mmu_r14, adds a second design
repair on global-route parasitics.
