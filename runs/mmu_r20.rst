mmu_r20: the top with a clock tree for each region
==================================================

mmu_r20 is mmu_r18 from its tree step on, with the top's own ``clk`` registers given a tree for
each region of the plan (flow/mmu/clock_regions.tcl). Synthesis, floorplan and placement are
mmu_r18's (the same databases, not run again), and so are the partitions' views (bank_r13,
walker_r9). ``make top-final NUM_CORES=8`` ran the tree step (44.1 minutes), global routing with
its repair (11.8) and detailed routing (35.4), beside the walker's sign-off run.

Cause
-----

Flat timing of mmu_r18 put the top's ``clk`` registers at 429.9 to 559.4 ps at SS. An OpenROAD
session on mmu_r18's routed database with sign-off's SS parasitics listed every top register's
clock arrival with its leaf buffer (a one-off script, not kept in the repository). The late ones
were the control corner's: leaves at x 400 to 444 um, y 187 to 210 um arrived at 546 to
556 ps, one level deeper (11 buffers) than the front end's, whose leaves began at 436 ps. The
tree builder built one H-tree over a sink region of 330 by 120 um (after its normalisation), and
its branch points between the regions fell over the partitions and were placed in the central
channel (``clkbuf_3_4_0_clk`` at 359.2, 133.4 um, ``clkbuf_3_4_1_clk`` at 398.7, 151.5 um), so the
branches to the control corner were longer than the rest. The spread was already in the placement
estimate after the tree (443 to 572 ps on mmu_r14), so no later step could remove it.

Fix
---

Before the tree, the top's ``clk`` registers are split by the plan's regions: the front end (west
of the banks), the back end column (east of the banks, below the walker's top), the control
corner (above it) and the channels (the rest, 91 registers). Each region gets a root buffer at its
registers' centre, fed by a trunk of BUFx12f buffers placed in the channels: down the vertical
channel to the crossing, west and east along the central channel, and up the back end column. The
tree builder builds one tree below each root (``-clk_nets``) and the ``axi_clk`` port. After the
tree each root gets delay buffers in front of it until its registers' mean arrival is 450 ps at
SS; the root delay in front of the whole tree is gone. The tree step reported (placement
estimate)::

  [INFO FLW-0941] Clock region column after the tree: 298.9 to 323.7 ps, mean 305.3 ps.
  [INFO FLW-0942] Clock region column balanced: 442.8 to 467.6 ps, mean 449.2 ps.
  [INFO FLW-0941] Clock region corner after the tree: 379.0 to 387.6 ps, mean 382.6 ps.
  [INFO FLW-0942] Clock region corner balanced: 446.2 to 454.8 ps, mean 449.7 ps.
  [INFO FLW-0942] Clock region front balanced: 444.9 to 453.9 ps, mean 449.8 ps.
  [INFO FLW-0942] Clock region channel balanced: 444.3 to 471.8 ps, mean 450.0 ps.
  [INFO FLW-0920] Added 11 axi_clk root buffers, mean register arrival 464.4 ps at the slow corner.
  [INFO FLW-0921] u_bank0 clock pin at 173.1 ps at the slow corner.
  [INFO FLW-0921] u_bank1 clock pin at 177.8 ps at the slow corner.
  [INFO RSZ-0032] Inserted 4308 hold buffers.

So the top's registers lie within 442.8 to 471.8 ps in the estimate, against 443 to 572 ps on
mmu_r14 with one tree, and the hold repair after the tree needed 4,308 buffers, against 6,189 on
mmu_r18. The partitions' clock pins are 3.8 ps later than on mmu_r18 (173.1 to 177.8 ps against
169.3 to 174.0 ps), over the specification's 170 ps in both runs; the port now drives the trunk's
first buffer beside the partitions' branch.

Global routing had no overflow (542,256 um of wire, M2 at 34.6% of its resources); its estimate
gave setup +23.1 ps and hold +20.0 ps. Its design repair stopped on DPL-0036 as before (59 buffers
in 50 nets, then the second pass), and its hold repair added 225 buffers. Detailed routing went
from 18,819 violations after its first pass to 0 in eight passes.

Trial not taken: design repair on global-route parasitics in a loop
---------------------------------------------------------------------

