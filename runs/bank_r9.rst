bank_r9: slew margin and the root aimed at 280 ps
==================================================

bank_r8's column tree again from the clock tree step on bank_r6's placement, with the root delay
aimed 5 ps higher (285 ps at the placement estimate) and SLEW_MARGIN = 10. The mean flop arrival
at SS on the extracted layout came out at 280.1 ps, on the plan's 280, with a skew of 19.6 ps.
Detailed routing took 23 minutes and ended with no violations.

Sign-off (``signoff run signoff/mmu_bank.toml``, out folder bank_r9) still fails slew at FF, now on
six inputs of the same state nets::

  u_state/_17505_/A2                      0.320000    0.326482   -0.006482 (VIOLATED)
  u_state/_17601_/B                       0.320000    0.325459   -0.005459 (VIOLATED)

At SS the worst of them reads 319.4 ps, so repair at global routing, which aims 10% under the
limit, saw about 288 ps or less there. Global routing's estimate of these long state nets is
about 10% short of extraction, and the FF library's heavier input pins add 2% more. The margin
is therefore not enough on its own. The placement of this run also predates the margin, since
only the tree and later steps were run again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - bank_r8
     - bank_r9
   * - setup WNS at SS
     - +15.6 ps
     - +21.8 ps
   * - hold WNS at FF
     - +7.6 ps
     - +6.9 ps
   * - mean flop arrival at SS, skew
     - 287.6 ps, 18 ps
     - 280.1 ps, 19.6 ps
   * - slew misses at FF
     - 5 pins, worst 323.1 ps
     - 6 pins, worst 326.5 ps

The bench, mutants and the checks that need the bench did not run: the bank's bench lacked the
walker's SRAM model, and the configuration now names it. The RTL changed after this run (the SRAM
chip enables are held low in test mode), so bank_r10 starts again from synthesis.
