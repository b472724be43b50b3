mmu_r6: the bank's own views
============================

The bank flow's first timing view (SS, written from its routed database in a session of its own) and
its LEF replace the provisional bank. The bank's fast and typical views and all of the walker's are
still provisional, and the walker stands at 97.2 by 153.1 um: the area of the walker flow's present
outline (74 by 201 um) with the height that leaves the control corner the rows the top needs. The
floorplan step now stops when the corner cannot hold the miss queue, invalidation sequencer and
registers at 55%::

  [INFO FLW-0911] Die 0.000 0.000 465.804 214.400, core 1.080 1.080 464.724 213.320.
  [INFO FLW-0912] Control corner 103.7 by 59.2 um for 2901 um2 of cells.

With the walker flow's 74 by 201 um outline it stops there: the corner would be 80.5 by 11.2 um.

The bank's view puts its clock tree at 232 to 316 ps, setup at its inputs at -155 to -54 ps, and
clock to output at 380 to 732 ps over its load range, so its boundary paths at the top keep plenty of
room:

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Slack (ps)
   * - front end's F2 flops to ``u_bank3/req_data`` (far bank, lower row)
     - +342
   * - front end's F2 flops to ``u_bank1/req_data`` (far bank, upper row)
     - +348
   * - back end's command bus to ``u_bank0``, ``u_bank2``
     - +297
   * - reset flop to ``u_bank1``, ``u_bank3``
     - +231
   * - ``u_bank3`` response to the front end's F3 flops
     - +362
   * - ``u_bank1`` response to the front end's F3 flops
     - +426
   * - ``u_bank0``, ``u_bank2`` response to F3
     - +528
   * - ``u_walker`` result to the back end
     - +215

The worst path is inside the top, from the back end's result state through the miss queue's release
logic back into the back end and into the queue's entry count (``u_back/u_queue/used[3]``, -20.8 ps).
It has about 22 levels of logic and two crossings between the back end strip and the control corner
(92 and 118 ps of wire).

.. list-table::
   :header-rows: 1

   * - Figure
     - mmu_r4
     - mmu_r6
   * - WNS at SS (ps)
     - +89
     - -20.8
   * - TNS at SS (ps)
     - 0
     - -67.9
   * - placed cell area (um2)
     - 4,365
     - 4,158
   * - control corner utilization
     - 39.7%
     - 41.5%
   * - SLVT share
     - 
     - 22.1%
   * - global-route overflow
     - 0
     - 0 (M2 39%, M7 6%)

``signoff run signoff/mmu.toml --early`` on this database gives SIGNOFF PARTIAL (lock, placement,
exceptions, constrained and sdc passed, 13,128 timed endpoints). Not checked here: the walker's own
views, hold, scan, and the clock tree.
