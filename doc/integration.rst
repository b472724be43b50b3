Integration
===========

Pumlumon-MMU is handed to chip integration as one hardened block, ``mmu``,
which contains four placements of the bank partition ``mmu_bank`` and one
of the walker partition ``mmu_walker``. The bank is hardened once and
placed twice as drawn and twice mirrored, under one set of constraints. The
ports and registers are specified in :doc:`Interface <interface>`, and the
signals between the levels in :doc:`Partition boundaries <partitions>`.

The figures below come from the run named beside each one. Most were taken
on bank_r12 (after its two ECO rounds), walker_r8 (after its ECO) and the top
mmu_r16; the scripts on main rebuild the partitions as bank_r13 and
walker_r9, whose outlines, pins, macros and grids are those given here. The
records of the rebuilt runs give each figure that differs on them.

The block handed over is the layout that ``make signoff`` builds at
c857d50 (run record make signoff at c857d50): the bank and the walker
repeat bank_r13 and walker_r9, and the top was routed, given three ECO
rounds and the clock buffer threshold swaps. Every level said SIGNOFF PASS
in its full sign-off run there, and the project's checks (``make checks``)
ran on those layouts. Figures named after that run come from it; the others
come from earlier runs that share its outline, pins, grid and partition
placement.

Outlines
--------

Every level is a rectangle with its origin at the lower left corner. The
rows of each level start 1.08 um (top) or 0.54 um (partitions) inside its
outline.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Width x height (um)
     - Area (um2)
     - Run
   * - ``mmu``
     - 452.496 x 214.130
     - 96,893
     - mmu_r16
   * - ``mmu_bank``
     - 160.000 x 99.000
     - 15,840
     - bank_r12
   * - ``mmu_walker``
     - 84.000 x 148.000
     - 12,432
     - walker_r8

.. list-table:: Partitions in the top (mmu_r16)
   :header-rows: 1

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``u_bank2``
     - R0
     - 18.048 to 178.048
     - 2.160 to 101.160
   * - ``u_bank0``
     - MX
     - 18.048 to 178.048
     - 113.136 to 212.136
   * - ``u_bank3``
     - R0
     - 190.032 to 350.032
     - 2.160 to 101.160
   * - ``u_bank1``
     - MX
     - 190.032 to 350.032
     - 113.136 to 212.136
   * - ``u_walker``
     - R0
     - 362.016 to 446.016
     - 2.160 to 150.160

The top's own cells stand in the front end (x 0 to 18.048), the back end
(x 350.032 to 362.016), the control corner above the walker (x 362.016 to
452.496, y 150.160 to 214.130) and the port strip east of the walker (x
446.016 to 452.496). The central channel (y 101.160 to 113.136) is 11.976 um
wide, and the vertical channel between the bank columns (x 178.048 to
190.032) and the back end are 11.984 um wide (mmu_r16).

Pins
----

Signal pins stand on the routing tracks of their layer, M4 (horizontal,
0.048 um pitch) on the west and east edges and M5 (vertical, 0.048 um
pitch) on the north and south edges, and are as wide as the layer's wire
(0.024 um). The top's pins are 0.084 um deep and at least 0.096 um apart,
apart from ``clk``, ``rst_n`` and ``axi_clk``, which are 0.24 um deep. The
partitions' pins are 0.24 um deep and at least 0.288 um apart. Positions
are the pin centres along the edge.

