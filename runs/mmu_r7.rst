mmu_r7 and mmu_r8: the back end spread over its strip
=====================================================

Two changes went in after mmu_r6. The partition positions now round down to the site and row grid
where they follow a channel, since the check of the floorplan found the channels at 12.03 to 12.26 um
against the limit of 12 um. They are now 11.99 um (vertical), 11.97 um (central) and 11.99 um (back
end). The provisional walker took 84.2 by 148.2 um, the 12,460 um2 of the walker flow's new outline
for four engines (70 by 178 um) at the height that leaves the control corner its rows::

  [INFO FLW-0912] Control corner 90.7 by 63.7 um for 2976 um2 of cells.

mmu_r7 ended at -169.3 ps. The worst path is mmu_r6's, from the back end's result state through the
miss queue's release logic, back into the back end and into the queue's entry count, and it now
crosses between the back end strip and the control corner twice over about 230 um each way::

  u_back/_2166_ (NAND2x1)          358.5, 40.5 um
  u_back/u_queue/_22839_ (AND3x1)  442.3, 183.1 um
  u_back/_3113_ (AND3x1)           355.9, 41.3 um    127.5 ps of wire into it
  u_back/u_queue/_30564_ (INVx1)   442.8, 172.3 um     99.8 ps of wire into it
  u_back/u_queue/used[4]            slack -169.3 ps

mmu_r8 moved the provisional walker's result pins to the north end of its west edge, next to the
control corner, to draw the back end's result logic up to it. Nothing moved (-163.4 ps): the back end
filled its whole strip from y = 0 upward. Its 900 um2 of cells at the placement's target density of
0.45 want 2,000 um2 of the strip's 2,150 um2, so the placer spreads them over the full height, and
the control corner's 2,976 um2 want 6,600 um2 at that density against 5,520 um2 of rows, so they
spill into the strip. See `mmu_r9 <mmu_r9.rst>`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - mmu_r6
     - mmu_r7
     - mmu_r8
   * - WNS at SS (ps)
     - -20.8
     - -169.3
     - -163.4
   * - TNS at SS (ps)
     - -67.9
     - -5,951
     - -902
   * - back end strip utilization
     - 33.9%
     - 41.7%
     - 
