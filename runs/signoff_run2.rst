make signoff at c857d50
=======================

The front end's credit count changed at afb2792 and c857d50: a hit now returns its entry credit in
the cycle of its F3 merge, and a miss with ``freed`` itself, so a lookup holds its credit for six
cycles (specification, Miss queue and entry credits). Only the top's RTL changed, so the
partitions' layouts were expected to repeat bank_r13 and walker_r9, and the top needed a new
layout. The machine had been replaced again and no build folder was left, so every level was
built by ``make signoff`` from a clean clone of main in /var/cache/pumlumon/full4 with an empty
build folder. The partitions' steps were started at 5176f99 (21:24), before the RTL change, since
they read none of the top's files; the clone was fast-forwarded to c857d50 before any step that
reads the top's RTL or the bench (the partitions' sign-off runs simulate the whole top).

Credit count
------------

Before the change, ``returned0`` and ``returned1`` took a hit from ``hit_left``, a flop loaded at
the same edge as the F3 output flop, and ``can0`` and ``can1`` were registered on top of that, so
a credit taken in cycle 1 could be taken again in cycle 8. A miss's return passed through
``freed_q``, one cycle after ``freed``. Both now enter the count in their own cycle. The counts
are formed from the flops and ``freed`` first (``keep0``, ``take0`` and the sums), and the hits,
which arrive late from the banks' response pins, select among the results last, for the issue
rights and for the next counts alike.

Yosys equivalence (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 4``) of the new
module against the direct form (the old structure with ``returned = hit + freed``) proves all
2,802 points. It failed twice on purpose or by mistake first: without the guard on a count that a
hit would take below zero, ``can0``, ``can1`` and ``can_both`` were unproven (the five-bit
difference of the direct form wraps), and with the two-hit case taking one credit off instead of
two, five points were unproven.

.. list-table:: Bench run ``+test=ports,hit_credits`` (walks off, the fetch port holding 18
   credits, the load-store port's hits in bank order with valid high for 140 cycles)
   :header-rows: 1

   * - RTL
     - Lookups taken in 140 cycles
     - Verdict
   * - 5176f99 (before)
     - 121
     - BENCH FAIL (make bench exits 2)
   * - c857d50
     - 140
     - BENCH PASS, every other run passes

The old RTL passes every other bench run, so only ``hit_credits`` tells the two apart. The
four-state reset check (``make checks-xprop``) passes on the new RTL::

  PASS xprop: every control output of mmu is known in 64 cycles after each reset (6:2, 32:16 cycles)

Function checks and CI
----------------------

``signoff run signoff/mmu.toml --only lock,design,bench,coverage,mutants`` at 2a1d826 (RTL of
afb2792, one job) passed: lines 100%, branches 99.5%, mutants 28 of 30 (93.3%) and 20 of 20 in
control logic; bench 345 s, coverage 396 s, mutants 721 s, one after another. A first CI run with
the new bench run as a thirteenth run failed the design check (``13 runs (at most 12)``), so
``hit_credits`` now runs after ``ports`` in one run. CI on a clean clone of ed0f872 with an empty
HOME and NUM_CORES=4, beside the partitions' ECO rounds: 8 passed, 0 failed in 1,211 s (the
function checks at four jobs: bench 751 s, coverage 764 s, mutants 1,208 s side by side). CI
on a clean clone of 1b10843 (documents and hand-off scripts changed since), beside the top's clock
tree step and the bank's release run: 8 passed, 0 failed in 991 s (bench 557 s, coverage 571 s,
mutants 988 s).

The two surviving mutants of the top's draw were studied on a copy of the bench that records
every L2 request, lookup response and ``inv_done``, over all thirteen bench runs:

- Survivor 18 (``u_walker.u_cache.u_leaf_sram.ce`` stuck at 1 in ``ce & ~test_mode``) leaves
  every trace identical. Every write and every read whose data is used already has the chip
  enable high at the same address, and no logic reads the macro's output after a cycle without
  it, so the mutant only adds reads of the leaf macro. No test at the ports can tell it apart;
  none was added.
