mmu_r21: ECO trial on mmu_r20 with new cells kept off the partition edges
=========================================================================

mmu_r21 is one round of the top's ECO stage (``make top-eco``, flow/mmu/eco.tcl) on a copy of
mmu_r20's results (work folder build/eco, four threads, beside the top's and the walker's
sign-off runs), read against mmu_r20's sign-off SPEF at SS and FF (build/signoff/mmu_quick).

Cause and change
----------------

mmu_r19's router stalled on 26 violations, all at x 177.8 to 178.1 um and 350.0 to 352.4 um: the
east edges of the bank columns, where the banks' command and miss pins stand and where the stage
had put the repair cells that fell over a bank, 1.5 um beyond its nearest edge. In mmu_r21 the
stage keeps new and resized cells 3.5 um from every partition edge: cells over a partition or in
its halo go 4 um beyond its nearest edge (inside the core), and 20 strips of placement blockage,
3.5 um wide, stand beside the partitions' edges while the legaliser places them; the strips are
removed before routing. Everything else is as in mmu_r19.

The run
-------

::

  [INFO FLW-0950] Before: setup 5.3 ps, hold -22.9 ps, 404 slew and capacitance misses.
  [INFO FLW-0961] bank_rst_n[3]$_DFF_P_/CLK: 98.2 um from clkbuf_3_3__f_clkroot_channel_net/Y, slew 100.4 ps, arrival 517.0 ps, given clkbuf_sink_3.
  [INFO RSZ-0038] Inserted 304 buffers in 321 nets.
  [INFO RSZ-0032] Inserted 47 hold buffers.
  [INFO FLW-0954] After repair (new nets unextracted): setup 5.3 ps, hold 11.4 ps, 26 misses.
  [INFO FLW-0956] 20 blockage strips of 3.5 um beside the partitions.
  [INFO FLW-0930] Moved 291 new or resized cells off the partitions and their halos.
  [INFO FLW-0951] 411 cells new, resized or moved.

The ECO's own estimate sees the ``axi_clk`` to ``clk`` hold misses of mmu_r20 (-22.9 ps) and
repairs them with 47 buffers. Detailed routing, as in every earlier ECO of the top, started
nearly from scratch once the access points were found again, and went down more slowly than in
mmu_r19:

=========== ================ ================
Pass        mmu_r19          mmu_r21
=========== ================ ================
1           26,656           26,655
2                            6,292
3                            5,279
4                            723
5                            331
6                            258
7                            220
8                            207
9                            162
10                           160
11          35               99
12                           97
13                           97
30          16               not reached
=========== ================ ================

The run was stopped after its thirteenth pass (about 120 minutes of routing at four threads on a
shared machine), at 97 violations and no longer falling, since the session had to land. So keeping
new cells 3.5 um off the partition edges did not make the router converge faster than in mmu_r19:
after eleven passes it had 99 violations where mmu_r19 had 35. Where the remaining violations lie
was not read (the router writes its report only at its end). The cause that all four ECO attempts
share stays the first pass: once every cell's access points are found again, the router starts
nearly from scratch (26,655 violations), and its late passes stall on a few dozen. Routing only the
changed nets needs the unchanged cells' access points kept, with the pins that lose theirs
(DRT-1231) handled alone.

mmu_r21 has no sign-off, since its routing did not end.
