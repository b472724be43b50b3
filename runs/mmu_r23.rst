mmu_r23: the ECO of mmu_r20, routed by the flow's own routing steps
====================================================================

mmu_r23 is the top's ECO stage on mmu_r20 with its placement handed back to the flow
(``make top-eco-reroute NUM_CORES=8``, flow/mmu/eco.tcl with ``ECO_REROUTE=1``, then the flow's
global route with its hooks, detailed route, fill and final report, in build/flow/mmu_eco; ``make
top-eco-take`` then made it build/flow/mmu). The ECO read mmu_r20's sign-off SPEF at SS and FF.

Cause
-----

Four ECO rounds of the top (mmu_r15, mmu_r17, mmu_r19, mmu_r21) and mmu_r22 never routed clean.
mmu_r22's log shows why they all started from about 26,650 violations: once the access points are
found again and the incremental global route ends, no net has wires left, so each round routed
the whole design, from guides that were partly the old ones and partly an incremental route of
the changed nets without the layer adjustments of flow/mmu/grt.tcl. The flow's own route of
mmu_r20 on nearly the same placement went 18,819 -> 3,983 -> 3,526 -> 114 -> 0, the ECO rounds
26,655 -> 6,292 -> 5,279 -> 723 and stalled near 100.

Fix
---

With ``ECO_REROUTE=1`` the stage writes its placement, without wires, as the tree step's database
(4_cts.odb), and the flow's steps follow: global route with its layer adjustments and its repair
(flow/mmu/grt.tcl, flow/mmu/grt_repair.tcl), detailed route as in the flow, fill, final report,
GDS and the net renaming. The same placement thus goes through the steps that routed mmu_r20.

The ECO's clock steps (new in this round, flow/mmu/eco_clock.tcl) and repair, from its log::

  [INFO FLW-0950] Before: setup 5.3 ps, hold -22.9 ps, 404 slew and capacitance misses.
  [INFO FLW-0973] Clock region column: latest register 548.0 ps at the slow corner, over 498.0 ps; 2 of 6 delay buffers in front of its root removed (clk_delay9168, clk_delay9165, 50.8 ps).
  [INFO FLW-0973] Clock region corner: latest register 515.1 ps at the slow corner, over 498.0 ps; 1 of 3 delay buffers in front of its root removed (clk_delay9171, 24.4 ps).
  [INFO FLW-0975] 9 registers on clknet_leaf_26_clkroot_column_net later than 530.0 ps get clkbuf_late_1 at 448.4, 125.9 um, fed from clkbuf_leaf_17_clkroot_column_net 96.8 um away (estimate 485.4 ps).
  [INFO RSZ-0038] Inserted 304 buffers in 321 nets.
  [INFO RSZ-0032] Inserted 42 hold buffers.
  [INFO FLW-0954] After repair (new nets unextracted): setup 13.2 ps, hold 10.0 ps, 26 misses.
  [INFO FLW-0951] 411 cells new, resized or moved; 17 clock nets changed.

(The times are clock latencies at SS without the clock's source latency, 35.1 ps here; the column's
trim came from the nine u_inv registers, record of mmu_r22.)

The flow's global route then had no overflow (545,964 um, M2 at 37.1%); its repair on
global-route parasitics added 344 and then 46 buffers for slew, resized 282 cells and added 231
hold buffers, and estimated setup +16.8 ps and hold +19.5 ps. Detailed routing went
18,890 -> 4,088 -> 3,301 -> 113 -> 13 -> 1 -> 1 -> 0 in eight passes (2,793 s at eight threads,
beside the walker's sign-off run and the bank's release run). This is the first ECO round of the
top that routed clean.

Sign-off
--------

