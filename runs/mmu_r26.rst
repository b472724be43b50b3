mmu_r26: a second ECO round, on mmu_r25
=======================================

mmu_r26 is the top's ECO round on mmu_r25, read against mmu_r25's sign-off SPEF
(build/signoff/mmu_q25), its placement routed by the flow's own steps (``make top-eco-reroute
NUM_CORES=8 MMU_WORK=build/flow/mmu_eco MMU_ECO_SPEF=build/signoff/mmu_q25/parasitics
MMU_ECO_WORK=build/flow/mmu_eco26`` at commit 1f4aae3, then ``make top-eco-take
MMU_ECO_WORK=build/flow/mmu_eco26``, which made it build/flow/mmu). It is what a second round of
``make top-eco-reroute`` after mmu_r25 gives; ``make signoff`` runs one round.

The round
---------

From the ECO's log::

  [INFO FLW-0950] Before: setup -18.7 ps, hold 1.9 ps, 33 slew and capacitance misses.
  [INFO FLW-0973] Clock region column: latest register 502.7 ps at the slow corner, over 498.0 ps; 1 of 5 delay buffers in front of its root removed (clk_delay9168, 25.6 ps).
  [INFO FLW-0963] 572 port registers of clk, mean clock arrival 516.6 ps, earliest 467.3 ps.
  [INFO FLW-0964] Leaf clknet_leaf_93_clkroot_corner_net delayed by clkbuf_delay_0.
  [INFO FLW-0964] Leaf clknet_leaf_18_clkroot_column_net delayed by clkbuf_delay_1.
  [INFO FLW-0964] Leaf clknet_leaf_19_clkroot_column_net delayed by clkbuf_delay_2.
  [INFO FLW-0964] Leaf clknet_leaf_9_clkroot_column_net delayed by clkbuf_delay_3.
  [INFO RSZ-0038] Inserted 22 buffers in 40 nets.
  [INFO RSZ-0032] Inserted 9 hold buffers.
  [INFO FLW-0954] After repair (new nets unextracted): setup 29.8 ps, hold 11.6 ps, 7 misses.
  [INFO FLW-0951] 66 cells new, resized or moved; 9 clock nets changed.

No register was later than 500 ps or slow-edged, so no new leaf was made. The column lost one more
delay buffer (25.6 ps), and the port-register step delayed four leaves, among them the one that
clocks ``u_back/u_queue/used[4]``, the endpoint of mmu_r25's setup miss. The flow's global route
(7.5 minutes) and its repair added 21 buffers, resized 17 cells and added 53 hold buffers, and
estimated setup +9.9 ps and hold +20.0 ps. Detailed routing went 18,732 -> 4,058 -> 3,489 -> 102 ->
14 -> 8 -> 4 -> 4 -> 0 in nine passes (41.7 minutes, beside the CI run of d8e32be). The flow's
final report gave setup +47.9 ps.

Sign-off of the timing and placement groups
-------------------------------------------

