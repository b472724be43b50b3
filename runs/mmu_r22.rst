mmu_r22: the ECO of mmu_r20 with its clock steps, routed in the ECO session (stopped)
=====================================================================================

mmu_r22 is one round of the top's ECO stage (``make top-eco NUM_CORES=8``, flow/mmu/eco.tcl) on
mmu_r20's routed database, read against mmu_r20's sign-off SPEF at SS and FF
(build/signoff/mmu/parasitics). It is the first run of two new clock steps of the stage
(flow/mmu/eco_clock.tcl) and of a routing step that takes up every signal and clock wire and runs
the router from the guides with the flow's own arguments (64 passes, a report every five).

What the stage did before routing (its log)::

  [INFO FLW-0950] Before: setup 5.3 ps, hold -22.9 ps, 404 slew and capacitance misses.
  [INFO FLW-0976] Clock source latency in reported arrivals: 35.1 ps.
  [INFO FLW-0973] Clock region column: latest register 548.0 ps at the slow corner, over 498.0 ps; 2 of 6 delay buffers in front of its root removed (clk_delay9168, clk_delay9165, 50.8 ps).
  [INFO FLW-0973] Clock region corner: latest register 515.1 ps at the slow corner, over 498.0 ps; 1 of 3 delay buffers in front of its root removed (clk_delay9171, 24.4 ps).
  [INFO FLW-0975] 9 registers on clknet_leaf_26_clkroot_column_net later than 530.0 ps get clkbuf_late_1 at 448.4, 125.9 um, fed from clkbuf_leaf_17_clkroot_column_net 96.8 um away (estimate 485.4 ps).
  [INFO FLW-0954] After repair (new nets unextracted): setup 13.2 ps, hold 10.0 ps, 26 misses.
  [INFO FLW-0951] 411 cells new, resized or moved; 17 clock nets changed.
  [INFO FLW-0957] 0 nets lose their wires; the router starts from the guides.

The last line shows that no net had wires left when the routing step began: the access-point
search (``pin_access``) and the end of the incremental global route had already taken them up. So
every earlier ECO round of the top (mmu_r15, mmu_r17, mmu_r19, mmu_r21) also routed the whole
design from its guides, not only the changed nets, which is why each started near 26,650
violations. The router went 26,908 -> 7,041 in two passes, as mmu_r21 did (26,655 -> 6,292),
against 18,819 -> 3,983 for the flow's own route of mmu_r20 on nearly the same placement. The
difference left is the guides: the flow's come from a global route of every net with the layer
adjustments of flow/mmu/grt.tcl, the ECO's from an incremental global route that keeps the old
guides and routes the changed nets without those adjustments.

The run was stopped after its second pass, in favour of mmu_r23, which hands the same placement
to the flow's own global and detailed route. The stage's steps before routing are deterministic:
mmu_r23's log repeats every line above.

The column's trim was not aimed at: its latest registers (548.0 ps) were the nine u_inv registers
east of the walker, which the next step gives a leaf of their own, so the column lost 50.8 ps of
root delay as well as those nine registers being moved. The stage's repair then worked against
the new arrivals (setup +13.2 ps, hold +10.0 ps in its estimate).
