Bank boundary record
====================

The bank is hardened once and placed four times (``u_bank0`` and ``u_bank1`` mirrored about x
in the upper row), under one set of port budgets: 65% of the period outside the bank for every
input and output. The walker follows the same rule in its one placement. Each port's slack in each
placement comes from flat timing across both levels (``make checks-flat``: each level's final
netlist, each instance's sign-off SPEF read with ``-path``, SS and FF, functional mode). The tables
under ``runs/flat`` are copies of the CSV files that ``make checks-flat`` writes, one row a port and
one column an instance and check, in ps.

Before the rebudget
-------------------

From the routed top of mmu_r12 with bank_r10 and the walker's ECO database (run of 24 December,
make checks-flat CORNER=SS and CORNER=FF). The worst port slack of each placement:

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +98.7 ps
     - +76.3 ps
     - +363.5 ps
     - -12.7 ps
   * - u_bank1
     - +142.8 ps
     - +34.7 ps
     - +406.9 ps
     - -27.4 ps
   * - u_bank2
     - +239.7 ps
     - -416.7 ps (5 ports)
     - +505.1 ps
     - -409.8 ps
   * - u_bank3
     - +142.8 ps
     - -456.2 ps (81 ports)
     - +485.6 ps
     - -479.8 ps
   * - u_walker
     - -110.4 ps (5 ports)
     - +34.3 ps
     - +221.1 ps
     - -24.9 ps

Full tables: ``runs/flat/mmu_bank_ports_SS_before.csv``, ``mmu_bank_ports_FF_before.csv``,
``mmu_walker_ports_SS_before.csv`` and ``mmu_walker_ports_FF_before.csv``.

These slacks are not yet a basis for a new budget. The hold misses of ``u_bank2`` and ``u_bank3``
are their miss outputs into the back end's receive flops, whose clock arrives at about 1,023 ps
in flat timing instead of the planned 450 ps, and the top's own long nets were left unbuffered
after its tree (mmu_r12). Both are faults of the top, not of the bank's budget, and they mask what
the four placements really differ by.

On the routed top of mmu_r14
-----------------------------

The same tables from mmu_r14, whose back end is buffered and whose receive flops are clocked
from an undetoured tree (make checks-flat CORNER=SS and CORNER=FF, functional mode, with bank_r10
and the walker's ECO database). Full tables: ``runs/flat/mmu_bank_ports_SS_r14.csv``,
``mmu_bank_ports_FF_r14.csv``, ``mmu_walker_ports_SS_r14.csv`` and ``mmu_walker_ports_FF_r14.csv``.

.. list-table::
   :header-rows: 1

   * - Instance
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - u_bank0
     - +247.4 ps
     - +90.1 ps
     - +528.8 ps
     - +16.1 ps
   * - u_bank1
     - +157.0 ps
     - +85.9 ps
     - +526.3 ps
     - +8.9 ps
   * - u_bank2
     - +247.4 ps
     - +88.7 ps
     - +528.8 ps
     - +10.7 ps
   * - u_bank3
     - +131.4 ps
     - +73.4 ps
     - +517.1 ps
     - +1.3 ps
   * - u_walker
     - +9.2 ps
     - +54.4 ps
     - +225.9 ps
     - -6.9 ps

Every bank port now meets setup and hold in all four placements. The east banks have the least
setup slack (+131.4 and +157.0 ps), as their requests cross the vertical channel, and their hold
slack at FF is smallest too (+1.3 ps for ``u_bank3``). The walker's ports are the tightest at
both ends. Flat timing as a whole gives setup -65.0 ps at SS (the top's own paths, as sign-off
shows), hold -20.1 ps at FF (654.8 ps in all), insertion 578.6 ps and skew 154.5 ps at SS, the
earliest clock pins being the banks' SRAMs at 424.0 ps.

After the rebudget
------------------

Not done. The rebudget waits for a routed top that meets timing; the same tables will then be
taken again under the new budgets.