Run of the four timing groups alone, ``signoff run signoff/mmu.toml --only
parasitics,slack,electrical,clocks --out build/signoff/mmu_quick -j 8``::

  figures: period_ns=1.111 setup_slack_ns=0.018598 hold_slack_ns=0.001097
  PASS  parasitics   3 of 3 items passed, 113 s
  FAIL  slack        30 of 31 items passed, 113 s
          fail pending/*: nothing fails under the pending row mmu:slack: remove the row
  OPEN  electrical   7 of 13 items passed, 112 s
          fail slew/func/SS: 45 pins over; worst u_regs/wire14221/A 0.4287 ns (at most 0.32), place7688/Y 0.4236 ns (at most 0.32)
          fail slew/func/TT: 29 pins over; worst u_regs/wire14221/A 0.4218 ns (at most 0.32), wire14227/A 0.4111 ns (at most 0.32)
          fail slew/func/FF: 27 pins over; worst u_regs/wire14221/A 0.4199 ns (at most 0.32), wire14227/A 0.4079 ns (at most 0.32)
  OPEN  clocks       13 of 16 items passed, 451 s
          fail port_skew/func/SS/clk: 0.059941 ns (at most 0.05555), u_inv/count[7]$_SDFFE_PP0P_/CLK at 0.536, mean 0.4761; 9 of 562 port registers over
          fail slew/func/TT: 76.041 ps (at most 60), bank_rst_n[2]$_DFF_P_/CLK; 1 of 5195 pins over

So setup and hold pass at every corner and in both modes (setup +18.6 ps, hold +1.1 ps): the top's
slack check passes for the first time, and its pending row was removed. Slew misses fell from 404
to 45 pins at SS. The new clock misses are the ECO's own: the nine u_inv registers' new leaf hung
on a leaf net 97 um away round the walker and came out at 536 ps, 51 ps later than its estimate
(the leaf net's slew at the new buffer was 172 ps), and one more bank reset register's clock pin
(bank_rst_n[2]) is over the clock slew limit.

Full sign-off run, ``signoff run signoff/mmu.toml -j 8 --record`` (build/signoff/mmu, 6,219 s for
its longest check, beside the ECO rounds mmu_r24 to mmu_r26)::

  FAIL  placement    3 of 4 items passed, 34 s
          fail taps: 18 cells lie on a well with no tap cell (LEF class CORE WELLTAP): scan_in_buffer_26 at (1.404, 1.08), scan_in_buffer_25 at (2.16, 1.08), scan_in_buffer_24 at (2.808, 1.08), hold13658 at (1.89, 1.08), FILLER_0_235 at (13.77, 1.08) and 13 more
  OPEN  electrical   7 of 13 items passed, 142 s
  PASS  slack        30 of 30 items passed, 146 s
  OPEN  clocks       13 of 16 items passed, 1763 s
  OPEN  levels       1 of 2 items passed, 0 s
          fail mmu_walker: build/signoff/mmu_walker/report.json says FAIL
  SIGNOFF FAIL mmu (not signed off): 25 passed; failed: placement; open: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The electrical and clock items are those of the run above. The placement failure is the ECO
stage's: it let go of every locked cell after placing its new ones, tap cells included, and the
flow's legaliser after global routing moved the first row's tap (``PHY_EDGE_ROW_0_1_Left_1906``)
from (1.080, 1.080) um to (1.188, 1.620) um; the fix and its round are in the record of mmu_r25.

=============================== ================= =================
Figure (sign-off)               mmu_r20           mmu_r23
=============================== ================= =================
Setup WNS at SS                 +5.3 ps           +18.6 ps
Hold WNS at FF (TT)             -22.9 (-11.0) ps  +1.1 (+12.5) ps
Slew pins at SS                 404               45
Clock pins over 60 ps at TT     2 (100.5 ps)      1 (76.0 ps)
Port register skew at SS        53.8 ps           59.9 ps
Placement (taps)                pass              18 cells without a tap
Static IR drop (VDD)            1.58%             1.58%
Power (workload, TT)            139.1 mW          139.2 mW
Coverage (lines, branches)      100%, 99.5%       100%, 99.5%
Mutants                         28 of 30          28 of 30
DRC, LVS                        0, pass           0, pass
Cell area (top's own cells)     5,228.6 um2       5,345.6 um2
Verdict                         OPEN              FAIL (placement)
=============================== ================= =================

Its figures replace mmu_r20's in runs/signoff.csv.

Flat timing
-----------

``make checks-flat CORNER=SS`` and ``CORNER=FF`` on mmu_r23 (sign-off SPEF of the full run):

=============================== ================= =================
Figure                          SS                FF
=============================== ================= =================
Setup, worst                    +4.8 ps           +204.0 ps
Hold, worst                     +31.9 ps          +4.2 ps
Insertion                       571.8 ps          384.0 ps
Skew                            142.5 ps          111.8 ps
Latest pin                      u_inv/count[7]    u_inv/count[7]
Earliest pin                    u_bank0 SRAM      u_bank0 SRAM
Top's clk registers             461.6 to 571.8    293.0 to 384.0
Banks' registers                454.1 to 494.3    289.1 to 326.1
Banks' SRAMs                    429.3 to 455.0    272.2 to 296.9
Walker's registers              474.4 to 496.4    312.1 to 335.1
Partition clock pins            171.8 to 188.3    111.7 to 127.2
=============================== ================= =================

Flat timing passes setup and hold at both corners (mmu_r20: hold -22.9 ps at FF); the one miss is
skew, set by the nine u_inv registers (571.8 ps) against the first SRAMs of u_bank0 and u_bank2
(429.3 ps). Every bank port in all four placements and the walker's ports meet setup and hold
(least setup +26.3 ps on u_walker at SS, least hold +4.2 ps on u_bank2 at FF; runs/flat/*_r23.csv,
generated by ``make checks-flat``). The partitions' clock pins, measured for the first time on
extracted parasitics (new lines of scripts/flat_timing.tcl), arrive 1.8 to 18.3 ps after the
specification's 170 ps at SS (mmu_r20, by the same lines: 184.5 to 191.7 ps); u_bank0 and u_bank2
arrive 16.4 ps before u_bank1 and u_bank3.
