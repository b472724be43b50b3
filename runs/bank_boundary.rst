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

After the rebudget
------------------

Not done. The rebudget waits for a routed top that meets timing; the same tables will then be
taken again under the new budgets.
