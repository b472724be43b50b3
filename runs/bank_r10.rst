bank_r10: test-mode chip enables, whole flow again
==================================================

The RTL now holds every SRAM chip enable low while ``test_mode`` is high, as the specification's
clocking section says, so ``test_mode`` is read by the bank (a two-input gate in front of each
macro's ``ce_in``). The flow ran from synthesis with bank_r9's settings: the column tree, the root
aimed at 285 ps at the placement estimate, a hold margin of 14 ps and SLEW_MARGIN = 10, now from
placement on. Stage times with four threads: synthesis 84 s, floorplan 121 s, placement 219 s,
clock tree 355 s, routing 2,008 s (detailed routing 22.6 minutes), finishing 175 s.

The clock tree step reported::

  [INFO FLW-0917] Clock column 2: 1640 flops.
  [INFO FLW-0915] Added 1 buffers in front of clkbuf_column_1/A, mean arrival of its 367 registers 231.2 ps at the slow corner.
  [INFO FLW-0913] Added 3 root buffers, mean register arrival 285.1 ps at the slow corner.
  [INFO RSZ-0032] Inserted 1211 hold buffers.

Global routing had no overflow and added 167 hold buffers; detailed routing ended with no
violations. The full sign-off run (``signoff run signoff/mmu_bank.toml``, out folder
build/signoff/mmu_bank, 29 minutes at four cores) passed every layout, timing, logic, power and
IR item. The slew misses of bank_r8 and bank_r9 are gone: with the margin applied from placement,
the long state nets were buffered before the tree.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - bank_r9
     - bank_r10
   * - setup WNS at SS
     - +21.8 ps
     - +31.2 ps
   * - hold WNS at FF
     - +6.9 ps
     - +5.5 ps
   * - mean flop arrival at SS, skew
     - 280.1 ps, 19.6 ps
     - 282.2 ps, 19.3 ps
   * - port register skew
     - 7.8 ps
     - 9.8 ps
   * - slew misses at FF
     - 6
     - 0
   * - cells placed, cell area, utilisation
     - 17,319, 2,474 um2, 52.8%
     - 17,452, 2,481 um2, 52.8%
   * - power (workload, TT)
     - not run
     - 27.1 mW
   * - static IR drop VDD, VSS
     - not run
     - 0.26%, 0.20%
   * - line and branch coverage of the bank
     - not run
     - 100%, 100% (158 lines, 100 branches)
   * - mutants caught, all and control draws
     - not run
     - 13 of 30, 10 of 20
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

Gate simulation of the synthesized and the final netlist passed all ten bench runs from three
random starts and from all ones. Sign-off still fails on mutants. Most survivors change one set's
pseudo-LRU or valid state (for example ``u_state.g_set[224].update_here`` inverted) or the sweep's
partition match, and the bench never checks which way a fill replaces. A ``ce`` forced off in one
way also survived, because the bench checks translations but not that a lookup hits, so a bank
that never hits passes it. These need directed tests.

Hold at FF, +5.5 ps, is inside the 4 to 6 ps by which a block's hold can read worse in flat
timing, so flat timing must confirm the bank's hold paths. The hand-off views (LEF, netlist, SPEF,
Liberty at SS, TT and FF, each corner written in an OpenROAD session of its own) are in the
bank's views folder; the FF view's clock-to-output at the response port is 222 ps against 371 ps
at SS.
