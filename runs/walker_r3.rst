walker_r3: boundary flops and the outline at four engines
==========================================================

``walker_r2`` missed by 183 ps. All 209 failing endpoints started at
boundary inputs that reached logic before a flop, for example::

  wi_lpid[7] -> invalidation match in an engine -> u_cache/ins_valid   -182.7 ps

The walker now captures ``wr_*``, ``wi_*``, ``walk_enable`` and ``ptcr`` in
boundary flops and acts one edge after each handshake. ``l2_req_ready``,
which ran through six levels into the arbiter and the engines, now only
steers the port flop and a 59-bit skid flop beside it. The top's
invalidation sequencer holds ``wd_ready`` low through the walker's
invalidation handshake, since the walker marks walks one edge later.

``WALK_ENGINES`` is 4 from this run on (the sizing rule of the
specification, section Sizes). With 22,071 synthesized cells the 74 by
201 um outline of ``walker_r2`` was only 42.4% used, so the outline was
recomputed as (placed cell area x 1.2 + macro area) / 0.54 = 70 by 178 um,
close to the planned 66 by 179.

.. list-table::
   :header-rows: 1

   * - Figure
     - walker_r2
     - walker_r3
   * - engines
     - 8
     - 4
   * - outline (um)
     - 74 x 201
     - 70 x 178
   * - placed cells
     - 28,914
     - 21,684
   * - utilization
     - 48.7%
     - 50.6%
   * - WNS at SS (ps)
     - -182.7
     - +79.5
   * - TNS at SS (ps)
     - -7,261
     - 0
   * - SLVT share
     - 21.2%
     - 19.7%

The worst path is now the walk-cache read into ``u_start/s2_base`` (+79.5
ps); the next-level step has about +400 ps and ``l2_rsp_id`` into the
context flops about +105 ps. Clock tree, hold and routing were not run.
