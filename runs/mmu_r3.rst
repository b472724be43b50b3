mmu_r3: top with a larger control corner
========================================

The run used provisional partition views with the walker at 87 by 136 um, the same area as planned
but 43 um shorter, so that the control corner above it is 87 by 76 um. A strip of rows 4.3 um wide
east of the walker holds the L2 port buffers, which otherwise had no rows near their pins. The die is
455.8 by 214.5 um (2.1 to 1). Figures are estimates, since the partition views are provisional.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Utilization
   * - front end
     - 3,380
     - 929
     - 27.5%
   * - back end
     - 2,177
     - 723
     - 33.2%
   * - control corner
     - 6,844
     - 2,714
     - 39.7%
   * - central channel
     - 3,339
     - 54
     - 1.6% (buffers)
   * - vertical channel
     - 2,089
     - 81
     - 3.9% (buffers)

.. list-table::
   :header-rows: 1

   * - Figure
     - mmu_r1
     - mmu_r3
   * - WNS at SS (ps)
     - -1353
     - +6
   * - TNS at SS (ps)
     - -643,599
     - 0
   * - placed cell area (um2)
     - 5,730
     - 4,365
   * - global-route overflow
     - not run
     - 0

The worst path is now inside the miss queue, from the bank miss receive flops through the lane select
into the entry key registers (slack +6.0 ps). The far-bank paths have room: the request from the
front end's F2 flops to ``u_bank3/req_data`` arrives 330 ps after the launch clock, and the response
from ``u_bank1`` and ``u_bank3`` to the front end's F3 flops has 80 ps of slack, against boundary arcs
from the provisional views. Global routing on M2 to M7 ends without overflow, with M2 at 36% and M7
at 4% of its tracks.

Not checked here: timing with the partitions' own views, hold (the clocks are ideal), scan, and the
clock tree.
