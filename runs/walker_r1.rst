walker_r1: first placement of the walker
========================================

The walker's RTL synthesised to 29,346 cells and 3,643 um2 of standard cells at SS, against 22,000
cells in the plan. With 35% growth and the two walk cache macros (3,112 um2) at 54% utilisation this
needs 14,870 um2, or 74.0 by 200.9 um at the planned aspect, against the planned 66 by 179 um
(11,814 um2). The run uses 74 by 201 um. That outline no longer fits under the control corner of the
planned die (the walker and the corner together need 234 um of a 214 um height), so the top
floorplan has to change.

The macros are stacked in the south-west corner, mirrored so that their pins face east. L2 pins are
centred on the east edge, walk requests and invalidations on the north edge toward the control
corner, and clock, reset, walk results and PTCR on the west edge above the macros.

All 209 failing endpoints start at four input ports that reach logic with no boundary flop, against
the rule that every boundary input is first captured in a flop::

  startpoint   failing endpoints
  wi_lpid      90
  wi_valid     87
  wr_valid     31
  wi_pid       1

  wi_lpid[7] (in)                            722.2 ps input delay
  input229/Y (BUFx2)                          840.3
  g_engine[6].u_engine/_1665_/Y (AO32x2)     971.7   invalidation match in an engine
  _9417_/Y (OR4x2)                           1094.7
  u_cache/ins_valid$_SDFF_PN0_/D             1230.1   slack -182.7 ps

The paths that the floorplan was made for have margin::

  next-level step, rsp_data_q[1] to l2_req_addr[23]      +454.2 ps (593 ps of 1,047)
  l2_rsp_id[2] to ctx_ea[14], context select at capture     +3.1 ps (650 ps input delay)
  walk cache read, u_leaf_sram to u_start/s2_base[29]      +90.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, flops
     - 28,914, 4,127
   * - cell area, utilisation
     - 3,928.6 um2, 48.7%
   * - SLVT share
     - 21.2% (LVT 25.4%, RVT 53.5%)
   * - setup WNS, TNS (func, SS, placed, ideal clock)
     - -182.7 ps, -7,261.4 ps
   * - register to register WNS
     - +90.0 ps
   * - run time
     - 1.5 min synthesis, 6.5 min floorplan and placement, 4 threads

The walker misses the placement target of -55 ps until wi_valid, wi_kind, wi_pid, wi_lpid and
wr_valid are registered at the boundary, or the invalidation match is otherwise kept off the port
paths. The CI gate on this run's global placement failed on unconnected supplies (bank_r2).
