Runs
====

Each row is one run of a level's flow. Slack is at SS with placement parasitics unless the stage
says otherwise. Figures of the top that rest on provisional partition views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - mmu_r1
     - top
     - placement
     - -1353
     - -643599
     - not judged
     - not run
     - not run
     - 5730
     - `mmu_r1`_
   * - mmu_r2
     - top
     - global placement (GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 
     - `mmu_r2`_
   * - mmu_r3
     - top
     - placement
     - +6
     - 0
     - not judged
     - 0
     - not run
     - 4365
     - `mmu_r3`_
   * - mmu_r4
     - top
     - placement
     - +89
     - 0
     - not judged
     - 0
     - not run
     - 4365
     - `mmu_r4`_
   * - mmu_r5
     - top
     - clock tree (trial)
     - +15
     - 0
     - +15 (FF)
     - not run
     - not run
     - 5014
     - `mmu_r5`_
   * - mmu_r6
     - top
     - placement
     - -21
     - -68
     - not judged
     - 0
     - not run
     - 4158
     - `mmu_r6`_
   * - mmu_r7
     - top
     - placement
     - -169
     - -5951
     - not judged
     - not run
     - not run
     - 
     - `mmu_r7`_
   * - mmu_r8
     - top
     - placement
     - -163
     - -902
     - not judged
     - not run
     - not run
     - 
     - `mmu_r7`_
   * - mmu_r9
     - top
     - placement
     - +7
     - 0
     - not judged
     - 0
     - not run
     - 4268
     - `mmu_r9`_
   * - mmu_r10
     - top
     - clock tree (trial)
     - +3
     - 0
     - +0 (FF)
     - not run
     - not run
     - 4978
     - `mmu_r10`_
   * - bank_r1
     - bank
     - placement
     - +39
     - 0
     - not judged
     - not run
     - not run
     - 2291
     - `bank_r1`_
   * - bank_r2
     - bank
     - placement
     - +39
     - 0
     - not judged
     - not run
     - not run
     - 2291
     - `bank_r2`_
   * - bank_r3
     - bank
     - clock tree (trial)
     - +8
     - 0
     - -9 (FF)
     - not run
     - not run
     - 2459
     - `bank_r3`_
   * - walker_r1
     - walker
     - placement
     - -183
     - -7261
     - not judged
     - not run
     - not run
     - 3929
     - `walker_r1`_
   * - walker_r2
     - walker
     - placement
     - -183
     - -7261
     - not judged
     - not run
     - not run
     - 3929
     - `walker_r2`_
   * - walker_r3
     - walker
     - placement
     - +80
     - 0
     - not judged
     - not run
     - not run
     - 3009
     - `walker_r3`_
   * - walker_r4
     - walker
     - placement
     - +72
     - 0
     - not judged
     - not run
     - not run
     - 3009
     - `walker_r4`_

.. _mmu_r1: mmu_r1.rst
.. _mmu_r2: mmu_r2.rst
.. _mmu_r3: mmu_r3.rst
.. _mmu_r4: mmu_r4.rst
.. _mmu_r5: mmu_r5.rst
.. _mmu_r6: mmu_r6.rst
.. _mmu_r7: mmu_r7.rst
.. _mmu_r9: mmu_r9.rst
.. _mmu_r10: mmu_r10.rst
.. _bank_r1: bank_r1.rst
.. _bank_r2: bank_r2.rst
.. _walker_r1: walker_r1.rst
.. _walker_r2: walker_r2.rst
.. _bank_r3: bank_r3.rst
.. _walker_r3: walker_r3.rst
.. _walker_r4: walker_r4.rst
