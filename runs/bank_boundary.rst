Bank boundary record
====================

The bank is hardened once and placed four times (``u_bank0`` and ``u_bank1`` mirrored about x
in the upper row), under one set of port budgets: 65% of the period outside the bank for every
input and output. The walker follows the same rule in its one placement. Each port's slack in each
placement comes from flat timing across both levels (``make checks-flat``: each level's final
netlist, each instance's sign-off SPEF read with ``-path``, SS and FF, functional mode). The tables
under ``runs/flat`` are copies of the CSV files that ``make checks-flat`` writes, one row a port and
one column an instance and check, in ps.

Before the rebudget
-------------------

From the routed top of mmu_r12 with bank_r10 and the walker's ECO database (run of 24 December,
make checks-flat CORNER=SS and CORNER=FF). The worst port slack of each placement:

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +98.7 ps
     - +76.3 ps
     - +363.5 ps
     - -12.7 ps
   * - u_bank1
     - +142.8 ps
     - +34.7 ps
     - +406.9 ps
     - -27.4 ps
   * - u_bank2
     - +239.7 ps
     - -416.7 ps (5 ports)
     - +505.1 ps
     - -409.8 ps
   * - u_bank3
     - +142.8 ps
     - -456.2 ps (81 ports)
     - +485.6 ps
     - -479.8 ps
   * - u_walker
     - -110.4 ps (5 ports)
     - +34.3 ps
     - +221.1 ps
     - -24.9 ps

Full tables: ``runs/flat/mmu_bank_ports_SS_before.csv``, ``mmu_bank_ports_FF_before.csv``,
``mmu_walker_ports_SS_before.csv`` and ``mmu_walker_ports_FF_before.csv``.

These slacks are not yet a basis for a new budget. The hold misses of ``u_bank2`` and ``u_bank3``
are their miss outputs into the back end's receive flops, whose clock arrives at about 1,023 ps
in flat timing instead of the planned 450 ps, and the top's own long nets were left unbuffered
after its tree (mmu_r12). Both are faults of the top, not of the bank's budget, and they mask what
the four placements really differ by.

On the routed top of mmu_r14
-----------------------------