``signoff run signoff/mmu.toml --only parasitics,slack,electrical,clocks,placement --out
build/signoff/mmu_q26 -D work=build/flow/mmu_eco26 -j 8``::

  FAIL  placement    4 of 5 items passed, 12 s
          fail pending/*: nothing fails under the pending row mmu:placement: remove the row
  PASS  parasitics   3 of 3 items passed, 87 s
  OPEN  electrical   7 of 13 items passed, 88 s
          fail slew/func/SS: 15 pins over; worst wire14425/A 0.4367 ns (at most 0.32), wire14865/A 0.4324 ns (at most 0.32)
          fail slew/func/TT: 8 pins over; worst wire14425/A 0.4298 ns (at most 0.32), wire14865/A 0.4255 ns (at most 0.32)
          fail slew/func/FF: 8 pins over; worst wire14425/A 0.4279 ns (at most 0.32), wire14865/A 0.4237 ns (at most 0.32)
  PASS  slack        30 of 30 items passed, 88 s
  FAIL  clocks       16 of 17 items passed, 314 s
          fail pending/*: nothing fails under the pending row mmu:clocks: remove the row
  figures: die_area_um2=96893 core_area_um2=95442 cell_area_um2=5363.3 period_ns=1.111 setup_slack_ns=0.047877 hold_slack_ns=0.009479

The two failures are only the pending rows of mmu_r23's misses, which mmu_r26 no longer has: the
placement check and every clock check pass, and the rows were removed. Setup passes at +47.9 ps and
hold at +9.5 ps; 15 pins are over the slew limit at SS (mmu_r25: 33, mmu_r23: 45), all on buffers
of the flow's repair after global routing (``wire*``).

Flat timing
-----------

``make checks-flat CORNER=SS`` and ``CORNER=FF`` on mmu_r26 (netlists of every level, sign-off
SPEF of mmu_r26's full run)::

  PASS flat func SS: setup 4.8 ps, hold 31.9 ps, insertion at most 539.6 ps, skew 99.0 ps
  PASS flat func FF: setup 203.9 ps, hold 8.3 ps, insertion at most 356.1 ps, skew 74.8 ps

=============================== ================= =================
Figure                          SS                FF
=============================== ================= =================
Top's clk registers             469.5 to 539.6    291.2 to 356.1
Banks' registers                465.4 to 494.9    298.2 to 326.4
Banks' SRAMs                    440.6 to 455.7    281.3 to 297.2
Walker's registers              477.0 to 499.0    313.8 to 336.7
Walker's SRAMs                  457.6 to 459.7    306.2 to 308.2
Partition clock pins            180.3 to 189.0    120.8 to 128.6
Latest pin                      u_back/result_entry[84] (both)
Earliest pin                    u_bank0's first SRAM (both)
=============================== ================= =================

Flat timing passes at both corners for the first time: skew 99.0 ps at SS (mmu_r23: 142.5 ps,
mmu_r20: 140.7 ps) and 74.8 ps at FF, insertion 539.6 ps, setup and hold met. The nine u_inv
registers, which set the skew of mmu_r20 and mmu_r23, now lie inside the spread; the latest pin is
a back end register. Every bank port in all four placements and the walker's ports meet setup and
hold at both corners (least setup +55.0 ps on u_walker at SS, least hold +11.9 ps on u_walker at
FF; runs/flat/*_r26.csv, generated by ``make checks-flat``). The partitions' clock pins remain over
the specification's 170 ps at SS (partition_clock_pins).

Full sign-off
-------------

``signoff run signoff/mmu.toml -j 8 --record`` (build/signoff/mmu, 5,440 s for its longest check,
the drc check)::

  OPEN  electrical   7 of 13 items passed, 1532 s
          fail slew/func/SS: 15 pins over; worst wire14425/A 0.4367 ns (at most 0.32), wire14865/A 0.4324 ns (at most 0.32)
  PASS  slack        30 of 30 items passed, 1532 s
  PASS  placement    4 of 4 items passed, 25 s
  OPEN  levels       1 of 2 items passed, 0 s
          fail mmu_walker: build/signoff/mmu_walker/report.json says FAIL
  SIGNOFF OPEN mmu (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the two pending ones passes: clocks (port register skew 38.6 ps, clock slew
25.4 ps at TT), placement, slack, DRC, LVS, equivalence, rtl, gate simulation, mutants and the
rest. Its figures replace mmu_r23's in runs/signoff.csv.

=============================== ================= ================= =================
Figure (sign-off)               mmu_r20           mmu_r23           mmu_r26
=============================== ================= ================= =================
Setup WNS at SS                 +5.3 ps           +18.6 ps          +47.9 ps
Hold WNS at FF (TT)             -22.9 (-11.0) ps  +1.1 (+12.5) ps   +9.5 (+24.2) ps
Slew pins at SS                 404               45                15
Clock slew at TT, worst         100.5 ps          76.0 ps           25.4 ps
Port register skew at SS        53.8 ps           59.9 ps           38.6 ps
Placement (taps)                pass              18 cells          pass
Static IR drop (VDD)            1.58%             1.58%             1.58%
Power (workload, TT)            139.1 mW          139.2 mW          139.2 mW
Coverage (lines, branches)      100%, 99.5%       100%, 99.5%       100%, 99.5%
Mutants                         28 of 30          28 of 30          28 of 30
DRC, LVS                        0, pass           0, pass           0, pass
Cell area (top's own cells)     5,228.6 um2       5,345.6 um2       5,363.3 um2
Verdict                         OPEN              FAIL (placement)  OPEN
=============================== ================= ================= =================

Pictures of mmu_r26:
runs/mmu_r26_routing.png and runs/mmu_r26_cells.png (``make top-routing-picture`` and ``make
top-cells-picture`` with ``PICTURE_NAME=r26``).
