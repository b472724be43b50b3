Walk cache state
================

Until 36735b2 the specification (Walker) held the walk cache's 256 valid bits and one
replacement bit for each set and macro (128) in flops, and (Invalidation) had an
all-invalidation clear every valid bit at once. ``mmu_walker_cache`` has never been built that
way. It keeps each entry's valid bit in its macro row and one replacement bit for each macro,
and for every process, partition and all-invalidation it reads and writes back the 64 rows of
both macros, two cycles a row (``sweep_all_leaf``, ``sweep_all_upper``, then the write-back
through ``rmw``). In 36735b2 the two sentences were rewritten to describe the RTL and the pending
row ``walk_cache_state`` was removed, so the unbuilt target was no longer listed anywhere.

The row is back in the pending list with the figures below, and the specification still
describes the RTL. The target is not built here because it changes the walker partition, which
is laid out. The walker and the top would have to be laid out and signed off again, and the last
whole ``make signoff`` took about 18 hours of steps (record of signoff_run2). The loss is time:
no translation is wrong, and the bench passes with the sweep.

Probe
-----

runs/walk_cache_state.patch applies to tb/mmu_tb.sv at f68059e. It adds ``+test=walk_cache_state``,
which prints the cycle figures and makes no check of its own, so it is not in the bench's run
list. The bench's own checks ran throughout and passed. The L2 model took each read at once and
answered it one cycle later (``l2_latency_min`` and ``l2_latency_max`` 1, ``l2_ready_percent``
100). The run used the RTL, Verilator 5.046, seed 1 and a 1.111 ns period::

    git apply runs/walk_cache_state.patch
    verilator --binary --timing -j 8 -Wno-fatal --top-module mmu_tb -Irtl -Itb rtl/mmu_pkg.sv \
      <the other rtl/*.sv, sorted> tb/models/*.sv tb/mmu_tb_ref.sv tb/mmu_tb_l2.sv tb/mmu_tb.sv \
      -o mmu_tb --Mdir obj
    obj/mmu_tb +test=walk_cache_state +period_ns=1.111

Its output::

    PROBE idle all-invalidation 0: accepted in cycle 231, inv_done 135 cycles later
    PROBE idle all-invalidation 1: accepted in cycle 388, inv_done 135 cycles later
    PROBE idle all-invalidation 2: accepted in cycle 545, inv_done 135 cycles later
    PROBE idle all-invalidation 3: accepted in cycle 702, inv_done 135 cycles later
    PROBE walk on an idle block: handshake in cycle 998, response 61 cycles later
    PROBE walk beside an all-invalidation: invalidation accepted in cycle 1081, inv_done 137 cycles later
    PROBE walk beside an all-invalidation: handshake at acceptance + 3, response 164 cycles later
    PROBE core reset released in cycle 1277
    PROBE all-invalidation after a core reset: accepted in cycle 1281, inv_done 199 cycles later
    invalidations: 8 accepted, 8 done, 0 cut by reset; core resets 2, L2 requests abandoned 0
    BENCH PASS

.. list-table:: Cycles measured against the target
   :header-rows: 1

   * - Case
     - Measured (cycles)
     - With the valid bits cleared at once
   * - all-invalidation on an idle block, acceptance to ``inv_done``
     - 135, four times in a row
     - no walk-cache sweep, so only the banks' flash-clear remains
   * - all-invalidation accepted 4 cycles after a core reset is released, acceptance to ``inv_done``
     - 199, because it also waits for the rows still being cleared after the reset (64 cycles)
     - no wait for the reset's clearing either
   * - walk of a page that is not resident, process-table cache empty, on an idle block, handshake to response
     - 61
     - 61
   * - the same kind of walk, handshake 3 cycles after an all-invalidation's acceptance
     - 164, because its walk waits in the start stage until the sweep ends (``sweep_turn``)
     - close to 61

The right-hand column was not measured, since the target is not built. Only this one seed and
the RTL were run, not the gate-level netlist.
