mmu_r17: ECO of mmu_r16 on its sign-off parasitics, clock sinks first
=====================================================================

mmu_r17 is the routed database of mmu_r16 after one round of the top's ECO stage
(``make top-eco``, flow/mmu/eco.tcl), run at eight threads in work folder build/eco2 on a copy of
mmu_r16's results and of its sign-off SPEF at SS and FF. The first attempt at this ECO (record of
mmu_r16) was stopped with the session at 28 router violations, and it had left the top's clock
misses alone, so this round adds a clock step ahead of the data repair.

Clock step
----------

mmu_r16's sign-off failed the clock check on two items, both from the top's own tree::

  fail port_skew/func/SS/clk: 0.056274 ns (at most 0.05555), u_inv/wi_epn[1]$_DFFE_PP_/CLK at 0.4002, mean 0.4565; 1 of 562 port registers over
  fail slew/func/TT: 86.249 ps (at most 60), u_back/rx_data[227]$_DFF_P_/CLK; 6 of 5195 pins over

Every register clock pin of the top was read on the SPEF at SS (work folder build/s5/ana). The six
slow pins hang far out on their nets: ``u_back/rx_data[227]`` 123 um from ``wire9248``, a repair
buffer of the global-route repair that drives only this register; ``bank_rst_n[3]`` and
``bank_rst_n[1]``, the partitions' reset flops, 87 and 97 um from their leaf buffers with no other
leaf within 80 um; ``u_inv/all_sent``, ``count[1]`` and ``count[2]`` 74 to 76 um from leaf 209.
``wi_epn[1]`` sits on leaf 183, whose 22 registers arrive 427.5 to 430.0 ps at SS, the earliest
of the top. The top's registers span 427.5 to 578.1 ps (mean 489.1 ps), the latest being
``rx_data[227]``.

The clock step (flow/mmu/eco_clock.tcl) mends a register whose clock pin has more than 58 ps of
slew at SS in one of three ways, in this order: a repair buffer that drives only that register is
moved beside it; else the register goes to the nearest leaf within 50 um whose mean arrival is
within 15 ps of its own; else it gets a buffer of its own beside it. Then each leaf that holds a
port register more than 25 ps ahead of the mean of the port registers on ``clk`` gets one
``BUFx24`` after its leaf buffer. On mmu_r16::

  [INFO FLW-0961] bank_rst_n[1]$_DFF_P_/CLK: 97.0 um from clkbuf_leaf_224_clk/Y, slew 79.9 ps, arrival 492.9 ps, given clkbuf_sink_1.
  [INFO FLW-0961] bank_rst_n[3]$_DFF_P_/CLK: 87.0 um from clkbuf_leaf_246_clk/Y, slew 89.0 ps, arrival 481.4 ps, given clkbuf_sink_2.
  [INFO FLW-0961] u_back/result_entry[13]$_DFFE_PP_/CLK: 59.8 um from clkbuf_leaf_209_clk/Y, slew 59.5 ps, arrival 448.3 ps, moved to clknet_leaf_171_clk, 34.9 um away (mean 450.0 ps).
  [INFO FLW-0961] u_back/rx_data[227]$_DFF_P_/CLK: 123.2 um from wire9248/Y, slew 96.5 ps, arrival 578.1 ps, wire9248 moved beside it.
  [INFO FLW-0961] u_inv/all_sent$_SDFFE_PP0P_/CLK: 73.9 um from clkbuf_leaf_209_clk/Y, slew 67.9 ps, arrival 451.9 ps, moved to clknet_leaf_208_clk, 19.5 um away (mean 462.7 ps).
  [INFO FLW-0963] 572 port registers of clk, mean clock arrival 461.1 ps, earliest 428.4 ps.
  [INFO FLW-0964] Leaf clknet_leaf_33_clk delayed by clkbuf_delay_0.
  [INFO FLW-0964] Leaf clknet_leaf_184_clk delayed by clkbuf_delay_1.
  [INFO FLW-0964] Leaf clknet_leaf_183_clk delayed by clkbuf_delay_2.

(Three more ``result_entry`` registers and ``count[1]``, ``count[2]`` went the same way as their
neighbours above.) The step's own count of port registers (572, registers on a timed path from an
input or to an output) differs from sign-off's 562, and its arrivals are the OCV-derated latest at
SS, so its 25 ps threshold is a stand-in for sign-off's 55.6 ps item, not the same measure. A dry
run of the step alone on mmu_r16 (build/s5/ana) first moved every far register to its nearest leaf
whatever that leaf's arrival; that shifted ``all_sent`` by 63 ps and ``rx_data[227]`` by 128 ps, so
the move is now held to leaves within 15 ps of the register's own arrival.

Data repair and routing
-----------------------

The data repair then ran as in the first attempt, with a setup margin of 5 ps::

  [INFO FLW-0950] Before: setup -28.4 ps, hold -9.8 ps, 418 slew and capacitance misses.
  [INFO RSZ-0039] Resized 58 instances.
  [INFO RSZ-0038] Inserted 321 buffers in 349 nets.
  [INFO RSZ-0094] Found 7 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 106 hold buffers.
  [INFO FLW-0954] After repair (new nets unextracted): setup 7.0 ps, hold 10.0 ps, 3 misses.
  [INFO FLW-0930] Moved 307 repair cells off the partitions.
  [INFO FLW-0951] 494 cells new, resized or moved.

Detailed routing went from 20,864 violations after its first pass to 6,383, 5,392, 143 (pass 9),
34 (pass 14), 17 (pass 26), 8 (pass 32) and 7 from pass 36 on. From pass 44 on, single worker
tiles of the "guides tiles" passes ran alone for 12 to 42 minutes while the rest of the die was
done (pass 51 took 41.9 minutes).

The run was still in pass 58 when its machine was shut down, and its work folder went with it, so
neither the 7 remaining violations nor the repaired timing were read, and mmu_r17 has no sign-off.

Cause and next step
-------------------

As in mmu_r15 and the first attempt, the first pass found 20,864 violations because ``pin_access``
finds every cell's access points again, so the routes of unchanged cells no longer meet them and
detailed routing starts over nearly as a full route (43 minutes for mmu_r16 at eight threads).
The last few violations then sat in tiles that the router's late passes work on one at a time.
Two changes follow from this and are not yet run: keep the first routing's access points and
route only the nets of changed cells, dealing with a pin that loses its access (DRT-1231) by the
neighbour step that already stands in flow/mmu/eco.tcl; and keep repair buffers off the
partitions' edges, since 307 of them were moved there from over the partitions, which crowds
the channels where the stubborn tiles are likely to lie (not confirmed, since the report was lost).

========================== ============================ =====================================
Item                       mmu_r16 (sign-off)           mmu_r17 (ECO estimate, unextracted)
========================== ============================ =====================================
Setup at SS                -28.4 ps, 3 endpoints        +7.0 ps
Hold at FF                 -9.8 ps, 20 endpoints        +10.0 ps
Slew and capacitance       418 pins                     3 pins
Router violations          0                            7 (pass 36 to 58, not finished)
========================== ============================ =====================================
