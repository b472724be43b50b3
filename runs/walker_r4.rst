walker_r4: an outline that leaves the control corner its rows
=============================================================

``walker_r3`` placed the walker in 70 by 178 um. The top's floorplan then
stops, because the control corner above the walker would be 76.5 by 34 um
for about 2,976 um2 of miss queue, invalidation sequencer and registers::

  [INFO FLW-0911] ... Control corner ... for 2901 um2 of cells.

The walker is now 84 by 148 um, the same area, so its height leaves the
corner the rows the top needs. Its pins are still placed by the walker's
own floorplan script; the sides that the top wants are listed as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - walker_r3
     - walker_r4
   * - outline (um)
     - 70 x 178
     - 84 x 148
   * - utilization
     - 50.6%
     - 50.7%
   * - WNS at SS (ps)
     - +79.5
     - +71.8
   * - TNS at SS (ps)
     - 0
     - 0
   * - SLVT share
     - 19.7%
     - 19.7%

Clock tree, hold and routing were not run.