- Survivor 20 (the start arbiter's ``|upper`` stuck at 0, fixed priority instead of turns)
  changes the order of walk starts when engines wait together (in ``random +seed=1`` three reads
  of one partition-table entry go out as IDs 3, 0, 1 against 0, 1, 3), but the specification
  states neither the start order nor a bound on the wait, so no test can be derived from it. This
  is listed as a weakness of the specification, not tested.

The walker's own draw leaves four survivors (26 of 30 caught, in every walker run of this
record). Each was applied by hand to a copy of the RTL (the cells named by the check's notes,
found again by elaborating the walker with Yosys and drawing with the check's seed) and run
through all twelve bench runs with a monitor that logs every transfer at the top's ports, the
logs compared with the unmutated design's. No test was added to the bench in this record.

.. list-table:: The walker's surviving mutants
   :header-rows: 1

   * - Survivor
     - Port logs against the design
     - Finding
   * - 0, ``level`` bit 0 of engine 1 inverted on an update that does not advance
     - identical in 12 of 12 runs
     - equivalent by reading: the flipped updates are followed by a reload of ``level`` at
       START, by the end of the walk, or by a second flip (a compare-and-swap's leaf update
       and its response) before ``level`` is read; no formal proof was run
   * - 1, ``sweep_turn`` never set
     - differ in 8 of 12 runs
     - probes always go before a sweep; in ``walker,walk_cache_span`` the walks restarted by a
       partition invalidation read at cycles 10771 to 10777, not 10898 to 10910 (667 L2 reads
       in the run against 776); every bench check passes, since the specification leaves this
       order free and the bench counts reads only after ``wait_inv_done``
   * - 7, one span bit inverted in way 0's compare of prefix bit 31 in the leaf row
     - identical in 12 of 12 runs
     - equivalent in function: it differs only for spans of 37 or 39, and the leaf macro holds
       spans of 1 to 9 (rows cleared after reset)
   * - 30, bit 2 of ``~alloc_grant`` stuck at 1 in ``alloc_spare``
     - differ in 2 of 12 runs
     - with engine 2 the only idle engine, ``wr_ready`` is high in consecutive cycles, against
       Partition boundaries (Walker: with one engine left it is high in every second
       cycle); the top's miss queue never offers two requests back to back, so at the top only a
       walk start moves (engine 2's L2 request at cycle 2083, not 2087, in ``invalidate,review``);
       a scratch monitor on ``u_walker``'s ports (``wr_ready`` high with every engine taken)
       fails in 12 of 12 runs with the mutant and in none without

A scratch test that looks up a warm region while a 1 GB address invalidation of the same process
sweeps the walk cache told survivor 1 apart (4 L2 reads against the 1 allowed, on 3 lookups), but
only at one alignment of its delays; at another the design also read 4 times. Its trace showed
why: ``covered`` in the walk cache compares only the partition and process IDs, so during an
address invalidation every walk-cache hit of that process is dropped as a miss, where the
specification (Invalidation) drops only hits on entries that the invalidation covers.
Results stay correct; the cost is extra L2 reads. This is listed in ``signoff/pending``
(``walk_cache_cover``).

Partitions
----------

Both partitions' flows ran side by side at five threads from 21:24 and repeated their runs on
record: the bank's first ECO round found 28 pins over at SS or FF and split 5 nets, its second
round nothing (setup +4.8 ps, hold +7.1 ps at the ECO's own check); the walker's first round
found no slew pin and its second the 16 FF pins of signoff_run1 (FLW-0931), mended as there.
Views at 00:27 (bank) and 01:28 (walker). Full sign-off runs with ``--record`` (the clone at
ed0f872, whose RTL and bench are those of c857d50 and 2a1d826)::

  SIGNOFF PASS mmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mmu_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - Figure
     - Bank (``-j 3``, 00:38 to 01:31)
     - Walker (``-j 5``, 01:28 to 01:58)
   * - setup at SS, hold at FF
     - +4.8 ps, +6.0 ps
     - +32.2 ps, +7.1 ps
   * - clock tree from the pin, skew
     - 281.7 ps, 21.5 ps
     - 280.1 ps, 20.4 ps
   * - power (workload, TT), static IR drop
     - 27.08 mW, 0.36%
     - 18.70 mW, 0.37%
   * - lines, branches, mutants
     - 100%, 100%, 30 of 30
     - 100%, 99.6%, 26 of 30
   * - rtl check
     - pass
     - pass (1,776 s)

The bank's release run (``signoff run --release -j 3``, out folder build/release/mmu_bank in
the clone, 02:19 to 03:07) said ``SIGNOFF PASS mmu_bank: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The walker's release run after it (``-j 5``,
build/release/mmu_walker, 03:07 to 03:33) said ``SIGNOFF PASS mmu_walker: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, its rtl check passing again (1,556 s).

The bank's power moved from 26.995 mW to 27.078 mW (+0.3%) with the workload's activity under
the new credit count; every other partition figure equals signoff_run1's. The rows of
runs/signoff.csv are this run's.

The project's scan shift simulation on both final layouts (``make checks-scan``)::

  PASS scan mmu_bank: 4 chains, 2851 flops, longest 713, every chain shifts its pattern
  PASS scan mmu_walker: 6 chains, 3219 flops, longest 537, every chain shifts its pattern

Top
---

``make top-final NUM_CORES=8`` started at 01:28. Timing of the credit count on the placed top
(3_place, placement parasitics, ideal clocks: the top's registers at 450 ps and the partitions'
pins at 170 ps), all 18 credit flops' inputs:

.. list-table:: Worst setup paths into the credit flops at SS
   :header-rows: 1

   * - From
     - To
     - Slack
   * - ``u_back/freed[0]`` (a wire of about 350 ps across the die)
     - ``u_front/can_both``, ``u_front/can0``
     - +104.6 ps, +104.9 ps
   * - ``u_bank3/rsp_valid`` (through ``hit_now`` of ``u_out0``)
     - ``u_front/can_both``
     - +518.6 ps

The bank response's path is a select in the last stages, as intended; the path from ``freed``
is the closest, a placement-stage inverter driving 13 loads with a 234 ps edge, which the later
repairs size.

Shift-mode views
----------------

The shift view of the top was first tried on the placed top (3_place, a SPEF holding only the
``clk`` port, so that the check of which ports get arcs does not wait for the routed top) at
FF. It stopped at ``views: rst_n has arcs to both clk and axi_clk``: in shift both clocks are
one 10 ns waveform, and test mode takes each reset pin to the registers of both. The view
script now lets a pin keep the first of two such clock pins (handoff_views passes both clocks in
shift mode only, and the partitions' views are unchanged), and the pin is timed once against the
worse. On the same database the models then had these ports timed:

.. list-table:: Ports with arcs in the top's models at FF (3_place, structure only)
   :header-rows: 1

   * - Port
     - Functional model (``mmu_ff``)
     - Shift model (``mmu_shift_ff``)
   * - ``scan_in`` (29 bits)
     - none
     - setup and hold, re-timed
   * - ``scan_out`` (29 bits)
     - one clock-to-output arc, the model writer's own
     - earliest and latest clock-to-output, re-timed
   * - ``rst_n``, ``axi_rst_n``
     - setup to ``clk`` or ``axi_clk``
     - setup to both clock pins
   * - ``scan_en``, ``test_mode``
     - none
     - none

The functional model's groups (373 hold, 375 setup, 364 clock-to-output) and the shift model's
(402, 405, 393) count every other port alike. ``make handoff`` writes both on the final top with
sign-off's parasitics, which has not run yet.

Walker rtl check tried again
----------------------------

The walker's rtl check had failed in five full runs at four jobs on an earlier machine (records of
walker_r9 and mmu_r30), two of them with signoff 1.6d. On 2026-12-28, beside the top's detailed
routing, two more full runs of make signoff's walker database (walker_r9 repeated) at four jobs,
signoff 1.6d, out folders outside the build folder and no ``--record``, both said SIGNOFF PASS,
29 passed:

.. list-table:: Full walker runs at four jobs
   :header-rows: 1

   * - Run
     - rtl check
     - Readings in its folder (last write)
   * - walker_j4 (05:02)
     - PASS, 7 of 7, 2,062 s
     - read_verilog-written 05:03:09, read_slang-written 05:06:08
   * - walker_j4b (05:57)
     - PASS, 7 of 7, 2,222 s
     - read_verilog-written 06:09:12, read_slang-written 06:09:17

Neither folder holds a read_slang-optimised reading. In both, Yosys's own reading ended before the
read_slang reading, the order that the fifth failed run had, so the order of the two readings
alone does not explain the failures. With these, the check has passed in every full walker run on
the machines since signoff_run1 (seven: three in signoff_run1, the full and ``--release`` runs of
this record, and these two), at four and at five jobs. The cause of the five failures was not
found.

Top at the end of the record
----------------------------

The top's clock tree step (placement parasitics) balanced the regions' roots to means of
427.3 ps (column), 429.2 ps (corner), 428.0 ps (front) and 427.7 ps (channel), and put the
partitions' clock pins at 152.5, 156.7, 152.6 and 156.8 ps (banks 0 to 3) and 150.2 ps (walker)
at SS, inside the specification's 140 to 170 ps. The step ended at about 03:05. Global routing
(03:29) has no overflow on any layer (22.5% of the resources used, 524,480 um of wire), and its
repair left setup at -2.8 ps and hold at +20.0 ps on the global-route estimate; its second round
stopped at DPL-0036 (FLW-0932), as the flow allows. Detailed routing started at 03:30;
its first three iterations left 19,343, 4,485 and 3,808 violations, and the fourth was at 1,100 at
04:41, converging, when the session ended and stopped every run.

Top after the restart
---------------------

The clone survived on the machine with its stamps (every partition step done, both partition
sign-off stamps 0) and the top's results up to 5_1_grt.odb. ``make signoff`` was started again
at 1f7554c (05:00), whose changes since ddb75ee are in the README and records only; the flow's own
make rebuilt only 5_2_route onward (checked with ``make -n`` on the flow's targets). Detailed
routing ran from about 05:04 to 06:29 at eight threads (1 h 21 min; 14,882 violations after
the first iteration, 3,678 after the second, 213 after the third, none after the seventh; 451,363
um of wire, 463,350 vias), and the finished top was stamped at 06:41.

The first check before the ECO rounds (step mmu-check1, 06:50) said::

  PASS  placement    4 of 4 items passed, 21 s
  PASS  parasitics   3 of 3 items passed, 156 s
  FAIL  electrical   7 of 13 items passed, 157 s
          fail slew/func/SS: 168 pins over; worst u_back/rx_data[21]$_DFF_P_/D 1.037 ns (at most 0.32)
          fail slew/func/TT: 83 pins over; worst u_back/rx_data[21]$_DFF_P_/D 0.9877 ns (at most 0.32)
          fail slew/func/FF: 62 pins over; worst u_back/rx_data[21]$_DFF_P_/D 0.9616 ns (at most 0.32)
  FAIL  slack        29 of 30 items passed, 157 s
          fail setup/func/SS: -0.044702 ns (at least 0), inv_valid to u_back/ahead$_SDFF_PN0_/D; 5 of 11353 endpoints miss
  FAIL  clocks       14 of 16 items passed, 554 s
          fail slew/func/TT: 114.01 ps (at most 60), bank_rst_n[0]$_DFF_P_/CLK; 2 of 5193 pins over

(the shift mode's slew lines repeat the functional ones). Hold at FF was +3.8 ps. The first check
of signoff_run1 at 2b5243d had 421 slew pins at SS; mmu_r20's had 404.

Among the 168 slew pins at SS are 24 ``u_back/rx_data`` register inputs, each the one load of its
net (up to 1.037 ns), which the first ECO round moved behind a buffer each (FLW-0987, 138 nets
split in all), and the ends of 29 nets that the ECO left alone as edge nets (FLW-0985). Those
read in the database are nets between long-wire buffers that the repair after global routing put
at both ends of a run of about 166 um along the die's top edge over u_bank1 (for example ``u_back/wire13442`` at 185.8,
208.6 um driving ``u_back/wire13441`` at 353.7, 212.6 um: 0.456 ns at its end). The flow gives the
wider spacing of the edge nets (EDGE_SPACED, three times the minimum) only to the nets that are
along the edge when global routing starts, six here, so these 29 new nets were routed at minimum
spacing, while the ECO, which finds the edge nets again, kept them out of its repair (FLW-0985: 29
nets left). The first ECO round's global routing found all 40 and gave each the wider spacing
(FLW-0940), the cure that mmu_r26 found for nets along the edges (two thirds of their capacitance was
coupling). The ECO's own estimate after its repair was setup +18.8 ps, hold +10.0 ps and 34 slew
misses on unextracted new nets, and its clock step gave the two slow-edged registers under
``clknet_3_6__leaf_clkroot_channel_net`` a leaf of their own (FLW-0975).

First ECO round
---------------

The first round (06:50 to 09:04: ECO 3 minutes, global routing, detailed routing 1 h 39 min to
no violations and 454,434 um of wire, finishing) put 113 hold buffers and 138 split buffers in,
and the check before the second round (step mmu-check2, 09:14) said::

  PASS  placement    4 of 4 items passed, 20 s
  PASS  parasitics   3 of 3 items passed, 152 s
  FAIL  electrical   11 of 13 items passed, 152 s
          fail slew/func/SS: 8 pins over; worst u_core_reset/first_n$_DFF_P_/SI 0.4223 ns (at most 0.32), u_back/u_queue/_32878_/A 0.402 ns (at most 0.32)
  FAIL  slack        29 of 30 items passed, 153 s
          fail setup/func/SS: -0.012603 ns (at least 0), u_inv/wi_size[1]$_DFFE_PP_/QN to u_back/cmd_data[17]$_DFFE_PP_/D; 1 of 11353 endpoints miss, by 0.0126 ns in all
  PASS  clocks       16 of 16 items passed, 579 s

Hold at FF was +0.9 ps. The clock slew misses and the 29 edge nets without their spacing were
gone. Six of the eight slew pins lie on two edge nets, scan links that run about 170 um along the
top edge: ``u_back/u_queue/_01819_`` from ``entry_key[0][514]``'s QN at (353.7, 202.6) um to
``u_core_reset/first_n``'s SI at (183.1, 210.7) um, whose QN pin itself and three loads beside it
are over too (0.402 ns), and ``u_core_reset/_1_`` from ``second_n`` at (185.0, 210.5) um to
``entry_key[2][247]``'s SI at (355.8, 205.9) um (0.374 ns). Both already had the wider spacing,
and the ECO keeps every edge net out of its repair and its splits, so no further round could
have reached them (the threshold swaps alone would have been left).

The split now takes an edge net's loads more than 20 um from its driver behind a buffer placed
at the driver, where there are rows, and keeps both nets out of the repair (be00f3b). Tried on
the first round's result in a work folder of its own, the ECO alone: 14 nets split instead of 12,
the two edge nets among them, with ``BUFx12f`` buffers legalised at (353.8, 204.8) and (185.0,
210.7) um beside their drivers, each driving the run and its one far SI; estimate after the
repair setup +29.3 ps, hold +11.3 ps, 11 misses on unextracted new nets (12 without the change).
The second round, started at 09:14 with the script before the change, was stopped at 09:36 in
global routing, and ``make signoff`` was started again at be00f3b, so the second round ran with
the new split.

Second and third ECO rounds
---------------------------

The second round (09:36 to 11:37: global routing 17 min, detailed routing 1 h 36 min to no
violations and 455,463 um of wire, finishing) started from setup -12.6 ps, hold +0.9 ps and 15
slew and capacitance misses on the ECO's own reading (FLW-0950), split 14 nets (FLW-0987), the two
edge scan links among them (``u_back/u_queue/_01819_`` behind a buffer at (353.7, 202.6) um,
``u_core_reset/_1_`` at (185.0, 210.5) um), and changed 36 cells and no clock net (FLW-0951). The
check before the third round (step mmu-check3) said::

  PASS  placement    4 of 4 items passed, 15 s
  PASS  parasitics   3 of 3 items passed, 120 s
  FAIL  electrical   11 of 13 items passed, 120 s
          fail slew/func/SS: 1 pins over; worst wire8977/A 0.3309 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst wire8977/A 0.3309 ns (at most 0.32)
  PASS  slack        30 of 30 items passed, 120 s
  PASS  clocks       16 of 16 items passed, 426 s

with setup +20.7 ps at SS and hold +11.2 ps at FF (+27.1 ps at TT, +46.5 ps at SS). The one pin
left is a long-wire buffer's input on ``u_back/_0630_``. The third round split that net and four
others (FLW-0987: 5 nets, 19 cells new, resized or moved, no clock net) and routed to no
violations (global routing 12 min, detailed routing 1 h 36 min, 455,718 um). The session ended
while its final report was being written (13:45); the next session wrote the final report, the
GDS and the renamed netlist again from the round's filled database with the same steps of the
ECO's make target (15:03 to 15:11), made it the top's (``make top-eco-take``) and stamped the
round, and ``make signoff`` went on at 9aa1f9b, whose changes since be00f3b touch only documents
and records.

The check after the third round (step mmu-check4, 15:11 to 15:20) said::

  PASS  placement    4 of 4 items passed, 20 s
  PASS  parasitics   3 of 3 items passed, 159 s
  PASS  electrical   13 of 13 items passed, 159 s
  PASS  slack        30 of 30 items passed, 160 s
  PASS  clocks       16 of 16 items passed, 505 s
  figures: ... cell_area_um2=5279.7 period_ns=1.111 setup_slack_ns=0.020378 hold_slack_ns=0.014637

so rounds 4 to 7 (the threshold swaps among them) were skipped, and the top's full sign-off run
(step mmu-signoff, eight jobs, ``--record``) started at 15:20.

Full sign-off of the top after the third round
----------------------------------------------

The top's full run (step mmu-signoff, ``-j 8 --record``, 15:20 to 16:33; drc the longest check at
3,914 s) said::

  PASS  lock, design, placement, grid, size, structure, equiv (428 s), bench (812 s), electrical,
        parasitics, slack, corners, crossings, power, routing, macros, gatesim (24 of 24), ir,
        coverage, clocks, constrained, exceptions, sdc, lvs, rtl (1,822 s), mutants (2,330 s),
        drc (3,914 s), levels, goals
  figures: bench_lookups_per_kcycle=2000 bench_hit_latency_cycles=7 synth_cells=32305
           die_area_um2=96893 core_area_um2=95442 cell_area_um2=5279.7 wire_length_um=4.5572e+05
           power_mw=139.49 period_ns=1.111 setup_slack_ns=0.020378 hold_slack_ns=0.014637
  SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report is kept outside the build folder (/var/cache/pumlumon/full4/signoff_mmu_c857d50_pass),
and its figures went into runs/signoff.csv. The project's checks then ran on it (step checks)::

  PASS floorplan: partitions, channels, top pins and partition utilization keep to the plan
  PASS slvt: 15.6% SLVT over all levels, every level at most 32%
  PASS xprop: every control output of mmu is known in 64 cycles after each reset (6:2, 32:16 cycles)
  PASS scan mmu_bank: 4 chains, 2851 flops, longest 713, every chain shifts its pattern
  PASS scan mmu_walker: 6 chains, 3219 flops, longest 537, every chain shifts its pattern
  PASS scan mmu: 29 chains, 19816 flops, longest 847, every chain shifts its pattern
  FAIL skew 102.9 ps is over 100 ps
  FAIL flat func SS: 1 faults

Flat timing at SS (setup +4.8 ps, hold +31.6 ps) put the latest register at 508.0 ps
(``u_back/rx_port[2]`` and ``u_back/rx_data[203]``, on one leaf of the column region's tree) and
the earliest clock pin at 405.1 ps (u_bank0's SRAMs): 102.9 ps of skew against the specification's
100 ps (Clock tree). Only four of the top's 5,077 clk registers were later than 500 ps (those two
and ``bank_rst_n[0]`` and ``[2]`` at 504.4 and 504.5 ps, behind the ECO's own delay buffers), and
the partitions' clock pins arrived at 147.4 ps (u_walker), 147.6 to 147.7 ps (u_bank0, u_bank2)
and 152.8 to 152.9 ps (u_bank1, u_bank3). The make target stops at the first failing flat corner,
so FF was run by hand on the same layout (``make checks-flat CORNER=FF``): PASS, setup +230.2 ps,
hold +8.3 ps, insertion at most 330.6 ps, skew 69.6 ps.

A threshold swap of a clock buffer changes neither outline nor pins, so it needs no new routing
(94ba709: flow/mmu/eco_clock_vt.tcl, step mmu-clock after the last round). It walks up from the
clock pin of each of the top's registers that flat timing at SS finds later than 500 ps, swapping
each buffer to its next faster threshold variant while the register is late, above the leaf only
where the net drives that one buffer. On a copy of the signed-off database, against its sign-off
parasitics: ``clkbuf_leaf_25_clkroot_column_net`` BUFx24 L to SL took the two u_back registers
from 508.0 to 496.7 ps; ``clkbuf_delay_013912`` (BUFx24) and ``clkbuf_late_1`` (BUFx6f) L to SL took
the two bank_rst_n registers from 504.4 to 493.9 ps; the top's own setup (+20.4 ps) and hold
(+14.6 ps) did not move. ``make signoff`` was started again at 94ba709 (16:49), so the top's
sign-off and the checks run again on the swapped layout.

Clock step, final sign-off and checks
-------------------------------------

The step mmu-clock (16:49 to 17:05) ran sign-off's parasitics on the top, flat timing at SS
(the same 102.9 ps of skew) and the swaps, with the same result as on the copy: three buffers L
to SL, the four registers at 493.9 to 496.7 ps, the top's own setup +20.4 ps and hold +14.6 ps.
The top's full run on the swapped layout (step mmu-signoff, ``-j 8 --record``, 17:05 to 18:25;
drc 4,819 s) said::

  PASS  lock, design, placement, size, grid, structure, equiv (479 s), crossings, parasitics,
        electrical, slack, corners, bench (1,051 s), coverage, macros, routing, power,
        gatesim (24 of 24), ir, clocks, exceptions, constrained, sdc, lvs (1,836 s),
        rtl (2,201 s), mutants (2,229 s), drc (4,819 s), levels, goals
  figures: bench_lookups_per_kcycle=2000 bench_hit_latency_cycles=7 synth_cells=32305
           die_area_um2=96893 core_area_um2=95442 cell_area_um2=5279.7 wire_length_um=4.5572e+05
           power_mw=139.51 period_ns=1.111 setup_slack_ns=0.020378 hold_slack_ns=0.014637
           timed_endpoints=23490 exceptions=10 excepted_endpoints=216 max_delays_ns=3.333
  SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +20.4 ps at SS (+176.9 ps at TT, +227.9 ps at FF), hold +14.6 ps at FF (+28.7 ps at TT,
+45.6 ps at SS), the same in shift mode; port register skew at most 5.9 ps on ``clk`` (func, SS)
and 1.6 ps on ``axi_clk``; clock-pin slew 32.5 ps at TT; static IR drop 1.58% on VDD (11.1 mV at
u_bank1) and 1.35% on VSS; 0 DRC violations; 455,719 um of wire and 469,412 vias; 38,445 placed
cells; coverage 100% of lines and 99.5% of branches; mutants 28 of 30 (control 20 of 20). The
figures replace the earlier ones in runs/signoff.csv (only power changed against the run before
the swaps: 139.49 to 139.51 mW). Then ``make checks`` (step checks, 18:25 to 18:39)::

  PASS floorplan: partitions, channels, top pins and partition utilization keep to the plan
  PASS slvt: 15.6% SLVT over all levels, every level at most 32%
  PASS xprop: every control output of mmu is known in 64 cycles after each reset (6:2, 32:16 cycles)
  PASS scan mmu_bank: 4 chains, 2851 flops, longest 713, every chain shifts its pattern
  PASS scan mmu_walker: 6 chains, 3219 flops, longest 537, every chain shifts its pattern
  PASS scan mmu: 29 chains, 19816 flops, longest 847, every chain shifts its pattern
  PASS flat func SS: setup 4.8 ps, hold 31.6 ps, insertion at most 496.7 ps, skew 91.6 ps
  PASS flat func FF: setup 230.2 ps, hold 8.3 ps, insertion at most 325.9 ps, skew 64.9 ps

and ``make signoff`` ended with::

  bank-signoff: pass SIGNOFF PASS mmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  walker-signoff: pass SIGNOFF PASS mmu_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  mmu-signoff: pass SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: pass

Flat timing at SS on the final layouts (the same figures as on the swapped copy): the partitions'
clock pins at 147.4 ps (u_walker), 147.6 to 147.7 ps (u_bank0, u_bank2) and 152.8 to 152.9 ps
(u_bank1, u_bank3), inside the specification's 140 to 170 ps; the top's clk registers at 432.3 to
496.7 ps, its axi_clk registers at 429.8 to 433.2 ps, the banks' registers at 429.9 to 458.8 ps
and their SRAMs at 405.1 to 419.6 ps, the walker's registers at 446.3 to 468.3 ps and its SRAMs at
426.2 to 429.1 ps, all inside the 400 to 500 ps window; worst port slack +128.1 ps setup at SS
(u_bank3) and +32.6 ps hold at FF (u_bank3) on the banks, +62.6 ps and +23.0 ps on the walker. At
FF the partitions' pins arrive at 100.5 to 110.4 ps.

The ECO scripts that earlier layouts needed and this one did not (``make top-eco``, the routed-ECO
variant kept for comparison; the threshold swaps of round 5, skipped here) stay in the tree.

Hand-off views
--------------

``make handoff -j 3`` on the final layouts (18:26 to 19:20, beside the checks, the top's release
run and CI) ended with ``PASS handoff: 36 files``. Read back from the written Liberty: in
``mmu_ff.lib`` (functional) the 29 ``scan_in`` bits have no timing group and each ``scan_out``
bit one; in ``mmu_shift_ss.lib`` and ``mmu_shift_ff.lib`` each ``scan_in`` bit has a setup and a
hold arc (58 groups) and each ``scan_out`` bit two clock-to-output arcs; ``scan_en`` and
``test_mode`` have none in either mode.

Release run of the top
----------------------

``signoff run signoff/mmu.toml --release -j 6 --out build/release/mmu`` on the final top (18:26 to
20:04, beside the checks, ``make handoff`` and CI; drc the longest check at 5,913 s) ended::

  PASS  rtl          6 of 6 items passed, 2558 s
  PASS  mutants      2 of 2 items passed, 4017 s
  PASS  drc          3 of 3 items passed, 5913 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with every other check passing as in the full run, so the top, like the bank and the walker of
this run, passes the release bars with its figures matching runs/signoff.csv.
