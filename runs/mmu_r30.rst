mmu_r30 and mmu_r31: two more ECO rounds, with load splits from sign-off's parasitics
=====================================================================================

mmu_r30 is the top's ECO round on mmu_r29 (runs/mmu_r28.rst), read against the SPEF of mmu_r29's
full sign-off run (build/signoff/mmu/parasitics, copied first) and routed by the flow's own steps
(``make top-eco-reroute NUM_CORES=8 MMU_WORK=build/flow/mmu MMU_ECO_SPEF=<copy of mmu_r29's
parasitics> MMU_ECO_WORK=build/flow/mmu_eco``). mmu_r31 is the same round on mmu_r30 (kept as
build/flow/mmu_r30), read against the SPEF of mmu_r30's run of the timing groups
(build/signoff/mmu_q30, copied first); it is now build/flow/mmu (``make top-eco-take``; mmu_r29 is
build/flow/mmu.before).

Cause of mmu_r29's slew pins
----------------------------

Read from mmu_r29's database with its sign-off SPEF at SS (``report_net``, pin locations from the
database):

- ``u_back/u_queue/net6798``: a BUFx10 (SL) at x 402.0 um, y 175.0 um drives 39 OA211 inputs spread
  over x 358 to 402 um and y 155 to 185 um; 40.1 fF of wire and 11.3 fF of pins. The slew rises
  with distance from the driver, from 37.7 ps at the nearest load to 335.9 ps at the farthest
  (x 364 um, y 182 um); eleven loads are over 320 ps. The wire sets the slew: the faster
  threshold of mmu_r29 moved the worst pin by 6 ps.
- ``bank_rsp_data[98]``: an output pin of ``u_bank1`` drives one buffer in the front end
  (``u_front/place8216``, x 93.5 um, y 105.3 um) over 34.9 fF of wire: 329.9 ps at that buffer.

The ECO's design repair judges each net by its own estimate (it warns EST-0027 and falls back to
wire load models for the nets it changes), and on mmu_r27's and mmu_r28's parasitics it left both
nets as they were. The ECO now reads the extracted slews itself (flow/mmu/eco_split.tcl): every
net with a standard cell's input over 280 ps at SS (40 ps under the limit, for the change that a
full reroute makes to untouched nets) has its farther half of loads moved behind a BUFx12f at
their centre, or, with fewer than four loads, all loads behind a BUFx12f halfway between the
driver and them. Nets kept out of repair (the edge nets) and clock nets are left.

mmu_r30: the round
------------------

From the ECO's log (message numbers as in this run; the split step's messages are now FLW-0985 to
FLW-0989)::

  [INFO FLW-0950] Before: setup 38.8 ps, hold 10.6 ps, 13 slew and capacitance misses.
  [INFO FLW-0963] 572 port registers of clk, mean clock arrival 513.0 ps, earliest 475.3 ps.
  [INFO FLW-0941] 24 nets along the die's top and bottom edges kept out of design repair.
  [INFO FLW-0963] Split: u_back/u_queue/net6798 (335.9 ps at u_back/u_queue/_20017_/B) moves 20 of 39 loads behind a buffer at (365.2, 169.4) um.
  [INFO FLW-0963] Split: bank_rsp_data[98] (329.9 ps at u_front/place8216/A) moves 1 of 1 loads behind a buffer at (141.9, 127.8) um.
  ... 7 more nets between 280.7 and 298.1 ps
  [INFO FLW-0960] 9 nets split behind a buffer.
  [INFO RSZ-0034] Found 95 slew violations.
  [INFO RSZ-0038] Inserted 130 buffers in 95 nets.
  [INFO FLW-0954] After repair (new nets unextracted): setup 38.8 ps, hold 10.6 ps, 5 misses.
  [INFO FLW-0930] Moved 121 new or resized cells off the partitions and their halos.
  [INFO FLW-0951] 139 cells new, resized or moved; 0 clock nets changed.

