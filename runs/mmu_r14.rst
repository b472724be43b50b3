mmu_r14: routed top with repair after global routing
====================================================

mmu_r13's settings (M3 and M4 derated by 0.2, M5 and M6 by 0.1, M7 not at all) and its repair
stage, with a second design repair on global-route parasitics for the nets whose routes run longer
than their Steiner trees. That pass stops on DPL-0036 once more, inside the resizer's own
legalisation, and the hook then moves the stranded buffers off the partitions and legalises them
with a reach of 100 by 60 um, so the run goes on.

At global route: no overflow after 8 extra iterations, setup +25.1 ps, hold +19.8 ps, four pins
over the slew limit. Detailed routing took 2,369 s at ten threads and ended with 0 violations.
The detour script finds 28 nets and no clock net, 2,577 um of extra wire, against 89 nets,
one clock net and 26,769 um in mmu_r12.

Sign-off of the routed top (build/signoff/mmu) passes structure, equivalence, crossings, LVS,
parasitics and corners, and fails::

  fail setup/func/SS: -0.064967 ns (at least 0), u_back/error_read$_SDFF_PN0_/QN to u_back/ev_error_epn[33]$_DFF_P_/D; 35 of 11357 endpoints miss
  fail hold/func/FF: -0.007088 ns (at least 0), u_walker/wd_entry[4] to u_back/result_entry[4]$_DFFE_PP_/D; 5 of 11353 endpoints miss
  fail slew/func/SS: 375 pins over; worst wire8990/A 1.11 ns (at most 0.32), u_back/_2758_/A 0.9475 ns (at most 0.32)

The full sign-off run (build/signoff/mmu, both modes, 3,686 s at 12 jobs) ended::

  SIGNOFF FAIL mmu (not signed off): 19 passed; failed: gatesim, rtl, power, drc, clocks, goals; open: ir, slack, electrical, levels, record

Gate simulation, RTL comparison, power, DRC, clocks and goals failed only on pending rows that
no longer had a failure under them, and those rows are removed. They pass: DRC 0 violations over
258 rules, mutants 27 of 30 (control 20 of 20), power 140.3 mW (workload, TT, with the
partitions), port register skew 52.6 ps at SS (at most 55.6 ps), clock slew 46.0 ps at TT. The
static drop on VDD fails::

  fail drop/VDD: 18.427 % (at most 2), 129 mV at clkbuf_5_14_0_clk (93.798, 112.05)

All 421 cells over 2% sit in the top row of the central channel (y 112.05 um), against the halo
of ``u_bank0``; the average drop is 1.56 mV, and VSS drops 1.79%. The grid script has not yet
been examined for that row.

The slew misses sit on nets that cross a bank in their Steiner tree and run round it on the
channels once routed. ``u_front/net7892``, for instance, runs from a buffer in the vertical channel
at (188, 68) um to the front end at (11, 70) um: 177 um apart, but about 60 fF of wire, because
no horizontal layer crosses a bank. The global-route estimate showed only four such pins, the
extracted layout 375. They are left to an ECO on sign-off's parasitics (mmu_r15).

.. list-table:: Top timing, mmu_r12 against mmu_r14 (sign-off)
   :header-rows: 1

   * - Figure
     - mmu_r12
     - mmu_r14
   * - setup at SS
     - -1,353 ps (2,291 endpoints)
     - -65.0 ps (35 endpoints)
   * - hold at FF
     - -474 ps (586 endpoints)
     - -7.1 ps (5 endpoints)
   * - slew misses at SS
     - 815
     - 375
   * - capacitance misses at SS
     - 41
     - 0
