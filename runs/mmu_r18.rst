mmu_r18: the top rebuilt from an empty build folder on bank_r13 and walker_r9
============================================================================

mmu_r18 is the top built again from a clean checkout and an empty build folder with
``make top-final`` at eight threads, once the views of bank_r13 and walker_r9 were written. Its
scripts are those of mmu_r16, but the partitions' views come from the rebuilt partitions, so the
run differs from mmu_r16 from the tree step on. The tree step took 23.3 minutes, global routing
with its repair 18.5 and detailed routing 60.2 (beside two partition sign-off runs)::

  [INFO FLW-0913] Added 2 root buffers, mean register arrival 450.0 ps at the slow corner.
  [INFO FLW-0921] u_bank0 clock pin at 169.3 ps at the slow corner.
  [INFO FLW-0921] u_bank1 clock pin at 174.0 ps at the slow corner.
  [INFO FLW-0921] u_walker clock pin at 169.5 ps at the slow corner.
  [INFO RSZ-0032] Inserted 6189 hold buffers.

Global routing had no overflow (547,460 um of wire, M2 at 34.5% of its resources) and its
estimate gave setup +26.5 ps and hold +19.1 ps. Its design repair stopped on DPL-0036 as in
mmu_r14 and mmu_r16, after 58 buffers in 49 nets, and its hold repair added 1,014 buffers.
Detailed routing went from 19,573 violations after its first pass to 0 in eight passes.

Sign-off's timing checks on the extracted layout (``signoff run signoff/mmu.toml --only
parasitics,slack,electrical,clocks``, build/signoff/mmu_quick) read much worse than the global
route's estimate, as on mmu_r16::

  fail setup/func/SS: -0.057294 ns (at least 0), u_back/rx_valid[3]$_SDFF_PN0_/QN to u_back/u_queue/entry_key[2][486]$_DFFE_PP_/D; 34 of 11357 endpoints miss, by 0.7719 ns in all
  fail hold/func/FF: -0.023154 ns (at least 0), u_back/lead_set[4]$_DFFE_PP_/QN to u_back/result_entry[4]$_DFFE_PP_/SI; 10 of 11353 endpoints miss, by 0.1418 ns in all
  fail slew/func/SS: 419 pins over; worst u_back/_2741_/A 0.8824 ns (at most 0.32), u_front/u_out1/_2171_/A2 0.8345 ns (at most 0.32)
  fail slew/func/TT: 124.55 ps (at most 60), u_inv/all_sent$_SDFFE_PP0P_/CLK; 2 of 5195 pins over

The slew misses are the nets that run round a bank (record of mmu_r16), and the setup misses lie
behind them in the back end's queue. The hold miss is a scan input path inside the back end, timed
in the functional mode. The port register skew, which failed on mmu_r16 by 0.7 ps, passes here.

Sign-off
--------

The full sign-off run (``signoff run signoff/mmu.toml -j 8 --record``, build/signoff/mmu, 5,861 s)
ended::

  SIGNOFF OPEN mmu (not signed off): 25 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every miss stands under a pending row. Lock, design, placement, grid, size, structure, LVS,
crossings, macros, equivalence, bench, parasitics, corners, power, routing, coverage (100% of
lines, 99.5% of branches), IR, exceptions, constraints, gate simulation, RTL comparison, mutants
(28 of 30, control 100%), DRC (0) and goals (die 96,893 um2) passed. The levels check passed the
bank and failed the walker, since it read the walker's first full run (record of walker_r9). The
figures are the first record of the top in runs/signoff.csv. With both partitions' power counted
for the first time, the workload draws 140.1 mW at TT and the static drop is 1.58% on VDD and
1.35% on VSS, at the banks (limit 2%).

Flat timing (``make checks-flat``, both corners, on the sign-off parasitics of all three levels)
fails, as the pending rows ``flat_timing``, ``insertion_skew`` and ``walker_output_setup`` give::

  worst setup slack -57.3 ps, total -767.9 ps
  arrival clk top: 5079 pins, 429.9 to 559.4 ps
  arrival clk u_walker: 3219 pins, 456.7 to 478.7 ps
  insertion 559.4 ps at u_back/result_entry[2]$_DFFE_PP_/CLK (clk), earliest 407.0 ps at u_bank2/g_way[2].u_way/u_sram/u_macro/clk (clk), skew 152.5 ps
  u_walker (mmu_walker) ports: worst setup -6.6 ps, worst hold 64.9 ps

The other project checks pass on these databases: scan shift at every level (29 chains and 19,818
flops at the top), the four-state reset simulation, the SLVT share (15.3% over all levels) and the
floorplan check.

=============================== ================= =================
Figure (sign-off)               mmu_r16           mmu_r18
=============================== ================= =================
Setup WNS at SS                 -28.4 ps (3)      -57.3 ps (34)
Hold WNS at FF                  -9.8 ps (20)      -23.2 ps (10)
Slew pins at SS                 418               419
Clock pin slew at TT            86.2 ps (6 pins)  124.6 ps (2 pins)
Port register skew at SS        56.3 ps           46.1 ps
Flat skew at SS                 161.9 ps          152.5 ps
Flat insertion                  578.1 ps          559.4 ps
Static IR drop (VDD)            0.79% (top only)  1.58% (all levels)
Power (workload, TT)            13.3 mW (top)     140.1 mW (all)
Mutants                         28 of 30          28 of 30
DRC, LVS                        0, pass           0, pass
Verdict                         FAIL              OPEN
=============================== ================= =================
