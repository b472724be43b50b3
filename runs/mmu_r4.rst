mmu_r4: the bank's own outline and pins
=======================================

The bank's LEF was written from the bank flow's placed database (160 by 99 um, pins on the west and
east edges toward the north end, clock at the middle of the north edge, supply straps on M6). The
bank's Liberty and the walker's views stay provisional, with the walker at 87 by 136 um, so the
figures are estimates.

With the bank's pins, the flow first timed the scan ports at the functional period in its merged
mode, and repair chased ``scan_out[4]`` from ``u_bank1``, whose chain ends at the far north end of its
west edge (slack -84.8 ps). Only shift mode moves data through the scan ports, so the merged mode now
drops their setup checks and keeps hold.

The next attempt stopped in detailed placement::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  wire8534
  [ERROR DPL-0036] Detailed placement failed.

``wire8534`` was a repeater on ``axi_rst_n``, 213.5 um up, above ``u_bank1``: the pin stood beside
the clocks above the vertical channel, and its synchronizer sits with the AXI4-Lite slave in the
control corner, 220 um east. No row lies within the legalizer's reach there. ``axi_rst_n`` now
enters above the control corner, with the register port.

.. list-table::
   :header-rows: 1

   * - Figure
     - mmu_r3
     - mmu_r4
   * - WNS at SS (ps)
     - +6
     - +89
   * - TNS at SS (ps)
     - 0
     - 0
   * - placed cell area (um2)
     - 4,365
     - 4,365
   * - global-route overflow
     - 0
     - 0
   * - control corner utilization
     - 39.7%
     - 39.7%

The worst path is the miss queue's entry count (``u_back/u_queue/used[3]``, +89.2 ps). The far banks
keep their room: the response from ``u_bank3`` to the front end's F3 flops has 230 ps and the one from
``u_bank1`` 251 ps, and the requests into ``u_bank1`` and ``u_bank3`` more than 400 ps, against the
provisional boundary arcs. The bank and walker reset pins are fed by one flop, since synthesis merged
the equal reset copies of the RTL (``walker_rst_n`` drives every partition's ``rst_n``, slack 409 ps).

Not checked here: the partitions' own timing views, hold, scan, and the clock tree.
