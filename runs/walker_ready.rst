Walker ready check
==================

The walker's mutant 30 (bit 2 of ``~alloc_grant`` stuck at 1 in ``alloc_spare``) survived
every bench run of signoff_run2: with engine 2 the only idle engine, ``wr_ready`` is high in
consecutive cycles, against Partition boundaries (Walker: with one engine left it is high in
every second cycle), but the top's miss queue never offers two walk requests back to back, so
no check at the top's ports saw it. Commits 8aa0ab8 and 062fabc added a check of the rule at
the walker's own ports to the top bench. Neither the RTL nor the layouts changed; every run
below used the bench of 062fabc.

Outcome: the check caught the mutant in every run and passed on the design, but sign-off's
design check fails a bench that reaches inside the design (``fail bench/inside: 1 places where
the bench reaches inside the design: tb/mmu_tb.sv:1080 bind mmu_walker``, CI on a clean clone
of dcdffe7, function step). The runs below had left the design check out (``--only
bench,coverage,mutants``), so they did not show it. The check was taken out of the bench
again; the walker's draw is back at 26 of 30 caught, with mutant 30 a survivor.

The check
---------

``mmu_tb_walker_ready`` (in the bench's main file at 062fabc) was bound to every ``mmu_walker``
instance. It counted handshakes (``wr_valid`` and ``wr_ready``) and result transfers
(``wd_valid`` and ``wd_ready``) and, at each edge k where ``wr_ready`` is high, failed when the
handshakes up to edge k-2, one more if ``wr_ready`` was high at edge k-1, and the request that
edge k may take, less the transfers up to edge k-3, exceed the four engines. The walker acts on
a request one edge after its handshake and frees a result's engine one edge after its transfer
(Partition boundaries, Walker), so a ready loaded as that section states meets the bound, and a
walker that frees an engine later than stated only makes it looser for itself. A reset cleared
the counts. The bench's summary printed the edges checked, or, in a build with no ``mmu_walker``
instance (the top's mutant builds, which flatten the whole top), that the check was not made.

A first form read ``dut.u_walker`` by hierarchical name. Its gate simulation of the top did
not build, since the top's netlist is flattened there and keeps the walker as ``u_u_walker``;
the bound module replaced it.

Scratch runs
------------

All 13 distinct bench runs of the top's and the walker's lists, built with Verilator from the
RTL of 062fabc:

- unchanged RTL: 13 of 13 pass, with 595 (``random +seed=4``) to 49,158 (``bank_state``)
  edges checked;
- mutant 30 applied by hand to a copy of ``rtl/mmu_walker.sv``
  (``alloc_spare = |(alloc_free & (~alloc_grant | 4'b0100))``): 13 of 13 fail on this check,
  the first error at cycle 108 (``bank_state``) to 10,719 (``walker,walk_cache_span``).

Sign-off function checks
------------------------

``signoff run ... --only bench,coverage,mutants`` on 062fabc, each with its own ``--out``
(5 jobs for the top and 4 for the walker side by side, then 6 for the bank):

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - coverage (lines, branches)
     - mutants (draw, control)
   * - mmu
     - pass, 360 s
     - 100%, 99.5%, 369 s
     - 28 of 30 (93.3%), 100%, 839 s; survivors 18 and 20 as in signoff_run2
   * - mmu_walker
     - pass, 577 s
     - 100%, 99.6%, 579 s
     - 27 of 30 (90.0%), 100%, 671 s; survivors 0, 1 and 7; mutant 30 caught, first in
       ``test=ports,hit_credits``
   * - mmu_bank
     - pass, 377 s
     - 100%, 100%, 293 s
     - 30 of 30 (100%), 100%, 527 s (6 jobs, after the other two)

Every bench log of the three levels (12 each) and every kept log of the walker's (49) and the
bank's (60) mutant runs prints the edges checked. The kept logs of the top's mutant runs (51),
whose builds flatten the whole top, print that the check was not made, so the walker's logic in
the top's draw is judged by the checks at the top's ports alone.

Gate simulation
---------------

``signoff run ... --only gatesim`` in make signoff's clone of c857d50 with the bench files
of 062fabc, on its final layouts (3 jobs each for mmu and mmu_walker):

- mmu: pass, 24 of 24 items, 685 s;
- mmu_walker: pass, 24 of 24 items, 618 s;
- mmu_bank (6 jobs, after the other two): pass, 24 of 24 items, 376 s.

Every one of the 96 run logs of each gate simulation prints the edges checked (592 to 49,158
for mmu, 592 to 19,240 for mmu_walker, 592 to 49,131 for mmu_bank), so the check ran in every
gate simulation, on the walker's netlists in those of mmu and mmu_walker.

What this does not change
-------------------------

The sign-off reports of make signoff (signoff_run2) were made with the bench of c857d50, which
is again the bench on main. The figures above describe a bench that sign-off does not accept
and are not the project's figures.