The design repair buffered 95 nets where mmu_r28's buffered 17. The split step sets a design-wide
limit for its report and then sets it back to the library's 320 ps; that limit also binds the
partitions' input pins, to which their timing views give no limit of their own. With it the top
drove up to 598 ps into ``u_bank2/cmd_data[61]`` on mmu_r29, past the views' largest table slew of
320 ps (sign-off's electrical check judges partition pins by their views and passed them). The
repair then buffered those nets; the limit now stays on purpose, and the step's comment says so.

Global routing: overflow 0; its repair added 15 buffers on 14 nets and 14 hold buffers and
estimated setup +10.4 ps and hold +20.0 ps. Detailed routing went 19,478 -> 3,969 -> 3,573 -> 91 ->
4 -> 4 -> 0 (50.6 minutes).

``signoff run signoff/mmu.toml --only parasitics,slack,electrical,clocks,placement --out
build/signoff/mmu_q30 -D work=build/flow/mmu_eco -j 8``::

  PASS  placement    4 of 4 items passed, 15 s
  PASS  parasitics   3 of 3 items passed, 116 s
  OPEN  electrical   11 of 13 items passed, 116 s
          fail slew/func/SS: 3 pins over; worst wire15147/A 0.3572 ns (at most 0.32), wire15127/A 0.3373 ns (at most 0.32)
          fail slew/shift/SS: 3 pins over; worst wire15147/A 0.3572 ns (at most 0.32), wire15127/A 0.3373 ns (at most 0.32)
  PASS  slack        30 of 30 items passed, 116 s
  PASS  clocks       16 of 16 items passed, 376 s
  figures: ... setup_slack_ns=0.039378 hold_slack_ns=0.013852

Every one of mmu_r29's twelve pins passes, and TT and FF pass. The three pins left at SS (0.357,
0.337 and 0.324 ns) are new: each is the input of a BUFx2 that the design repair put on a net into
the west banks' ``cmd_data`` pins (bits 43, 32 and 41), at x 229 to 233 um in the horizontal
channel, driven by another BUFx2 of that repair 125 um east and 20 um south (36.4 to 40.4 fF of
wire). The repair chose BUFx2 and its spacing on wire load models, which it falls back to for the
nets it makes.

``make top-eco-vt`` on a copy of mmu_r30 swapped the three BUFx2 drivers to SLVT and left 6 pins
over the limit in its own count (8 before), so the wire sets these slews too; the copy was not
taken.

The partitions' clock pins on mmu_r29
-------------------------------------

The partitions' clock pins arrive at 183.2 to 188.2 ps at SS in flat timing (specification, Clock
tree: at most 170 ps; pending ``partition_clock_pins``). The branch, read with mmu_r29's sign-off
SPEF at SS (``report_checks -format full_clock_expanded`` from a bank output)::

  clk (in)                                      11.5   11.5  slew 29.3
  clkbuf_partitions/Y (BUFx12f, x 184, y 210)   23.7   35.2  19.6 fF
  wire down the vertical channel, 103 um        28.2   63.3  slew 88.1 at its end
  clkbuf_partitions_centre/Y (BUFx12f, y 107)   37.4  100.8  35.4 fF (three branches)
  wire along the horizontal channel, 85 um      23.3  124.0  slew 83.0 at its end
  clkbuf_partitions_east/Y (BUFx8)              43.6  167.6  3.4 fF
  u_bank1_clk_delay9200/Y (BUFx6f)              20.1  187.8
  u_bank1/clk                                          188.0

Half of the time is the two long wires and the slow edges they give the next buffers (the BUFx8
takes 43.6 ps to drive 3.4 fF from an 83 ps edge); the last 20 ps are the delay buffers that the
tree step put in front of each bank pin to meet the walker's pin (183.2 ps), whose branch is as
long. A partition branch 20 ps faster alone would not do: in flat timing the banks' SRAMs are the
earliest sinks (444.4 ps) and the top's own registers the latest (525.6 ps; 1,347 of its 5,079
clk registers later than 513 ps), so skew would reach about 101 ps against 100. Meeting 170 ps
needs the whole top tree earlier by the same amount, with the branch's two trunk wires wider or
higher and the delay buffers taken out; none of it was tried in this round.

mmu_r31: the round
------------------

The same round on mmu_r30, with the SPEF of build/signoff/mmu_q30::

  [INFO FLW-0950] Before: setup 39.4 ps, hold 13.9 ps, 8 slew and capacitance misses.
  [INFO FLW-0963] 572 port registers of clk, mean clock arrival 518.0 ps, earliest 465.9 ps.
  [INFO FLW-0987] Split: net15147 (357.2 ps at wire15147/A) moves 1 of 1 loads behind a buffer at (291.9, 95.3) um.
  [INFO FLW-0987] Split: net15127 (337.3 ps at wire15127/A) moves 1 of 1 loads behind a buffer at (293.7, 94.1) um.
  [INFO FLW-0987] Split: net15143 (324.4 ps at wire15143/A) moves 1 of 1 loads behind a buffer at (291.8, 93.0) um.
  ... 7 more nets between 283.2 and 302.1 ps
  [INFO FLW-0989] 10 nets split behind a buffer.
  [INFO RSZ-0034] Found 7 slew violations.
  [INFO RSZ-0038] Inserted 2 buffers in 7 nets.
  [INFO FLW-0954] After repair (new nets unextracted): setup 39.4 ps, hold 13.9 ps, 5 misses.
  [INFO FLW-0951] 12 cells new, resized or moved; 0 clock nets changed.

The splits' midpoints over ``u_bank3`` went to the horizontal channel above it, on the nets' way.
Global routing: overflow 0; its repair added 2 buffers on 6 nets and 33 hold buffers and
estimated setup +4.1 ps and hold +20.0 ps. Detailed routing went 19,817 -> 4,309 -> 3,382 -> 113 ->
3 -> 0 (46.1 minutes).