.. list-table:: Pins of ``mmu`` (mmu_r16)
   :header-rows: 1

   * - Ports
     - Side
     - Layer
     - Along the edge (um)
     - Pins
   * - ``lk0_req_*``, ``lk1_req_*``, ``lk1_rsp_valid``
     - west
     - M4
     - y 111.852 to 213.324
     - 197
   * - ``lk0_rsp_data``, ``lk1_rsp_data``, ``lk0_rsp_valid``
     - west
     - M4
     - y 20.460 to 109.452
     - 161
   * - ``l2_*``
     - east
     - M4
     - y 38.796 to 113.388, facing the walker's own L2 pins
     - 260
   * - ``inv_*``
     - east
     - M4
     - y 150.252 to 162.732
     - 131
   * - ``rst_n``, ``clk``, ``axi_clk``
     - north
     - M5
     - x 183.564, 184.044 and 184.524, above the vertical channel
     - 3
   * - ``axi_rst_n``, ``s_axi_*``
     - north
     - M5
     - x 362.028 to 451.692, above the control corner
     - 113
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 0.780 to 411.948
     - 60
   * - ``VDD``, ``VSS``
     - top surface
     - M9
     - the straps of the power grid (see `Power`_)
     - 

The bank's pins are given in its own coordinates as drawn (R0). In the
upper row (MX) y is mirrored, so the pins near the north end of a lower
bank and near the south end of an upper bank both face the central channel.

.. list-table:: Pins of ``mmu_bank`` (bank_r12)
   :header-rows: 1

   * - Ports
     - Side
     - Layer
     - Along the edge (um)
     - Pins
   * - ``req_valid``, ``req_port``, ``req_data``
     - west
     - M4
     - y 73.404 to 97.020
     - 83
   * - ``rsp_*``, ``slot_req``
     - west
     - M4
     - y 52.236 to 72.108
     - 70
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y 1.980 to 4.572
     - 10
   * - ``cmd_*``
     - east
     - M4
     - y 71.388 to 97.020
     - 90
   * - ``miss_*``
     - east
     - M4
     - y 45.900 to 70.092
     - 85
   * - ``clk``, ``rst_n``
     - north
     - M5
     - x 79.404 and 80.604
     - 2
   * - ``VDD``, ``VSS``
     - top surface
     - M6
     - the horizontal straps of its grid
     - 

.. list-table:: Pins of ``mmu_walker`` (walker_r8)
   :header-rows: 1

   * - Ports
     - Side
     - Layer
     - Along the edge (um)
     - Pins
   * - ``rst_n``, ``clk``
     - west
     - M4
     - y 103.788 and 104.988, on the central channel's axis in the top
     - 2
   * - ``wd_*``
     - west
     - M4
     - y 107.820 to 146.988
     - 137
   * - ``l2_*``
     - east
     - M4
     - y 36.684 to 111.276
     - 260
   * - ``ptcr_*``, ``walk_enable``, ``wr_*``, ``wi_*``, ``ev_cas``
     - north
     - M5
     - x 11.484 to 72.540
     - 213
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 44.988 to 49.980
     - 14
   * - ``VDD``, ``VSS``
     - top surface
     - M6
     - the horizontal straps of its grid
     - 

Layers, halos and keep-outs
---------------------------

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signals
     - Power grid
     - Obstructed in its abstract
   * - ``mmu``
     - M2 to M7, M7 north and south over the partitions
     - M1, M2, M5 to M9
     - M1 to M9 over the whole outline
   * - ``mmu_bank``, ``mmu_walker``
     - M2 to M6, clock nets on M4 and above
     - M1, M2, M5, M6
     - M1 to M6 over the whole outline

The chip routes no signal over ``mmu``. Over each partition the top has M7
alone for signals, and its M7 power straps.

.. list-table:: Halos and keep-outs
   :header-rows: 1

   * - Level
     - Keep-out
     - Size
     - Note
   * - ``mmu``
     - rows removed round each partition
     - 1.08 um
     - 
   * - ``mmu``
     - halo of the partitions' power connection
     - 1.0 um
     - kept inside the row keep-out, since at 1.08 um the rail on the edge of the central channel's top row lost its vias to the M5 straps over 167 um (mmu_r14, 18.4% VDD drop)
   * - ``mmu``
     - soft placement blockage over the central and vertical channels
     - the channels
     - the top's logic stays out of the channels, while repair may still buffer the nets that cross them
   * - ``mmu``
     - repair cells that land over a partition
     - moved 1.5 um outside its nearest edge
     - no row lies under a partition, so the legalizer cannot place them there
   * - ``mmu_bank``, ``mmu_walker``
     - SRAM placement halo
     - 2 um
     - 
   * - ``mmu_bank``, ``mmu_walker``
     - rows kept clear round each SRAM
     - 1.5 um
     - 
   * - ``mmu_bank``
     - halo of the SRAM power connection
     - 1.0 um
     - kept inside the row keep-out, since at 2 um the rails next to each macro got no vias to the M5 straps over 20 um (bank_r4)
   * - ``mmu_walker``
     - halo of the SRAM power connection
     - 2.0 um
     - 