On a copy of mmu_r18's tree database (work folder build/trial2), the second design repair of the
global-route step ran again after each DPL-0036 stop, with the failing cells legalised in
between. It stopped twice (8 and then 4 long-wire buffers that found no row within the legaliser's
reach), then ran through all drivers. Its final estimate read 23 slew pins over, the worst at 691 ps (``u_back/rx_data[38]``),
against 17 for the stock step on mmu_r18, with setup +26.5 ps and hold +19.3 ps; the stopped
buffers were legalised at the flow's reach of 100 by 60 um, which may have taken them far from
their nets (not measured). It was not taken into mmu_r20.

Sign-off
--------

The timing checks alone first (``signoff run signoff/mmu.toml --only
parasitics,slack,electrical,clocks``, build/signoff/mmu_quick), then the full run
(``signoff run signoff/mmu.toml -j 8 --record``, build/signoff/mmu, about 5,940 s beside the
walker's sign-off run and an ECO trial) ended::

  SIGNOFF OPEN mmu (not signed off): 25 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

with::

  pass setup/func/SS: 0.005336 ns (at least 0), u_walker/wd_id[1] to u_back/_3877_/D
  fail hold/func/FF: -0.022907 ns (at least 0), u_axi/req_wdata[14]$_DFFE_PP_/QN to u_regs/ptcr[14]$_SDFFE_PN0P_/D; 69 of 11353 endpoints miss, by 0.9636 ns in all
  fail hold/func/TT: -0.011028 ns (at least 0), u_axi/req_wdata[14]$_DFFE_PP_/QN to u_regs/ptcr[14]$_SDFFE_PN0P_/D; 32 of 11353 endpoints miss, by 0.1691 ns in all
  fail slew/func/SS: 404 pins over; worst u_back/_2748_/A 0.8396 ns (at most 0.32), u_back/rx_data[28]$_DFF_P_/D 0.7813 ns (at most 0.32)
  fail slew/func/TT: 100.45 ps (at most 60), bank_rst_n[3]$_DFF_P_/CLK; 2 of 5195 pins over
  pass port_skew/func/SS/clk: 0.053837 ns (at most 0.05555), u_inv/count[7]$_SDFFE_PP0P_/CLK at 0.548, mean 0.4941
  fail levels mmu_walker: the walker's full run of this session failed its rtl check (record of walker_r9)

Setup passes at every corner for the first time at the top: the back end's queue paths that
missed by 57.3 ps on mmu_r18 started at registers clocked 17 ps late through an overloaded leaf
(``clkbuf_leaf_237_clk``, 117.8 ps), and the worst path is now the walker's ``wd_id[1]`` into the
back end at +5.3 ps. The hold misses are new in kind: every one runs from an ``axi_clk`` register
of ``u_axi`` to a ``clk`` register of ``u_regs`` in the control corner. On the worst path the
``axi_clk`` register is clocked at 277 ps at FF and the ``u_regs`` register at 355 ps; at SS the
``axi_clk`` port registers' mean is 454 ps against 494 ps for ``clk``'s. The ``axi_clk`` root
delay is eleven BUFx4 cells beside the port, while the corner's delay is mostly the trunk's long
wires, and cell delay shrinks more from SS to FF than wire delay does; that is the likely cause of
the wider gap at FF, not yet tried. The flow's hold repair, on estimated parasitics, saw +20.0 ps. Lock, design, placement, grid,
size, structure, LVS, crossings, macros, equivalence, bench, parasitics, corners, power, routing,
coverage (100% of lines, 99.5% of branches), IR (1.58% VDD, 1.35% VSS), exceptions, constraints,
gate simulation, RTL comparison, mutants (28 of 30, control 100%), DRC (0) and goals (die 96,893
um2) passed. The workload draws 139.1 mW at TT with the partitions. The levels check read the
walker's failed run of this session (its default folder was being run again, so the check found
the copy of the failed run, since moved out of build/signoff).

Flat timing
-----------

``make checks-flat`` at SS and FF on the sign-off parasitics of all three levels::

  worst setup slack 4.8 ps, total 0.0 ps                                   (SS)
  worst hold slack 8.2 ps, total 0.0 ps                                    (SS)
  arrival axi_clk top: 116 pins, 480.2 to 488.4 ps
  arrival clk top: 5079 pins, 477.5 to 584.5 ps
  arrival clk u_bank0 SRAM: 4 pins, 443.9 to 453.0 ps
  arrival clk u_walker: 3219 pins, 482.7 to 504.7 ps
  insertion 584.5 ps at u_inv/count[7]$_SDFFE_PP0P_/CLK (clk), earliest 443.9 ps at u_bank0/g_way[2].u_way/u_sram/u_macro/clk (clk), skew 140.7 ps
  u_walker (mmu_walker) ports: worst setup 7.2 ps, worst hold 39.4 ps       (SS)
  worst hold slack -22.9 ps, total -963.6 ps                               (FF)
  insertion 390.8 ps at u_inv/count[7]$_SDFFE_PP0P_/CLK (clk), earliest 283.9 ps at u_bank0/g_way[2].u_way/u_sram/u_macro/clk (clk), skew 106.9 ps
  u_walker (mmu_walker) ports: worst setup 200.3 ps, worst hold 4.3 ps     (FF)

