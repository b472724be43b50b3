bank_r7: tree without the builder's macro steering
==================================================

bank_r6's placement again from the clock tree step, with ``-no_obstruction_aware`` and a hold margin
of 14 ps. Routing ended clean after 39 minutes, but the flops' clock arrivals at SS, read on the
extracted layout in the flow's own session, came out worse than in bank_r6: 275 to 315 ps, mean
296 ps. The run was not taken to sign-off.

This time the west half of the tree is late. Its first branch buffer (clkbuf_1_0_0) was legalised
to the west side of way 1, so its wires to the two branch buffers east of the macro cross it, and
the router takes them round the macro's north end on M4 (M1 to M4 are blocked over the SRAM)::

  - clknet_1_0_0_clk ( clkbuf_3_3_0_clk A ) ( clkbuf_3_2_0_clk A ) ( clkbuf_3_1_0_clk A ) ...
      NEW M5 ( 37308 80652 ) ( * 84588 )
      NEW M4 ( 38781 84780 ) ( 58140 * )
      NEW M5 ( 64092 60108 ) ( * 80556 )

Stage by stage, the two wires across the macro took 13 ps each where the same length in the open
took 4 to 5. Clock routing on M5 and M6 only, or without the non-default rule, changed the estimate
at global routing by 2 to 5 ps; moving each branch buffer to the centre of its loads left the
branches whose leaves lie on both sides of an SRAM. The fault is in the tree's shape, not in
legalisation: an H-tree over the whole bank joins flops on both sides of an SRAM under one
branch.

The tree is therefore built from the floorplan in the next run. The flops stand in five columns (the
west strip, the three channels between SRAMs and the east strip). A trunk from the clock pin runs
along the free strip north of the SRAMs to one tap for each column, the tree builder builds a tree
below each tap only (``-clk_nets``), and a buffer in front of each tap brings its column's mean
arrival to the latest column's. On bank_r6's placement that gave, before routing:

.. list-table:: Spread of the flops' clock arrivals at SS
   :header-rows: 1

   * - Parasitics
     - bank_r6 tree
     - bank_r7 tree
     - Columns
   * - placement estimate
     - 29 ps
     - 17 ps
     - 13 ps (286 to 299 ps)
   * - global routing
     - 62 ps
     - 40 ps
     - 17 ps (292 to 309 ps)
   * - extracted
     - 42 ps (268 to 310 ps)
     - 40 ps (275 to 315 ps)
     - see bank_r8

The columns' trees also hold fewer hold buffers (1,142 at the tree step, 156 at global routing,
against 1,353 and 309 in bank_r7), since more register pairs share a branch.