The four SRAMs of a bank stand flush with its south edge (y 0.576 to
84.576), ways 0 to 3 at x 10.540, 40.260, 96.980 and 126.700, as MY, R0,
MY, R0 (bank_r12). The two SRAMs of the walker are stacked in its
south-west corner at x 0.540, y 0.576 and 50.352, both MY (walker_r8).

Power
-----

``mmu`` takes VDD and VSS on its M9 straps, 21 of each, 1.6 um wide at a
pitch of 21.6 um. The first VSS strap is centred at x 5.080 and the first
VDD strap at x 8.280 (mmu_r16). The block's IR drop is counted from these
straps, so the chip's grid should reach each of them. The block's grid
reaches each partition from its M7 straps, which cross the partition and
are joined by vias (0.078 um cut pitch) to its M6 straps wherever they
cross them, so a partition needs no other supply connection.

.. list-table:: Power grid (mmu_r16, bank_r12, walker_r8)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Level
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
     - every level
   * - M5
     - vertical
     - 0.12
     - 5.4 (bank 2.7)
     - every level
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - every level, the partitions' supply pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - ``mmu``, over the partitions too
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - ``mmu``
   * - M9
     - vertical
     - 1.6
     - 21.6
     - ``mmu``, the block's supply pins

The bank's M5 straps are 2.7 um apart, because a clock buffer at the end of
a rail 5.4 um from the next via stack dropped 1.2% of the supply. The top's
M8 straps run at the M7 pitch, because at twice that pitch the drop to the
banks' supply pins alone exceeded the top's share of the limit. The SRAMs
take their supply on M4 rails across the macro, reached from the M5 straps
that run over it.

The static IR-drop limit of 3% a rail is shared out between the levels,
because their drops add: 2.0% in the top's grid and 1.0% in each
partition's. It is counted from the M9 pins and leaves out the chip's grid
above them. The analysis takes 2.5 mW for each ``fakeram_256x128`` and 3 mW
for each ``fakeram7_64x256``.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``mmu``
     - 2.0%
     - 1.58%
     - 1.35%
     - make signoff at c857d50, with both partitions' power counted
   * - ``mmu_bank``
     - 1.0%
     - 0.36%
     - 0.24%
     - make signoff at c857d50 (bank_r13)
   * - ``mmu_walker``
     - 1.0%
     - 0.32%
     - 0.37%
     - make signoff at c857d50 (walker_r9)

In the testbench's workload at TT the block draws 139.5 mW with its
partitions, each counted at its own run's figure: a bank 27.1 mW and the
walker 18.7 mW (make signoff at c857d50).

Clocks
------

``clk`` has a period of 1.111 ns. ``axi_clk`` must come from the same
source, divided by two, and rise with every second rising edge of ``clk``
at the block's pins, within the clock uncertainty. The block times the two
clocks together and has no synchronizer between them. In scan shift both
clocks run at 10 ns, in phase.

Every register and SRAM clock pin of both levels and both clocks must see
its clock edge 450 ps plus or minus 50 after the ``clk`` pin at SS, so no
insertion delay exceeds 595 ps and the skew stays within 100 ps. The
load-store unit and the L2 beside the block are built to the same arrival,
and the port budgets count from it. The top's tree drives the partitions'
clock pins on a branch of its own, down the vertical channel and along the
central channel, and delays the top's own registers into the window.