Flat setup passes at SS (it failed by 57.3 ps on mmu_r18), and the walker's ports now meet setup
(+7.2 ps at SS, where ``wd_id[1]`` missed by 6.6 ps). Every bank port meets setup and hold in all
four placements (least +124.6 ps setup at SS, +13.2 ps hold at FF). Skew is still over 100 ps.
Read by region on the top's own sign-off parasitics (the one-off script above), each region's
registers lie close together, but the regions sit later than the tree step's estimate of 450 ps,
and by different amounts:

=============== ========== =========================== ===============
Region          Registers  Tree step (estimate, SS)    Sign-off (SS)
=============== ========== =========================== ===============
control corner  3,106      446.2 to 454.8 ps           527.3 to 551.1 ps
back end column 491        442.8 to 467.6 ps           515.7 to 584.5 ps
front end       1,391      444.9 to 453.9 ps           504.7 to 517.0 ps
channels        91         444.3 to 471.8 ps           477.5 to 518.0 ps
=============== ========== =========================== ===============

The regions whose trunk is longest are the latest: the channels' root follows about 110 um of
trunk (+35 ps against the estimate), the front end's and the column's about 285 um each in three
long wires (+62 and +76 ps), and the corner's about 400 um in five (+87 ps). The platform's M5 values that the estimate uses for clock wires
(19.3 ohm and 0.172 fF a um) are close to sign-off's extraction of the trunk nets (13 to 19 ohm
and 0.15 to 0.24 fF a um: each net's resistors and capacitance summed in the SS SPEF, over
lengths taken from its buffers' places), so the difference lies in how the delay of these long
wires is computed from them, in their routes, or in the trees below the roots; it is not yet found.
The flow's own estimates do not see it either: on mmu_r20's global-route database, an OpenROAD
session (work folder build/trial3, a one-off script) read the regions' mean arrivals at SS as
454 to 456 ps on placement parasitics and 467 to 473 ps on global-route parasitics, against 485 to
537 ps at sign-off. The roots can therefore only be balanced on sign-off's extracted parasitics,
which is what the ECO stage reads. The column's nine latest registers (583.7 to 584.5 ps) are ``u_inv`` registers placed east
of the walker (x 447 to 449 um), which the region rule put on the column's tree, 90 um from their
leaf. The next run should cut the trunk into shorter wires, give the cells east of the walker a
region of their own, balance the roots again on sign-off's parasitics in the ECO stage, and move the ``axi_clk`` root delay onto the corner's trunk so that the two clocks scale alike between corners.

=============================== ================= =================
Figure (sign-off)               mmu_r18           mmu_r20
=============================== ================= =================
Setup WNS at SS                 -57.3 ps (34)     +5.3 ps
Hold WNS at FF                  -23.2 ps (10)     -22.9 ps (69)
Hold WNS at TT                  met               -11.0 ps (32)
Slew pins at SS                 419               404
Clock pin slew at TT            124.6 ps (2 pins) 100.5 ps (2 pins)
Port register skew at SS        46.1 ps           53.8 ps
Flat setup at SS                -57.3 ps          +4.8 ps
Flat hold at FF                 -23.2 ps          -22.9 ps
Flat skew at SS / FF            152.5 / 139.5 ps  140.7 / 106.9 ps
Flat insertion at SS            559.4 ps          584.5 ps
Tree hold buffers               6,189             4,308
Static IR drop (VDD / VSS)      1.58% / 1.35%     1.58% / 1.35%
Power (workload, TT)            140.1 mW          139.1 mW
Mutants                         28 of 30          28 of 30
DRC, LVS                        0, pass           0, pass
Verdict                         OPEN              OPEN
=============================== ================= =================

Pictures of the top's own cells by unit (``runs/mmu_r20_cells.png``, ``make top-cells-picture
PICTURE_NAME=r20``) and of its routing (``runs/mmu_r20_routing.png``, ``make top-routing-picture
PICTURE_NAME=r20``) are generated from the routed database.

