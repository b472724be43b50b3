mmu_r9: target density for the top's regions
============================================

The top's regions are narrow (the back end strip has 9.9 um of rows, the front end 15.9 um), so the
placer's target density sets how far each region's logic spreads rather than how crowded it gets.
At 0.65 instead of 0.45 the back end's result logic sits beside the central channel and the control
corner's west end, and the crossing from mmu_r7 shrinks::

  u_back/_2166_ (NAND2x1)          359.8,  96.4 um
  u_back/_3113_ (AND3x1)           359.2,  99.1 um
  u_back/u_queue/_22839_ (AND3x1)  425.1, 169.6 um
  u_back/u_queue/used[4]            slack +7.4 ps

The bank views are the bank flow's (SS view and LEF from its routed database); the walker is
provisional at 84.2 by 148.2 um, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - mmu_r8
     - mmu_r9
   * - WNS at SS (ps)
     - -163.4
     - +7.4
   * - TNS at SS (ps)
     - -902
     - 0
   * - placed cell area (um2)
     - 
     - 4,268
   * - control corner utilization
     - 41.8%
     - 46.2%
   * - back end strip utilization
     - 
     - 34.3%
   * - global-route overflow
     - 
     - 0 (M2 34%, M7 6%)
   * - SLVT share
     - 
     - 18.8%

Boundary paths at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - front end's F2 flops to ``u_bank3/req_data`` (far bank, lower row)
     - +308
   * - front end's F2 flops to ``u_bank1/req_data`` (far bank, upper row)
     - +368
   * - ``u_bank3`` response to the front end's F3 flops
     - +490
   * - ``u_bank1`` response to the front end's F3 flops
     - +495
   * - reset flop to ``u_bank0`` and ``u_bank2``
     - +131
   * - ``u_walker`` result to the back end
     - +236

The reset flop feeds every partition's ``rst_n``, since synthesis merged the RTL's equal per-partition
copies. ``signoff run signoff/mmu.toml --early`` on this database gives SIGNOFF PARTIAL (lock,
placement, exceptions, constrained and sdc passed). Not checked here: the walker's own views, hold,
scan and the clock tree.
