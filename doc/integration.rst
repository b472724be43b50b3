Integration
===========

Pumlumon-MMU is handed to chip integration as one hardened block, ``mmu``,
which contains four placements of the bank partition and one of the walker
partition. These notes give what the chip needs at the block's boundary.
The ports and registers are specified in :doc:`interface`.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - ``mmu``, with the partitions and macros inside
     - ASAP7 layer map of the platform
   * - LEF abstract
     - ``mmu``, ``mmu_bank``, ``mmu_walker``
     - pins, obstructions on M1 to M9 over the whole outline
   * - Liberty
     - ``mmu``, ``mmu_bank``, ``mmu_walker``
     - SS, TT and FF, each written in a session with that corner alone
   * - netlist
     - each level
     - Verilog, with scan stitched
   * - SPEF
     - each level
     - slow corner with maximum RC, fast corner with minimum RC, typical
   * - SDC
     - each level
     - modes ``func`` and ``shift``; one constraint set for the bank serves all four placements
   * - rebudget record
     - bank and walker
     - each boundary pin's slack in every placement before and after the one rebudget

Figures in the views that rest on the typical-only SRAM models are
estimates, and the README says which checks have passed.

Clocks
------

``clk`` has a period of 1.111 ns. Every register of the block, both levels
and both clocks, receives its clock edge 400 to 500 ps after the ``clk``
port at SS, and no insertion delay exceeds 595 ps. The load-store unit and
the L2 beside the block are built to the same arrival, so the port budgets
below count from the mean register arrival on both sides.

``axi_clk`` must come from the same source as ``clk``, divided by two, and
rise with every second rising edge of ``clk`` at the block's pins, within
the clock uncertainty. The block times the two clocks together and has no
synchronizer between them. In scan shift both clocks run at 10 ns, in
phase.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Side
     - Outside the block
     - Clock
   * - ``lk0_*``, ``lk1_*``
     - west
     - 445 ps, in and out
     - ``clk``
   * - ``l2_*``
     - east
     - 610 ps
     - ``clk``
   * - ``inv_*``
     - east
     - 555 ps
     - ``clk``
   * - ``s_axi_*``
     - north
     - 1.1 ns
     - ``axi_clk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - half the shift period
     - ``clk``, shift mode only

The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load
every output with 4 fF. Every port input enters a flop and every port output
leaves one, so inside the block each port path is a flop, wire and a
buffer. The one exception is ``l2_rsp_id``, which selects a walk engine's
context on the edge that captures the response. Its budget is the same
610 ps.

Resets
------

``rst_n`` resets the translation logic and ``axi_rst_n`` the AXI4-Lite
slave. Both are active low and may be asserted and released at any time,
in either order, since each is synchronized inside. ``rst_n`` must be held
for at least 6 ``clk`` cycles and ``axi_rst_n`` for at least 2 ``axi_clk``
cycles. The lookup and invalidation readies are low from the third ``clk`` edge
after ``rst_n`` is asserted, and high again from the fourth edge after it is
released, so the fifth edge can take the first transfer (each one edge
later when the change falls inside the synchronizer's setup window).
Transfers taken in the first edges of a reset are dropped without a
response. An AXI reset alone leaves translation running with its
configuration. In shift mode ``test_mode`` takes both resets straight from
their pins.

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
Software that changes a page-table entry in place must invalidate it with
at least the page's size, and a change of ``PTCR`` must be followed by an
all-invalidation.

Power and layout
----------------

The outline is about 430 by 214 um. The block uses M1 to M7 for signals and
carries its power mesh on M8 and M9, so the chip routes no signal over it
and connects VDD and VSS to the M9 straps. The block's static IR drop
budget is 3% a rail from the M9 feed points (2.0% in its mesh and 1.0% in
each partition's grid) and does not include the chip's grid above them.
The SRAM power used for it is 2.5 mW a ``fakeram_256x128`` (16 in all) and
3 mW a ``fakeram7_64x256`` (2 in all).

Scan
----

The block has 29 scan chains (``SCAN_CHAINS``): 4 in each bank, 6 in the
walker, 6 on ``clk`` and 1 on ``axi_clk`` in the top. Each chain stays in
one partition and one clock domain and holds at most 1,000 flops. Shift
runs with ``test_mode`` and ``scan_en`` high. The SRAMs are not accessed in
shift mode and are not covered by scan.