``signoff run signoff/mmu.toml --only parasitics,slack,electrical,clocks,placement --out
build/signoff/mmu_q31 -D work=build/flow/mmu_eco2 -j 8``::

  PASS  placement    4 of 4 items passed, 18 s
  FAIL  electrical   13 of 14 items passed, 130 s
          fail pending/*: nothing fails under the pending row mmu:electrical: remove the row
  PASS  parasitics   3 of 3 items passed, 130 s
  PASS  slack        30 of 30 items passed, 131 s
  PASS  clocks       16 of 16 items passed, 453 s
  figures: ... setup_slack_ns=0.026426 hold_slack_ns=0.010447

No pin is over its slew limit at any corner or mode; the row ``mmu:electrical`` was removed.

=============================== ============ ============ ============
Figure (timing groups)          mmu_r29      mmu_r30      mmu_r31
=============================== ============ ============ ============
Setup WNS at SS                 +37.3 ps     +39.4 ps     +26.4 ps
Hold WNS                        +10.6 ps     +13.9 ps     +10.4 ps
Slew pins at SS (TT, FF)        12 (11, 12)  3 (0, 0)     0 (0, 0)
Worst slew at SS                0.336 ns     0.357 ns     within 0.32 ns
Clocks                          pass         pass         pass
Placement                       pass         pass         pass
=============================== ============ ============ ============

Flat timing with the SPEF of mmu_r31's full sign-off run (``make checks-flat CORNER=SS`` and
``CORNER=FF``)::

  PASS flat func SS: setup 4.8 ps, hold 31.9 ps, insertion at most 513.9 ps, skew 78.0 ps
  PASS flat func FF: setup 216.0 ps, hold 8.3 ps, insertion at most 341.5 ps, skew 61.8 ps

=============================== ================= =================
Figure                          SS                FF
=============================== ================= =================
Top's clk registers             436.0 to 513.9    279.7 to 338.5
Banks' registers                472.7 to 500.4    303.3 to 330.6
Banks' SRAMs                    447.9 to 461.2    286.5 to 301.4
Walker's registers              485.1 to 507.1    318.5 to 341.5
Walker's SRAMs                  465.6 to 467.7    311.0 to 312.9
Partition clock pins            187.2 to 194.5    125.9 to 133.1
=============================== ================= =================

Bank boundary tables: runs/bank_boundary.rst, section On mmu_r31.

mmu_r31: full sign-off
----------------------

``signoff run signoff/mmu.toml -j 8 --record`` (build/signoff/mmu, 6,343 s for its longest check,
the drc check)::

  PASS  electrical   13 of 13 items passed, 221 s
  PASS  slack        30 of 30 items passed, 222 s
  PASS  clocks       16 of 16 items passed, 598 s
  PASS  lvs          7 of 7 items passed, 944 s
  PASS  routing      6 of 6 items passed, 3263 s
  PASS  power        4 of 4 items passed, 4044 s
  PASS  coverage     3 of 3 items passed, 4265 s
  PASS  ir           2 of 2 items passed, 4426 s
  PASS  gatesim      24 of 24 items passed, 4915 s
  PASS  rtl          6 of 6 items passed, 5057 s
  PASS  mutants      2 of 2 items passed, 5932 s
  PASS  drc          3 of 3 items passed, 6343 s
  FAIL  levels       1 of 2 items passed, 0 s
          fail mmu_walker: build/signoff/mmu_walker_j4/report.json says FAIL
  SIGNOFF FAIL mmu (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top's own passes: slew at every corner and mode, setup +26.4 ps at SS, hold
+10.4 ps, clocks, placement, DRC, LVS, equivalence, rtl, gate simulation, mutants, coverage, IR and
power (139.2 mW). The levels check failed on the walker: it read the newest walker report under
build/signoff, which was a sixth full run of the walker at four jobs made in this session to try
the tool row ``walker_rtl_repeat`` again (``--out build/signoff/mmu_walker_j4``; its rtl check failed
as in the four runs before, every other check passing). That folder was moved out of build/signoff;
the walker's own run in its default folder (SIGNOFF PASS) and its release run stand. Its figures
replace mmu_r29's in runs/signoff.csv.

mmu_r31: release run
--------------------

With the walker retry's folder moved out of build/signoff, ``signoff run signoff/mmu.toml --release
-j 8 --out build/release/mmu`` on mmu_r31 (6,998 s for its longest check, the drc check)::

  PASS  electrical   13 of 13 items passed, 328 s
  PASS  slack        30 of 30 items passed, 332 s
  PASS  rtl          6 of 6 items passed, 5514 s
  PASS  mutants      2 of 2 items passed, 6523 s
  PASS  drc          3 of 3 items passed, 6998 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The walker was tried once more at four jobs from an uncommitted copy of its configuration with
``patience = 2`` (named mmu_walker-p2, ``--out build/signoff/mmu_walker_p2``): its rtl check passed and
so did every other check but record, which has no row for that name; its folder was moved out of
build/signoff before the release run's levels check. One run does not settle whether the
time-outs cause ``walker_rtl_repeat``, so the walker's configuration was not changed.
