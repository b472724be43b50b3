mmu_r1: top on the planned floorplan
====================================

The first synthesis of the top's own RTL gave 33,560 cells and 4,310 um2 at SS, against 11,000 cells
in the plan. The miss queue alone is 20,861 cells (2,603 um2), 62% of the top, for 24 entries of
75-bit keys with an associative compare, a read multiplexer and two write lanes. The run used
provisional partition views (planned outlines, pins on the planned edges, Liberty from the boundary
budget), so its figures are estimates.

On the planned floorplan the control corner above the walker is 66 by 33 um, about 2,000 um2 of rows,
while the miss queue, invalidation sequencer, registers and AXI4-Lite slave need about 3,100 um2 of
cells. The corner filled, the rest of that logic spread over the back end strip, the front end and
the vertical channel, and placement repair strung buffers along the spread nets::

  u_back.u_queue.resolve_key[29] -> u_back.u_queue.ent_link[2][6]
    wire23665/Y (BUFx16f_ASAP7_75t_R)   156.0 ps
    wire22652/Y (BUFx16f_ASAP7_75t_R)   150.6 ps
    ...                                 seven such segments
    slack                             -1352.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - mmu_r1
   * - WNS at SS (ps)
     - -1353
   * - TNS at SS (ps)
     - -643,599
   * - placed cell area (um2)
     - 5,730
   * - control corner rows (um2)
     - about 2,000

The control corner has to hold about 5,000 um2 of rows. The back end strip cannot grow, since it is
a channel between partitions and channels are at most 12 um, so the corner grows by a shorter walker
(see `mmu_r3 <mmu_r3.rst>`_). The miss queue's size stands as a question for the RTL.
