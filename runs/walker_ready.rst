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
again, and the walker got a testbench of its own instead (below).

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

The walker's own testbench
--------------------------

The rule is now checked by a testbench of the walker alone, ``tb/mmu_walker_tb.sv``
(dfe0fc8), which drives ``mmu_walker`` as ``dut`` through its ports only and which
signoff/mmu_walker.toml lists as ``[[extra_bench]]`` with two runs. It offers a request in every
cycle that ``wr_ready`` allows and checks the same bound as above at every edge, besides the
results, invalidations and L2 port against a page-table image (specification, Verification).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - With mutant 30 (a copy of the RTL)
   * - ``+test=saturate``
     - pass, 3,119 cycles, 323 walks, 392 edges checked, all four engines busy at 2,090 edges
     - fail at cycle 148: ``wr_ready high with 5 engines promised of 4``
   * - ``+test=saturate,invalidate,errors +seed=2``
     - pass, 3,302 cycles, 119 walks, 209 edges checked, 13 invalidations
     - fail at cycle 123, the same error

Seeds 3 to 40 of both runs (scratch, outside sign-off) pass on the RTL and fail with the mutant.
``signoff run signoff/mmu_walker.toml --only lock,design,bench,coverage,mutants -j 8`` on
dfe0fc8::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        15 of 15 items passed, 290 s
  PASS  coverage     3 of 3 items passed, 294 s
  PASS  mutants      2 of 2 items passed, 490 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: survivor 0 (all): ...
        note: survivor 1 (all): ...
        note: survivor 7 (all): ...

So the walker's draw is caught at 27 of 30 (90.0%) with both testbenches, and at 26 of 30
(86.7%) by the top-level testbench alone, which is what a release run counts.
Gate simulation of the walker's final layout of make signoff with this configuration
(``--only gatesim -j 8``) passed, 24 of 24 items in 309 s; it runs the top-level testbench only.

What this does not change
-------------------------

The sign-off and release reports of make signoff (signoff_run2) were made before the walker's
testbench was added, with the same top-level testbench as on main.