The same tables from mmu_r14, whose back end is buffered and whose receive flops are clocked
from an undetoured tree (make checks-flat CORNER=SS and CORNER=FF, functional mode, with bank_r10
and the walker's ECO database). Full tables: ``runs/flat/mmu_bank_ports_SS_r14.csv``,
``mmu_bank_ports_FF_r14.csv``, ``mmu_walker_ports_SS_r14.csv`` and ``mmu_walker_ports_FF_r14.csv``.

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +247.4 ps
     - +90.1 ps
     - +528.8 ps
     - +16.1 ps
   * - u_bank1
     - +157.0 ps
     - +85.9 ps
     - +526.3 ps
     - +8.9 ps
   * - u_bank2
     - +247.4 ps
     - +88.7 ps
     - +528.8 ps
     - +10.7 ps
   * - u_bank3
     - +131.4 ps
     - +73.4 ps
     - +517.1 ps
     - +1.3 ps
   * - u_walker
     - +9.2 ps
     - +66.6 ps
     - +190.6 ps
     - -6.9 ps

Every bank port now meets setup and hold in all four placements. The east banks have the least
setup slack (+131.4 and +157.0 ps), as their requests cross the vertical channel, and their hold
slack at FF is smallest too (+1.3 ps for ``u_bank3``). The walker's ports are the tightest at
both ends. Flat timing as a whole gives setup -65.0 ps and hold +26.3 ps at SS, setup +190.6 ps
and hold -6.9 ps at FF (the walker's ``wd_entry`` outputs into the back end's result flops, as the
top's sign-off shows with -7.1 ps), insertion 578.6 ps and skew 154.5 ps at SS.

The walker's row and these totals were taken again after a fault of flat timing was found. The
top's constraints count its port budgets from the mean clock arrival of the registers. At the
top's sign-off the partitions are views, so only the top's 5,079 registers count, while flat
timing counted the partitions' 14,641 registers as well and chose another reference register.
Every top port was then timed about 15 ps early at FF, which gave hold -20.1 ps from
``lk1_req_data[65]`` into the walker. Flat timing now finds the top's own reference register
first (``u_back/u_queue/entry_key[2][401]`` at SS, mean 451.6 ps) and hands it to the top's
constraints.

The clock insertion by level shows where the skew comes from. At SS the banks' registers arrive at
444 to 468 ps and their SRAMs at 424 to 427 ps, the walker's registers at 454 to 473 ps and its
SRAMs at 437 to 439 ps, all inside the window of 450 ps plus or minus 50. The top's own registers
spread from 438 to 579 ps (the back end's median 513 ps), because leaf buffers of the top's tree
sit up to 82 ps of wire away from their drivers (273 ps of slew at ``clkbuf_leaf_125_clk``).

Outside delays and the new budgets
----------------------------------

Flat timing also writes the outside delay of every port in every placement
(``runs/flat/mmu_bank_outside_SS_r14.csv`` and the like: for an input the arrival at its loads
inside, for an output the time its outside loads need, both counted from the instance's mean
register clock arrival). ``scripts/port_budgets.py`` takes the latest and the earliest of each
port group over the placements and corners and adds the margins (50 ps for setup, 20 ps for
hold). Its tables and the reasons stand in the partition document, section Port budgets. In
short, every bank group's latest outside delay is below the old 722 ps (at most 653.8 ps, the
responses' ``rsp_valid``), so setup inside the bank gains time, while hold inside the bank must
now cover down to -110 ps on ``miss_data`` (the back end's receive flops are clocked later than
the bank's). The walker's ``wd_id`` outputs need 915 ps outside, and its L2 inputs 755 ps, more
than before, and its outputs to the back end need hold cover down to -80 ps.

After the rebudget
------------------

Both partitions were hardened again under these budgets: bank_r12 and walker_r8 (bank_r11 and
walker_r7 missed shift-mode hold, see their records). The top mmu_r16 was built on them and
routed, and flat timing ran on it (make checks-flat CORNER=SS and CORNER=FF, functional mode, each
level's final netlist with its sign-off parasitics). Full tables: ``runs/flat/mmu_bank_ports_SS_r16.csv``,
``mmu_bank_ports_FF_r16.csv``, ``mmu_walker_ports_SS_r16.csv`` and ``mmu_walker_ports_FF_r16.csv``,
and the outside delays beside them (``*_outside_*_r16.csv``).

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +243.8 ps
     - +112.2 ps
     - +513.2 ps
     - +21.2 ps
   * - u_bank1
     - +159.3 ps
     - +149.6 ps
     - +511.9 ps
     - +33.2 ps
   * - u_bank2
     - +244.4 ps
     - +119.1 ps
     - +514.3 ps
     - +18.6 ps
   * - u_bank3
     - +63.6 ps
     - +150.9 ps
     - +474.9 ps
     - +25.9 ps
   * - u_walker
     - -25.8 ps
     - +75.2 ps
     - +210.3 ps
     - +9.8 ps

Every bank port meets setup and hold in all four placements at both corners under the one bank
constraint set, the least margin being setup +63.6 ps on ``u_bank3`` at SS and hold +18.6 ps on
``u_bank2`` at FF (``u_bank3`` held by +1.3 ps before). The walker's ports meet hold at both
corners (+9.8 ps at FF, was -6.9 ps) and setup at FF, but at SS a path from ``u_walker/wd_id[0]``
through the back end's queue logic to ``u_back/_3876_`` misses by 25.8 ps. The walker's own part of
it (clock to the port, 158 ps) is within its budget, so the miss lies in the top's logic (weak
cells at 100 to 125 ps a stage), which is the top's ECO to mend.

Flat timing of mmu_r16 as a whole gives setup -25.8 ps (51.6 ps in all) and hold +31.9 ps at SS,
setup +209.0 ps and hold -9.8 ps at FF (65.8 ps in all, the top's own ``u_regs/ptcr`` flops behind
the register port), insertion 578.1 ps and skew 161.9 ps at SS. By level at SS the banks' registers
arrive at 441 to 469 ps and their SRAMs at 416 to 430 ps, the walker's registers at 448 to 471 ps
and its SRAMs at 429 to 432 ps, all inside the window of 450 ps plus or minus 50, and the top's own
registers at 428 to 578 ps (axi_clk 467 to 474 ps). The skew is the top's tree, as in mmu_r14.

On the rebuilt top mmu_r18
--------------------------

The same flat timing (``make checks-flat``, both corners) on mmu_r18, the top rebuilt from an empty
build folder on bank_r13 and walker_r9 under the same budgets, gives the least port slack of each
placement below.

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +196.3 ps
     - +107.6 ps
     - +509.9 ps
     - +13.8 ps
   * - u_bank1
     - +116.2 ps
     - +128.8 ps
     - +510.9 ps
     - +30.2 ps
   * - u_bank2
     - +198.7 ps
     - +119.4 ps
     - +510.9 ps
     - +9.5 ps
   * - u_bank3
     - +123.5 ps
     - +149.2 ps
     - +446.0 ps
     - +16.1 ps
   * - u_walker
     - -6.6 ps
     - +64.9 ps
     - +208.9 ps
     - +10.4 ps

Every bank port again meets setup and hold in all four placements at both corners, the least
margins being setup +116.2 ps on ``u_bank1`` at SS and hold +9.5 ps on ``u_bank2`` at FF. The one
port miss is again the walker's identifier output into the back end (``wd_id[1]``, -6.6 ps at SS),
in the top's logic. Flat timing of mmu_r18 as a whole gives setup -57.3 ps at SS and hold -23.2 ps
at FF, both inside the top's back end, insertion 559.4 ps and skew 152.5 ps at SS (139.5 ps at FF).

On mmu_r20
----------

The same flat timing on mmu_r20, the top run again from mmu_r18's placement with a clock tree for
each of its regions (record of mmu_r20), on the same partition databases. Least slack over each
instance's ports:

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +219.0 ps
     - +75.2 ps
     - +558.5 ps
     - +28.8 ps
   * - u_bank1
     - +124.6 ps
     - +71.2 ps
     - +492.7 ps
     - +13.2 ps
   * - u_bank2
     - +220.0 ps
     - +56.5 ps
     - +559.8 ps
     - +20.2 ps
   * - u_bank3
     - +146.5 ps
     - +68.4 ps
     - +502.0 ps
     - +17.0 ps
   * - u_walker
     - +7.2 ps
     - +39.4 ps
     - +200.3 ps
     - +4.3 ps

Every port of every bank placement and of the walker now meets setup and hold at both corners; the
walker's ``wd_id`` output, which missed by 6.6 ps on mmu_r18, has +7.2 ps at SS. The least margins
are setup +7.2 ps on ``u_walker`` at SS and hold +4.3 ps on ``u_walker`` at FF. Flat timing of
mmu_r20 as a whole gives setup +4.8 ps at SS and hold -22.9 ps at FF (the top's ``axi_clk`` to
``clk`` paths, record of mmu_r20), insertion 584.5 ps and skew 140.7 ps at SS (106.9 ps at FF).

On mmu_r23
----------

The same flat timing (``make checks-flat CORNER=SS`` and ``CORNER=FF``) on mmu_r23, the ECO round of
mmu_r20 routed by the flow's own steps (record of mmu_r23), on the same partition databases. Least
slack over each instance's ports (runs/flat/*_r23.csv):

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +271.2 ps
     - +56.2 ps
     - +582.7 ps
     - +12.9 ps
   * - u_bank1
     - +142.3 ps
     - +117.3 ps
     - +501.1 ps
     - +38.1 ps
   * - u_bank2
     - +271.3 ps
     - +37.5 ps
     - +585.2 ps
     - +4.2 ps
   * - u_bank3
     - +148.7 ps
     - +119.4 ps
     - +491.1 ps
     - +46.0 ps
   * - u_walker
     - +26.3 ps
     - +59.1 ps
     - +204.0 ps
     - +14.5 ps

Every port of every bank placement and of the walker meets setup and hold at both corners, from the
one bank constraint set. The least margins are setup +26.3 ps on ``u_walker`` at SS and hold
+4.2 ps on ``u_bank2`` at FF, whose clock pin now arrives 16.4 ps before those of u_bank1 and
u_bank3. Flat timing of mmu_r23 as a whole gives setup +4.8 ps at SS and hold +4.2 ps at FF, both
met; insertion 571.8 ps; skew 142.5 ps at SS and 111.8 ps at FF, over the 100 ps target
(``insertion_skew``).

On mmu_r26
----------

The same flat timing on mmu_r26, the second ECO round (record of mmu_r26), on the same partition
databases (runs/flat/*_r26.csv):

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +270.5 ps
     - +68.3 ps
     - +575.3 ps
     - +22.1 ps
   * - u_bank1
     - +141.0 ps
     - +113.5 ps
     - +531.9 ps
     - +30.6 ps
   * - u_bank2
     - +269.9 ps
     - +52.8 ps
     - +573.2 ps
     - +15.9 ps
   * - u_bank3
     - +164.4 ps
     - +101.7 ps
     - +529.0 ps
     - +34.2 ps
   * - u_walker
     - +55.0 ps
     - +60.1 ps
     - +203.9 ps
     - +11.9 ps

Every port of every bank placement and of the walker meets setup and hold at both corners from the
one bank constraint set; the least margins are setup +55.0 ps and hold +11.9 ps, both on
``u_walker``. ``make checks-flat`` passes at SS and FF on this run: setup +4.8 ps at SS, hold
+8.3 ps at FF, insertion 539.6 ps, skew 99.0 ps at SS and 74.8 ps at FF.

On mmu_r29
----------

The same flat timing on mmu_r29, the top after its fourth ECO round and the threshold swaps
(records of mmu_r27 and mmu_r28), on the same partition databases, with the SPEF of mmu_r29's full
sign-off run (``make checks-flat CORNER=SS`` and ``CORNER=FF``; runs/flat/*_r29.csv):

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +322.3 ps
     - +74.5 ps
     - +616.9 ps
     - +27.9 ps
   * - u_bank1
     - +123.2 ps
     - +117.7 ps
     - +495.8 ps
     - +40.2 ps
   * - u_bank2
     - +324.1 ps
     - +54.4 ps
     - +616.3 ps
     - +18.8 ps
   * - u_bank3
     - +150.2 ps
     - +114.5 ps
     - +498.8 ps
     - +37.0 ps
   * - u_walker
     - +40.7 ps
     - +70.6 ps
     - +206.3 ps
     - +23.8 ps

Every port of every bank placement and of the walker meets setup and hold at both corners from the
one bank constraint set; the least margins are setup +40.7 ps on ``u_walker`` at SS and hold
+18.8 ps on ``u_bank2`` at FF. ``make checks-flat`` passes at SS and FF: setup +4.8 ps at SS, hold
+8.3 ps at FF, insertion 525.6 ps, skew 81.2 ps at SS and 62.9 ps at FF. The partitions' clock pins
arrive at 183.2 to 188.2 ps at SS (specification: at most 170 ps; ``partition_clock_pins``).

On mmu_r31
----------

The same flat timing on mmu_r31, the top after two more ECO rounds with load splits (record of
mmu_r30), on the same partition databases, with the SPEF of mmu_r31's full sign-off run (``make
checks-flat CORNER=SS`` and ``CORNER=FF``; runs/flat/*_r31.csv). mmu_r30's round buffered 95 nets
into partition input pins whose slew had been over the views' largest table slew of 320 ps (up to
598 ps into ``u_bank2/cmd_data[61]`` on mmu_r29):

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +313.8 ps
     - +87.8 ps
     - +640.1 ps
     - +37.2 ps
   * - u_bank1
     - +121.0 ps
     - +108.7 ps
     - +509.9 ps
     - +29.2 ps
   * - u_bank2
     - +307.0 ps
     - +70.4 ps
     - +607.1 ps
     - +29.2 ps
   * - u_bank3
     - +130.0 ps
     - +106.2 ps
     - +499.2 ps
     - +28.7 ps
   * - u_walker
     - +28.4 ps
     - +83.3 ps
     - +216.0 ps
     - +26.5 ps

Every port of every bank placement and of the walker meets setup and hold at both corners from the
one bank constraint set; the least margins are setup +28.4 ps on ``u_walker`` at SS and hold
+26.5 ps on ``u_walker`` at FF (the banks' least hold, +28.7 ps on ``u_bank3``, is 9.9 ps more than
on mmu_r29). ``make checks-flat`` passes at SS and FF: setup +4.8 ps at SS, hold +8.3 ps at FF,
insertion 513.9 ps, skew 78.0 ps at SS and 61.8 ps at FF. The partitions' clock pins arrive at
187.2 to 194.5 ps at SS (specification: at most 170 ps; ``partition_clock_pins``), 4 to 6 ps later
than on mmu_r29 after two full reroutes.
