Project checks
==============

Sign-off judges each level on its own. A few targets of the specification
span the levels or are outside what it measures, and these are held by the
project's own scripts in ``scripts/``. Each prints one line per finding and
ends with a single ``PASS`` or ``FAIL`` line, and exits with 0 only on
``PASS``. A missing or unreadable input is a failure. The make targets are
in ``mk/checks.mk`` and write to ``build/checks``.

By default every target reads the final layout of each level
(``6_final``). ``CHECKS_STAGE`` names another saved stage for all levels,
and ``CHECKS_STAGE_mmu_bank`` (and the like) one level alone, so that the
checks can run before routing. Figures taken before routing are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs
     - Passes when
   * - ``checks-scan BLOCK=bank``, ``walker`` or ``mmu``
     - ``scan_shift.py``
     - the level's database, and for ``mmu`` both partitions' databases too
     - every chain runs from ``scan_in[i]`` to ``scan_out[i]``, holds at most 1,000 flops, stays in one partition and on one clock, and shifts its pattern with the traced length and polarity; every flop is on a chain; no chain ends on a synchronizer's first stage
   * - ``checks-xprop``
     - ``xprop_reset.py``
     - the RTL of ``mmu`` and the SRAM models in ``tb/models``
     - no control output is unknown in the 64 cycles after each reset
   * - ``checks-slvt``
     - ``slvt_share.tcl``
     - each level's database
     - SLVT cells are at most 32% of the logic cells of each level and of all levels together
   * - ``checks-flat CORNER=SS`` or ``FF``, ``MODE=func`` or ``shift``
     - ``flat_timing.tcl``
     - every level's netlist and parasitics, the top's constraints
     - setup and hold slack are not negative, clock insertion is at most 595 ps and skew at most 100 ps
   * - ``checks-floorplan``
     - ``floorplan_check.tcl``
     - the top's database and each partition's database
     - partitions lie at their planned corner and orientation, channels are at most 12 um, every top pin is on its planned edge, and each partition's utilization is 50 to 58%
   * - ``checks-selftest``
     - ``checks_selftest.py``
     - faults planted in small generated inputs and in copies of the RTL and the top's placed database
     - every check above fails on each of its faults, with the fault named

Scan shift
----------

The chains are traced on the netlist that OpenROAD writes from the
database. From each ``scan_in`` bit the trace follows buffers and inverters
to the ``SI`` pin of the next scan flop and continues from its output, and
it enters a partition only through its ``scan_in`` pins. ASAP7's ``SDFH``
flops have only ``QN``, so a chain inverts at every flop, and the trace
counts each inversion. A chain that forks or ends anywhere but its own
``scan_out`` bit fails.

The netlist is then simulated in Icarus with the kit's cell models (the
RVT models, renamed for the LVT and SLVT flavours) and the SRAM models.
Every clock port is driven by one 10 ns clock, ``test_mode`` and
``scan_en`` are high, and the resets are held inactive. A random pattern is
shifted into every chain for the length of the longest chain plus 64
cycles, and after as many cycles as a chain has flops its ``scan_out`` must
repeat the pattern, inverted when the chain's inversion count is odd.

The asynchronous inputs are those named in the level's ``[[crossing]]``
entries of its sign-off configuration, and a flop whose ``D`` they drive
through buffers is a synchronizer's first stage. Such a flop must be
followed in its chain by the flop that it drives, and must not end a chain.

Reset with unknown state
------------------------

The testbench is generated into the build folder and touches only the
ports of ``mmu``. Every input is held at its idle value (valids low, L2 and
AXI4-Lite response readies high, data zero, ``test_mode`` and ``scan_en``
low), and both resets are asserted from time zero with every flop unknown.
``rst_n`` is released after the given number of ``clk`` cycles and
``axi_rst_n`` after the given number of ``axi_clk`` cycles, each at a
falling edge of ``clk``. ``axi_clk`` is generated in the same time step as
every second rising edge of ``clk``. The run is made twice, at the minimum
lengths of the specification (6 and 2 cycles) and at the first estimates
(32 and 16 cycles).

The control outputs are checked at every falling edge of ``clk`` for 64
cycles after release. Each is tested with a reduction, ``(^x) === 1'bx``,
because Icarus mishandles ``$isunknown`` on concatenations.

.. list-table:: Control outputs
   :header-rows: 1

   * - Interface
     - Outputs
   * - lookup
     - ``lk0_req_ready``, ``lk0_rsp_valid``, ``lk1_req_ready``, ``lk1_rsp_valid``
   * - L2
     - ``l2_req_valid``, ``l2_req_op``, ``l2_req_id``, ``l2_rsp_ready``
   * - invalidation
     - ``inv_ready``, ``inv_done``
   * - registers
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``
   * - test
     - ``scan_out``

SLVT share
----------

Cells are counted in each level's own database, so the top's count leaves
out the partitions. The total takes the bank four times. Only cells of
class ``CORE`` count, which leaves out taps, fillers, decaps and macros. A
cell is SLVT when its master name ends in ``_SL``.

Flat timing
-----------

One ``sta`` session is run for each corner and mode. It reads the SS or FF
Liberty of the RVT, LVT and SLVT cells and the SRAM views, the netlists of
all levels, and links ``mmu``. Every leaf instance except taps, fillers and
decaps must then have a timing model, so a partition without its netlist
fails. The top's parasitics are read as they are, and each partition's at
each of its instances (``read_spef -path u_bank0`` and so on). Every net
with a load must carry parasitics.

The constraints are ``constraints/mmu.sdc`` with ``SIGNOFF_MODE`` set to the
mode and the tree taken as built, and all clocks are propagated. The SRAM
views are derated by 10% early and late, as in the partitions' own
constraints, since the top's constraints do not reach inside the
partitions.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Rule
   * - worst setup and hold slack, and their totals
     - not negative
   * - clock insertion: the late arrival of the rising edge at every register clock pin of both levels, measured from its clock's port
     - at most 595 ps
   * - skew: the spread of those arrivals over all registers of ``clk`` and ``axi_clk``
     - at most 100 ps
   * - ``mmu_bank_ports.csv`` and ``mmu_walker_ports.csv``: each boundary pin's worst setup and hold slack at each instance
     - recorded for the rebudget record

A path through a boundary pin ends at a leaf load on the pin's far side
(inside for an input, outside for an output), so the worst slack over those
loads is the pin's slack. Clock pins are left empty in the tables.

On the final layout each level's netlist is ``6_final.v`` and its
parasitics are those that sign-off extracted,
``build/signoff/NAME/parasitics/CORNER.spef``. Before routing,
``odb_views.tcl`` writes the netlist from the database and estimates the
parasitics from placement with the level's own wire settings. A level
without a clock tree then has an unbuffered clock, so its insertion and
skew say nothing.

Floorplan
---------

The flow's own plan check (``flow/common/check_plan.tcl``) holds each
partition to its plan: utilization ceiling, macro orientation and keep-out,
pin sides, routing layers and chains. This check covers the top and the
figures that need more than one level. It takes the partition positions
and orientations from ``flow/mmu/plan.tcl``, within 1 um, and measures
every channel as the gap between two partitions that face each other with
no partition between them. Utilization is counted as the flow counts it
(cells, taps and macros over the core area). The top's pins must lie on
these edges, on M7 or below.

.. list-table:: Top pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``lk*``
   * - east
     - ``l2_*``, ``inv_*``
   * - north
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``s_axi_*``
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Clock-path slew
---------------

No constraint set of the project limits the slew on clock paths
(``set_max_transition -clock_path``), so no clock-path slew measurement is
made. One is needed as soon as such a limit is set.
