walker_r5: pins toward the top, region clock tree, first route
==============================================================

The walker was synthesized again after two RTL changes (the walk-cache chip enables are held low
in test mode, and ``ptcr`` became ``ptcr_base`` and ``ptcr_size``) and taken to GDS at the
84 by 148 um outline of the top's plan. Its pins now face their partners in the top: ``clk`` and
``rst_n`` on the west edge at 105 um, where the top's central channel meets the walker, the walk
results (``wd_*``) at the north end of the west edge, and the configuration, walk requests and
invalidations centred on the north edge toward the control corner.

The flops stand in two regions, the strip east of the walk-cache macros and the block above them.
As in the bank, a trunk from the clock pin feeds one tap for each region, the tree builder builds
below the taps only, and the taps and root are delayed to the planned arrival::

  [INFO FLW-0917] Clock region east: 2560 flops, tap at (59.4, 89.4).
  [INFO FLW-0917] Clock region north: 659 flops, tap at (22.4, 125.9).
  [INFO FLW-0915] Added 2 buffers in front of clkbuf_region_north/A, mean arrival of its 659 registers 223.9 ps at the slow corner.
  [INFO FLW-0913] Added 3 root buffers, mean register arrival 283.9 ps at the slow corner.
  [INFO RSZ-0032] Inserted 1680 hold buffers.

The engines' context select from ``l2_rsp_id`` came out at +6 ps after the tree with no setup
margin, so repair keeps 25 ps (SETUP_SLACK_MARGIN). Global routing had no overflow (M3 the fullest
at 44.6%) and detailed routing took 29 minutes with four threads and ended with no violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - walker_r4
     - walker_r5
   * - setup WNS at SS, placement estimate
     - +71.8 ps
     - +70.3 ps
   * - setup WNS at SS, tree, global route
     - 
     - +34.4 ps, +29.6 ps
   * - setup WNS at SS (sign-off)
     - 
     - +45.6 ps
   * - hold WNS at FF (sign-off)
     - 
     - +6.7 ps
   * - mean flop arrival at SS, skew (sign-off)
     - 
     - 278.7 ps, 17.2 ps
   * - cells placed, cell area, utilisation
     - 
     - 23,719, 3,230 um2, 52.5%
   * - power (workload, TT), IR drop VDD, VSS
     - 
     - 18.7 mW, 0.31%, 0.30%
   * - line and branch coverage of the walker
     - 
     - 100%, 99.6% (``rtl/mmu_walker_cache.sv`` line 215, else)
   * - DRC, LVS, router violations
     - 
     - 0, pass, 0

Scan: ``make checks-scan BLOCK=mmu_walker`` shifts six chains of 534 to 537 flops (3,219 in all).

Sign-off (build/walker_pd/signoff_r5) fails or leaves open three things. Slew at SS is over on five
inputs in the walk cache, worst ``u_cache/place2398/A`` at 330.4 ps against 320; the repair at
placement and global routing, with a 10% margin, did not reach them. Structure lists eight constant
outputs and one unread input, each of which the interface explains (the unused upper bit of the
L2 operation, the reference bit that every compare-and-swap sets, six unused entry bits, and
effective page bit 0, which no walk-cache prefix holds); they are now listed under ``[[allow]]``
with those reasons. Mutants: 20 of 30 in the "all" draw (bar 85%); the control draw passes.
The views for the top were written from this database, one corner a session.