.. list-table:: Clock arrival at SS
   :header-rows: 1

   * - Point
     - Target
     - Figure
     - Run
   * - partition clock pins, from the ``clk`` pin
     - 140 to 170 ps, equal for all five
     - banks 147.6 to 152.9 ps, walker 147.4 ps
     - make signoff at c857d50, flat timing (``make checks-flat CORNER=SS``, sign-off's parasitics)
   * - bank tree, from its clock pin
     - 280 ps plus or minus 20
     - mean 281.8 ps, skew 21.6 ps
     - bank_r12 (bank_r13 repeats it through detailed routing)
   * - walker tree, from its clock pin
     - 280 ps plus or minus 20
     - mean 280.4 ps, skew 20.8 ps
     - walker_r8 (walker_r9 repeats it through detailed routing)
   * - bank registers, SRAM clock pins
     - 400 to 500 ps
     - 429.9 to 458.8 ps, 405.1 to 419.6 ps
     - make signoff at c857d50, flat timing
   * - walker registers, SRAM clock pins
     - 400 to 500 ps
     - 446.3 to 468.3 ps, 426.2 to 429.1 ps
     - make signoff at c857d50, flat timing
   * - top registers, ``clk`` and ``axi_clk``
     - 400 to 500 ps
     - 432.3 to 496.7 ps on ``clk``, 429.8 to 433.2 ps on ``axi_clk``
     - make signoff at c857d50, flat timing
   * - insertion, skew
     - at most 595 ps, at most 100 ps
     - 496.7 ps, 91.6 ps, and at FF 325.9 ps, 64.9 ps
     - make signoff at c857d50, flat timing (``CORNER=SS`` and ``CORNER=FF``)

The top's tree has a root for each region of its own registers, delayed
into the window, and a branch of its own for the partitions' clock pins.
After the routed top's ECO rounds, the clock buffers of the top's registers
that flat timing at SS still finds after 500 ps are swapped to a faster
threshold variant of the same outline (step mmu-clock of ``make signoff``);
at c857d50 that took three buffers and four registers, whose latest arrival
fell from 508.0 to 496.7 ps.

Port budgets
------------

A budget is the delay outside the level's boundary, counted from the clock
arrival at the level's own registers. The constraints take the register
nearest the mean arrival of each clock as the reference. On the routed top
of make signoff at c857d50, in flat timing at SS before derating, the mean
arrivals are 417.8 ps on ``clk`` and 398.9 ps on ``axi_clk``, each midway
between early and late, and the references are
``u_front/u_in0/skid_data[33]`` and ``u_axi/req_wdata[28]``. The latest
delay bounds setup and the earliest bounds hold.

.. list-table:: Budgets of ``mmu``
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, latest / earliest
     - ``shift``, latest / earliest
   * - ``lk0_*``, ``lk1_*``
     - ``clk``
     - 445 ps / 0
     - 445 ps / 0, against 10 ns
   * - ``l2_*``
     - ``clk``
     - 610 ps / 0
     - 610 ps / 0, against 10 ns
   * - ``inv_*``
     - ``clk``
     - 555 ps / 0
     - 555 ps / 0, against 10 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,100 ps / 0
     - 1,100 ps / 0, against 10 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - not timed
     - 5,000 ps / 0, half the period
   * - ``rst_n``, ``axi_rst_n``
     - none
     - at most 1,111 ps and 2,222 ps of wire from the pin, no hold
     - the same
   * - ``test_mode``, ``scan_en``
     - none
     - held low
     - held high

The constraints drive every input of ``mmu`` from a ``BUFx4_ASAP7_75t_R``
and load every output with 4 fF. Every port input enters a flop and every
port output leaves one, so inside the block each port path is a flop, wire
and a buffer. The one exception is ``l2_rsp_id``, which selects a walk
engine's context on the edge that captures the response. Its budget is the
same 610 ps.

The partitions' budgets in ``func`` come from the one rebudget, which took
flat timing of the routed top of mmu_r14 at SS and FF with each level's
netlist and sign-off parasitics. Each port group takes the latest outside
delay over the four bank placements (or the walker's one) and both corners
plus 50 ps, and the earliest less 20 ps. The margins cover the top's
re-placement and its clock tree, which moves the top's registers into the
window. A negative earliest delay means that the outside path is shorter
than the clock skew between the partition and the top's registers at the
other end, so the partition must hold that path itself. The table of every
group, with the delays measured in each placement, is in
:doc:`Partition boundaries <partitions>`, section Port budgets.

.. list-table:: Budgets of the partitions
   :header-rows: 1

   * - Level
     - Ports
     - ``func``, latest / earliest
     - ``shift``, latest / earliest
   * - ``mmu_bank``
     - the 20 port groups of the rebudget
     - 265 to 705 ps / -110 to 85 ps, by group
     - 6,500 ps / 0
   * - ``mmu_walker``
     - the 39 port groups of the rebudget
     - 135 to 915 ps / -80 to 125 ps, by group
     - 6,500 ps / 0
   * - both
     - every other port
     - 722 ps / 0 (65% of the period)
     - 6,500 ps / 0

The partitions' constraints drive every input from a
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF. The partition views
of this hand-off were hardened under these budgets. Each level's own
sign-off timing and the port slack in flat timing of the routed top give
the following.

.. list-table:: Partition timing under the rebudget
   :header-rows: 1

   * - Figure
     - ``mmu_bank``
     - ``mmu_walker``
     - Run
   * - own setup at SS, ``func``
     - +4.8 ps
     - +32.2 ps
     - make signoff at c857d50 (bank_r13, walker_r9)
   * - own hold at FF, ``func``
     - +6.0 ps
     - +7.1 ps
     - make signoff at c857d50 (bank_r13, walker_r9)
   * - own hold in ``shift``, worst corner
     - +8.3 ps (FF)
     - +7.1 ps (FF)
     - make signoff at c857d50 (bank_r13, walker_r9)
   * - worst port setup, flat at SS
     - +128.1 ps (``u_bank3``)
     - +62.6 ps
     - make signoff at c857d50, flat timing
   * - worst port hold, flat at FF
     - +32.6 ps (``u_bank3``)
     - +23.0 ps
     - make signoff at c857d50, flat timing

Every bank port meets setup and hold in all four placements at both
corners under the one bank constraint set, and so does every walker port.

Constraints by mode
-------------------

Each level has one constraint file for the modes ``func`` and ``shift``.
The flow also uses a merged mode, with functional periods and the test
pins left free so that shift paths are repaired for hold as well, and
before the tree it sets the planned clock latencies as ideal (450 ps at
the top's registers, 170 ps at the partition clock pins). In the
partitions' merged mode each port's earliest delay is the lesser of its
budget and 0 ps, because shift mode gives the same outside path no hold
allowance. Neither is part of the hand-off. Every level derates cells and
nets by 5% early and late.

.. list-table:: Exceptions
   :header-rows: 1

   * - Level
     - Constraint
     - Modes
     - Reason
   * - every level
     - ``test_mode`` and ``scan_en`` held low by case analysis
     - ``func``
     - the scan multiplexers select functional data
   * - every level
     - ``test_mode`` and ``scan_en`` held high by case analysis
     - ``shift``
     - the scan multiplexers select the chain
   * - ``mmu``
     - ``u_walker/l2_req_op[1]`` held at 0 and ``u_walker/l2_req_swap[8]`` at 1
     - both
     - the walker drives these constants, for which its timing view has no arc
   * - ``mmu``
     - false path from ``scan_in`` and to ``scan_out``
     - ``func``
     - chain data moves only in shift mode
   * - ``mmu``
     - maximum delay of 1,111 ps from ``rst_n``, ignoring clock latency, and no hold check
     - both
     - the pin is asynchronous and enters a two-flop synchronizer (in test mode its bypass), so only its wire is bounded, to one ``clk`` period
   * - ``mmu``
     - maximum delay of 2,222 ps from ``axi_rst_n``, ignoring clock latency, and no hold check
     - both
     - the same, to one ``axi_clk`` period
   * - ``mmu_bank``, ``mmu_walker``
     - SRAM cell delays derated by 10% early and late
     - both
     - the kit's SRAM models have a typical view only

``axi_clk`` is a clock generated from ``clk`` at its own pin, divided by two
in ``func`` and by one in ``shift``. Setup uncertainty is 35 ps and hold
uncertainty 8 ps on both clocks. No level has a multicycle path or a clock
group.

Resets
------

``rst_n`` resets the translation logic and ``axi_rst_n`` the AXI4-Lite
slave. Both are active low and may be asserted and released at any time,
in either order, since each is synchronized inside. ``rst_n`` must be held
for at least 6 ``clk`` cycles and ``axi_rst_n`` for at least 2 ``axi_clk``
cycles. The lookup and invalidation readies are low from the third ``clk``
edge after ``rst_n`` is asserted, and high again from the fourth edge after
it is released, so the fifth edge can take the first transfer (each one
edge later when the change falls inside the synchronizer's setup window).
Lookups and invalidations taken in the first edges of a core reset are
dropped without a response, and the response of an AXI transfer at a core
reset is given in :doc:`Interface <interface>`, section Resets. An AXI reset
alone leaves translation running with its configuration. In shift mode
``test_mode`` takes both resets straight from their pins.

Each partition takes its ``rst_n`` from a flop of its own in the top, which
stands 1.9 to 2.4 um outside the partition's ``rst_n`` pin. The flop's
inverted output reaches the pin through an inverter (for ``u_bank0`` behind
a buffer as well), and placement put the inverter 1.6 um from the walker's
pin, 15 to 16 um from those of ``u_bank1`` and ``u_bank3``, and 82 um away
in the front end for ``u_bank0`` and ``u_bank2`` (mmu_r16). The partitions
therefore enter and leave reset one edge after the top's logic.

Scan
----

The block has 29 scan chains, one ``scan_in`` and one ``scan_out`` bit for
each. Each chain stays in one partition and one clock domain and holds at
most 1,000 flops. Shift runs with ``test_mode`` and ``scan_en`` high. The
SRAMs are not accessed in shift mode and are not covered by scan.

.. list-table:: Chains
   :header-rows: 1

   * - Chains
     - Level and clock
   * - 0 to 3
     - ``u_bank0``
   * - 4 to 7
     - ``u_bank1``
   * - 8 to 11
     - ``u_bank2``
   * - 12 to 15
     - ``u_bank3``
   * - 16 to 21
     - ``u_walker``
   * - 22 to 27
     - top, ``clk``
   * - 28
     - top, ``axi_clk``

The chains hold 19,816 flops, 713 or fewer in a bank chain, 537 or fewer in
a walker chain and 847 or fewer in a chain of the top, counted by the shift
simulation through every chain (``make checks-scan``), which passes on the
layouts of make signoff at c857d50: the bank's 4 chains and the walker's 6
each alone, and the top's 29 with the partitions inside.

L2 side
-------

The L2 must do the following.

* Answer every request once, with the request's ``l2_req_id``, in any order.
* For a compare-and-swap, write ``l2_req_swap`` only if the word equals
  ``l2_req_cmp``, and return the word as it was before the operation.
* Abandon every request of the block while ``rst_n`` is asserted,
  including requests taken in the first edges of the reset, so that no
  response to a request made before a core reset arrives after it.

``l2_rsp_ready`` is high in every cycle in which the block is out of reset,
whatever ``l2_req_ready`` does, so the L2 may make its request ready wait
for its responses. A response whose identifier has no request outstanding
is accepted and dropped.

Software and the core
---------------------

The first-level TLBs must take a lookup response in any cycle, since
responses have no ready. After ``inv_done`` no response carries a
translation that the invalidation covers, so an invalidation of the
first-level TLBs that follows ``inv_done`` leaves no stale entry behind.
Software that changes a page-table entry in place must then send the
invalidation that :doc:`Interface <interface>`, section Invalidation, gives
for that kind of entry, and a change of ``PTCR`` must be followed by an
all-invalidation.

Views
-----

``make handoff`` collects the views of every level into one folder for
each level (``mmu``, ``mmu_bank``, ``mmu_walker``), names each file after
its level, and fails when any of them is missing. The partitions' GDS,
abstract, Liberty and netlist are those the top was closed with, copied and
not rebuilt.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Content
     - Source
   * - ``LEVEL.gds``
     - layout, in which ``mmu`` holds the partitions and every macro
     - the final layout of each level (make signoff at c857d50)
   * - ``LEVEL.lef``
     - abstract with pins, supply straps and obstructions (see `Layers, halos and keep-outs`_)
     - for ``mmu`` written from its final database, for the partitions their views
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at SS, TT and FF, counted from the clock pin with no source latency, its setup and hold arcs timed with the derates against data-pin and clock-pin slew, an earliest and a latest clock-to-output arc, and every arc 3 ps toward pessimism
     - each corner written in an OpenROAD session of its own from the final database and the functional constraints without input drivers and port delays, for ``mmu`` with sign-off's parasitics and the partitions' views of that corner, for the partitions with the flow's own extraction
   * - ``mmu_shift_ss.lib``, ``mmu_shift_tt.lib``, ``mmu_shift_ff.lib``
     - timing model of ``mmu`` in scan shift (10 ns on both clocks), made as the functional model
     - each corner in a session of its own from the final database and the shift constraints, without input drivers and port delays
   * - ``LEVEL.v``
     - netlist with scan stitched, without physical-only cells
     - the final netlist of each level
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics
     - sign-off's own extraction of the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as the timer holds them
     - the level's constraints read on the final layout with sign-off's SS parasitics, so every budget table is applied and every reference register named

The top's functional model times the lookup, L2, invalidation, register and
reset ports. It has no arc on ``scan_in``, ``scan_en`` or ``test_mode``,
since its constraints hold the test pins at 0 and leave the scan inputs
untimed, and its ``scan_out`` arcs are the model writer's own, not timed
again, since its constraints leave the scan outputs untimed too. Scan shift
into and out of ``mmu`` is timed with the shift model, which has the re-timed
setup and hold arcs of every ``scan_in`` bit and the earliest and latest
clock-to-output arcs of every ``scan_out`` bit. In the shift model both
clocks have one waveform, and test mode takes each reset pin to the
registers of both, so ``rst_n`` and ``axi_rst_n`` have setup arcs to both
clock pins, each timed once against the worse. Neither model has an arc on
``scan_en`` or ``test_mode``, which are static in each mode, or on the input
bits that the design ignores (the ``s_axi_*prot`` bits, for example). The
partitions' models, made in the functional mode, time every port but
``scan_en`` and ``test_mode``, their scan ports included.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. The kit ships no layout of its SRAM models, so
their cells are empty in the GDS. Every Liberty view rests on the kit's
SRAM timing, which has a typical view only, and on the partitions' views
for ``mmu``, so its figures are estimates. The hand-off constraints name
the SRAM library for its derate, so the kit's SRAM Liberty must be read
with them.

The rebudget record, each boundary port's slack in every placement before
and after the one rebudget, is the run record Bank boundary record.

Not checked
-----------

The following were not run for this hand-off.

* The hand-off Liberty of every level against flat timing on the layouts
  of make signoff at c857d50 (the view script was compared with flat
  timing on mmu_r16, bank_r10 and walker_r6, see the run record Partition
  views against flat timing), and every typical view.
* Static IR drop with the chip's grid above M9, dynamic drop and
  electromigration.
* The abstracts against a chip-level router, and the spacing that the chip
  needs round the block.
* The hand-off constraints read back by a timer with the hand-off netlists
  and parasitics alone.
