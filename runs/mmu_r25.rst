mmu_r25: the ECO of mmu_r20 again, with tap cells held and the clock steps reordered
=====================================================================================

mmu_r25 is the top's ECO round on mmu_r20 with its placement routed by the flow (``make
top-eco-reroute NUM_CORES=8 MMU_WORK=build/flow/mmu.before
MMU_ECO_SPEF=build/signoff/mmu_r20p/parasitics``, at commit 1f4aae3), read against mmu_r20's
sign-off SPEF. The full sign-off run of mmu_r23 had emptied mmu_r20's folder, so its SPEF was
extracted again by sign-off itself (``signoff run signoff/mmu.toml --only parasitics --out
build/signoff/mmu_r20p -D work=build/flow/mmu.before``).

mmu_r24, a round on mmu_r23 with mmu_r23's SPEF, was stopped during detailed routing once the full
sign-off run of mmu_r23 showed its placement check failing (below): it started from mmu_r23's
moved tap cell and would have kept it.

Causes and changes
------------------

- mmu_r23's placement check failed: 18 cells in the first row at the die's west edge stand on a
  well with no tap cell. mmu_r20 has the row's tap ``PHY_EDGE_ROW_0_1_Left_1906`` at (1.080,
  1.080) um, LOCKED; in mmu_r23 it is at (1.188, 1.620) um, PLACED. The ECO stage locked every
  placed cell while it worked and then set every locked cell to placed, the 6,406 tap cells and
  the five partitions among them, and the legaliser of the flow's repair after global routing then
  moved that tap. Tap and end cells and partitions now stay locked, and only the cells that the
  stage locked are let go.
- mmu_r23 trimmed the back end column by 50.8 ps because of the nine u_inv registers, which the
  next step moves anyway; registers later than 530 ps are now left out of a region's trim.
- mmu_r23's new leaf for the u_inv registers (on a leaf net 97 um away) came out at 536 ps, 51 ps
  over its estimate, and the bank reset registers, given buffers on their long leaf nets, at
  535.7 ps. The new leaves are now placed after the trim, with the arrivals after it, for
  registers later than 500 ps and for those whose clock slew is over 58 ps at SS, with a wire
  allowance of 0.6 ps a um and 30 ps for the buffer measured on mmu_r23.

The round
---------

From the ECO's log::

  [INFO FLW-0950] Before: setup 5.3 ps, hold -22.9 ps, 404 slew and capacitance misses.
  [INFO FLW-0973] Clock region column: latest register 507.5 ps at the slow corner, over 498.0 ps; 1 of 6 delay buffers in front of its root removed (clk_delay9164, 22.2 ps).
  [INFO FLW-0973] Clock region corner: latest register 515.1 ps at the slow corner, over 498.0 ps; 1 of 3 delay buffers in front of its root removed (clk_delay9171, 24.4 ps).
  [INFO FLW-0975] 2 registers on clknet_3_2__leaf_clkroot_channel_net (later than 500.0 ps or slow) get clkbuf_late_1 at 97.8, 107.2 um, fed from clkbuf_2_1_0_clkroot_channel_net 66.1 um away (estimate 483.1 ps).
  [INFO FLW-0975] 2 registers on clknet_3_3__leaf_clkroot_channel_net (later than 500.0 ps or slow) get clkbuf_late_2 at 271.8, 107.2 um, fed from clkbuf_1_0_0_clkroot_channel_net 100.5 um away (estimate 471.3 ps).
  [INFO FLW-0975] 9 registers on clknet_leaf_26_clkroot_column_net (later than 500.0 ps or slow) get clkbuf_late_3 at 448.4, 125.9 um, fed from clkbuf_0_clkroot_column_net 116.3 um away (estimate 482.6 ps).
  [INFO RSZ-0038] Inserted 304 buffers in 321 nets.
  [INFO RSZ-0032] Inserted 40 hold buffers.
  [INFO FLW-0954] After repair (new nets unextracted): setup 18.6 ps, hold 11.6 ps, 26 misses.
  [INFO FLW-0951] 413 cells new, resized or moved; 11 clock nets changed.

The flow's global route (13.4 minutes, no overflow, 547,393 um) and its repair added 344 and 43
buffers for slew, resized 282 cells and added 229 hold buffers, and then estimated setup
-40.2 ps: ``u_inv/busy`` to ``u_back/u_queue/used[4]``, whose net from ``u_inv/_784_`` (AND2x2)
carries 32.1 fF and a 199.5 ps edge into ``u_back/_3127_`` (174.5 ps). Detailed routing went
18,705 -> 3,988 -> 3,369 -> 128 -> 15 -> 0 in six passes (45.2 minutes). The flow's final report
gave setup -18.7 ps.

Sign-off of the timing and placement groups
-------------------------------------------

``signoff run signoff/mmu.toml --only parasitics,slack,electrical,clocks,placement --out
build/signoff/mmu_q25 -D work=build/flow/mmu_eco -j 6``::

  PASS  placement    4 of 4 items passed, 12 s
  PASS  parasitics   3 of 3 items passed, 102 s
  OPEN  electrical   7 of 13 items passed, 102 s
          fail slew/func/SS: 33 pins over; worst wire14427/A 0.4262 ns (at most 0.32), place7703/Y 0.4039 ns (at most 0.32)
          fail slew/func/TT: 9 pins over; worst wire14427/A 0.4197 ns (at most 0.32), u_regs/wire14213/A 0.3926 ns (at most 0.32)
          fail slew/func/FF: 8 pins over; worst wire14427/A 0.418 ns (at most 0.32), u_regs/wire14213/A 0.3911 ns (at most 0.32)
  FAIL  slack        29 of 30 items passed, 102 s
          fail setup/func/SS: -0.018736 ns (at least 0), u_inv/busy$_SDFFE_PN0P_/QN to u_back/u_queue/used[4]$_SDFF_PN0_/D; 2 of 11357 endpoints miss, by 0.03035 ns in all
  FAIL  clocks       16 of 17 items passed, 341 s
          fail pending/*: nothing fails under the pending row mmu:clocks: remove the row
  figures: die_area_um2=96893 core_area_um2=95442 cell_area_um2=5343.2 period_ns=1.111 setup_slack_ns=-0.018736 hold_slack_ns=0.007658

So mmu_r25 passes the placement check and every clock check (port register skew and clock slew,
which mmu_r20 and mmu_r23 missed), hold passes at every corner (+7.7 ps), and 33 pins are over the
slew limit at SS (mmu_r23: 45). Setup misses by 18.7 ps on two endpoints at SS, on the path that
the global route's estimate had already shown at -40.2 ps; the ECO's own repair, on mmu_r20's
parasitics, had seen that path met. mmu_r26 is the next round, on mmu_r25 with mmu_r25's SPEF.
