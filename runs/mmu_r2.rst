mmu_r2: fences for the three regions
====================================

The top was synthesized with its module names kept, and each region's cells were put in an inclusive
fence (front end, back end, control corner), with soft blockages over the channels. Global placement
stopped at once::

  [INFO GPL-0014] Region name: control.
  [INFO GPL-0015] Region area:                  6789.910 um^2
  [INFO GPL-0017] Fixed instances area:         6422.155 um^2
  [ERROR GPL-0301] Utilization 2010.415 % exceeds 100%.

The fixed area is the same in every region and equals the area of the two channel blockages: the
global placer counts the blockages' dummy cells in each region, whether or not they overlap it.

The fences were dropped. The soft blockages over the channels alone keep the top's cells in the three
regions, and the module names stay, so that cells can still be counted by region.
