mmu_r12: first route of the top
===============================

mmu_r11's placement and clock tree (on the partitions' final views) taken through global and
detailed routing, fill and GDS, then sign-off without the bench-based checks and DRC, and flat timing
at SS and FF. This is the first routed top. It does not close: it routes clean, but the routed
timing is far from met.

Flow. The tree step balanced the partition clock pins (banks 167.7 and 172.4 ps, walker 168.1 ps
at SS, placement estimate) and put the clk registers at 449.8 ps and the axi_clk registers at
464.0 ps; hold repair with a 20 ps margin added 7,319 buffers and met hold at the placement
estimate. Three things went wrong on the way to the route:

- Writing the walker's ECO views made the flow's synthesis target out of date (it depends on the
  partitions' Liberty), so ``make top-grt`` started the whole flow again. The run was stopped, and
  global routing was started from the saved tree database with the flow's own step targets.
- Global routing converged to no overflow after 23 extra iterations (the fullest gcells lay in the
  back end at x 352 to 361 um, y 120 to 128 um, beside the walker's west pins), but the repair that
  follows it buffered four long ``u_regs`` wires over a bank, where legalization found no site
  within its reach (DPL-0036). The step was run again with SKIP_INCREMENTAL_REPAIR = 1, so no
  slew, capacitance or timing repair ran after the tree.
- Two nets were named after the delay buffers that drive them (``clk_delay9018``), which Verilog
  cannot hold. A scripted stage (flow/mmu/rename_nets.tcl) renames them on the final database,
  and the tree scripts now give their nets the suffix ``_net``.

Global routing: 0 overflow, 581,562 um of wire. Detailed routing: 38 minutes at eight threads,
0 violations. Design area 81,363 um2 with the partitions.

Sign-off (``--only`` without bench, mutants, coverage, gatesim, power, IR and DRC; out folder
build/signoff/mmu) passes lock, design, size, placement, grid, macros, routing, parasitics,
corners, SDC and exceptions, and fails::

  fail setup/func/SS: -1.353 ns (at least 0), u_back/rx_valid[3]$_SDFF_PN0_/QN to u_back/u_queue/entry_key[1][302]$_DFFE_PP_/D; 2291 of 11357 endpoints miss
  fail hold/func/FF: -0.47363 ns (at least 0), u_bank3/miss_data[34] to u_back/rx_data[277]$_DFF_P_/D; 586 of 11353 endpoints miss
  fail slew/func/SS: 815 pins over; worst u_back/_2475_/A 2.971 ns (at most 0.32)
  fail capacitance/func/SS: 41 pins over; worst u_back/rx_data[245]$_DFF_P_/QN 102.1 fF (at most 46.08)
  fail slew/func/TT: 65.905 ps (at most 60), u_back/rx_data[282]$_DFF_P_/CLK; 86 of 5195 pins over

The worst setup path shows the cause: the miss receive flop ``u_back/rx_valid[3]`` (an SDFHx1)
drives through one INVx4 a net that reaches the miss queue's key compare across the back end, and
that inverter alone takes 1,237 ps::

  204.18  699.43 ^ u_back/rx_valid[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
 1237.24 1936.67 v u_back/_2067_/Y (INVx4_ASAP7_75t_R)

Long nets of this kind were never buffered after the tree, since the repair at global routing was
skipped. The receive flops of the banks' miss data also see their clock late: flat timing puts
``u_back/rx_data[282]`` at 1,023 ps at SS, where the tree step estimated about 450 ps, on a leaf
whose clock slew reads 66 ps at TT. That late clock is what breaks hold from ``u_bank2`` and
``u_bank3`` into those flops.

Structure and crossings are open on entries the top's configuration still lacks: 30 constant
response bits (``lk0_rsp_data[66]`` and up, unused response bits), 92 unread invalidation data
bits, the scan inputs that go straight to the partitions' chains, and the walker's two constant
L2 outputs. Port register skew is 69 ps at SS against 55.6 ps (134 of 562 port registers).

.. list-table:: Flat timing (make checks-flat, each level's final netlist and sign-off parasitics)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - worst setup slack
     - -1,353.0 ps
     - -767.1 ps
   * - worst hold slack
     - -456.2 ps
     - -479.8 ps
   * - insertion, skew
     - 1,023.2 ps, 598.7 ps
     - 817.5 ps, 546.9 ps

Next: the repair after global routing with the long-wire buffers kept off the banks (or an ECO of
repair_design on the routed top), then the clock leaf of the receive flops, then the structure and
crossing entries. Not run: DRC, LVS of the top, the bench on the final netlist, power and IR.
