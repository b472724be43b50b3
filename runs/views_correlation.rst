Partition views against flat timing
===================================

The top's sign-off reads the partitions as Liberty views, while flat timing reads their netlists
with sign-off's parasitics. On the routed top of mmu_r14 the first gave hold -7.1 ps at FF and the
second -20.1 ps, on different paths. Both were timed again on the same paths, at FF for hold and SS
for setup, with the top's database, SPEF and constraints (work folder build/holdcorr).

Flat timing's reference register
--------------------------------

The -20.1 ps path (``lk1_req_data[65]`` to ``u_front/u_in1/skid_data[65]``) lies in the top
alone. The top's port budgets count from the register nearest the mean clock arrival. At the
top's sign-off the partitions are views, so only the top's own registers count. Flat timing counted
all 19,720 registers and chose ``u_walker/l2_req_cmp[44]`` at FF, about 27 ps earlier than the
top's own reference ``u_back/u_queue/entry_key[2][42]``, which moved every top port by as much.
With the top's reference, flat hold at FF is -6.9 ps (``u_walker/wd_entry[4]``), as at sign-off.
``scripts/flat_timing.tcl`` now finds the top's reference first and hands it to the constraints.

The views' arcs
---------------

On the same paths the top side (launch, data at the partition pin, clock at the pin, capture)
agreed within 0.6 ps, and the differences were all in the views' arcs:

.. list-table::
   :header-rows: 1

   * - Path (FF hold)
     - Arc in flat timing
     - Old view
     - New view
     - Slack flat / old / new
   * - ``u_inv/wi_epn[19]`` to ``u_walker/wi_epn[19]``
     - hold 151.6 ps
     - 131.6 ps
     - 154.5 ps
     - 32.9 / 53.4 / 30.5 ps
   * - ``l2_rsp_id[0]`` to ``u_walker/l2_rsp_id[0]``
     - hold 153.0 ps
     - 131.2 ps
     - 155.8 ps
     - 35.5 / 57.4 / 32.8 ps
   * - ``u_front/bank_req_data[10]`` to ``u_bank0/req_data[10]``
     - hold 135.3 ps
     - 126.5 ps
     - 138.3 ps
     - 44.0 / 53.4 / 41.6 ps
   * - ``u_walker/wd_entry[4]`` to ``u_back/result_entry[4]``
     - clock to output 224.4 ps
     - 224.0 ps
     - 221.9 ps
     - -6.9 / -7.1 / -9.2 ps
   * - ``u_bank3/miss_data[80]`` to ``u_back/rx_data[323]``
     - clock to output 213.4 ps
     - 220.1 ps
     - 210.9 ps
     - 1.3 / 7.7 / -1.4 ps

Timing the walker's netlist alone under each condition in turn took its hold arc on
``wi_epn[19]`` from the view's 131.6 ps to flat's 151.6 ps in four steps:

* ``write_timing_model`` writes every arc without the derates. The top derates the clock-to-output
  arcs, but no setup or hold arc, so the late derate of the internal clock and the early derate of
  the internal data were lost (+12.0 ps).
* The view was written at 0 ps of slew on the clock pin. The top drives the walker's pin with
  66.9 ps at FF, which clocks every walker register about 11 ps later (+12.0 ps).
* The data pin's slew of 0 ps made the arc 4.0 ps harsher (-4.0 ps).
* The clock-to-output arcs hold the latest arrival only, in the fast view too: 236.2 ps latest
  against 225.0 ps earliest on ``wd_entry[4]``. On the bank's outputs this made the view 6.5 to
  6.7 ps kinder.

The views' SPEF equals sign-off's extraction apart from its header, and the clock pin's zero source
latency is right.

The fix
-------

``flow/common/views.tcl`` still writes the model once, then rewrites its arcs as tables on the
library's slew axis (5 to 320 ps). Each setup and hold arc is the port's slack timed with the
constraints' derates and no uncertainty, against both clock-pin and data-pin slew. Each output has
an earliest and a latest clock-to-output arc, undrated, against clock slew and load, the second
marked by ``sdf_cond`` so that the timer keeps both. Every arc is moved 3 ps toward pessimism,
which covers the lumped boundary net and interpolation (up to 2.8 ps kinder without it).

With views so written from bank_r10 and walker_r6, none of 1,918 partition pins was kinder than
flat timing at FF hold (0.7 to 2.8 ps harsher on the critical pins), against 1,341 with the old
views, by up to 23 ps. At SS, 17 bank output pins with 400 to 700 ps of flat setup slack and 112
pins with at least 367 ps of hold slack were still up to 2.2 ps kinder, and the 22 ps of setup on
``u_bank2/slot_req`` was not examined further. The typical view was not compared.

The top's hand-off view
-----------------------

``make handoff`` writes the top's own Liberty view with ``flow/common/handoff_views.tcl``, which now
rewrites the model's arcs with the same procedures as the partitions' views
(``flow/common/view_arcs.tcl``). Each corner has a session of its own and the constraints lose their
input drivers and port delays. Every port is timed against the clock of its arcs in the model, so
the register port counts from ``axi_clk`` with its period of 2,222 ps. The reset inputs are timed
with the constraints' ``set_max_delay -ignore_clock_latency``, which ``write_timing_model`` leaves
out. Their setup arc at SS was -390 ps against the clock tree and is now the wire and the
synchronizer's setup (42 to 51 ps at 5 ps of data-pin slew). The 29 ``scan_out`` groups are false
paths in the functional mode and keep the model's own arcs.

The three views were built from the routed top of mmu_r16 (``build/flow/mmu/results/6_final.odb``)
with sign-off's SPEF and the partitions' views that ``make handoff`` copies, through make's own rule
with ``HANDOFF_DIR=build/h_views/handoff`` and ``HANDOFF_SIGNOFF=build/h_views/signoff``. The old
script was run on the same inputs for comparison (``build/h_views/old``), and the comparison below
in ``build/h_views/compare``. Each session took 4.5 to 6.5 minutes and at most 1.3 GB.

The first build read the SPEF ahead of the constraints, as the old script did, and was kinder than
the netlist on every output at hold, by 1.1 to 2.6 ps at FF and 5.0 to 8.0 ps at SS. The constraints
time the design to find their reference register, and OpenSTA does not reduce a net's parasitics
again when its load is changed afterwards (on the bank's ``rsp_data[0]`` a later 0 fF kept the first
5 fF, and 10 fF dropped the wire altogether). Every output so kept the constraints' 4 fF, which the
level above adds again. The script now reads the SPEF after the constraints, as the partitions'
script does.

Each view was then set against STA of the top's netlist with sign-off's SPEF and the partitions'
views of the same corner. Every port was launched or captured at zero against its clock, with the
derates and no uncertainty, and the view was timed the same way in a netlist that holds only the
top's cell. Four contexts were timed: clock-pin slew 30 or 60 ps, data-pin slew 15 or 45 ps, and 4
or 10 fF on every output. The netlist had a session for each load, since the timer keeps a net's
first load, as above. The sample below is the arc of least netlist slack for each interface and
direction, in the first context (30 ps, 15 ps, 4 fF).

.. list-table:: Slack of the top's netlist and its views (ps), build/h_views
   :header-rows: 1

   * - Check
     - Port
     - Netlist
     - New view
     - Old view
   * - FF hold, input
     - ``lk0_req_valid``
     - -263.7
     - -266.7
     - -243.8
   * - FF hold, clock to output
     - ``lk0_rsp_data[19]``
     - 318.9
     - 315.7
     - 329.7
   * - FF hold, input
     - ``lk1_req_data[55]``
     - -266.0
     - -269.0
     - -243.7
   * - FF hold, clock to output
     - ``lk1_rsp_data[12]``
     - 319.5
     - 316.3
     - 330.2
   * - FF hold, input
     - ``l2_rsp_id[0]``
     - -241.9
     - -244.9
     - -235.1
   * - FF hold, clock to output
     - ``l2_req_addr[46]``
     - 326.0
     - 322.9
     - 344.1
   * - FF hold, input
     - ``inv_data[62]``
     - -262.2
     - -265.2
     - -242.6
   * - FF hold, clock to output
     - ``inv_ready``
     - 360.3
     - 357.4
     - 389.0
   * - FF hold, input
     - ``s_axi_awaddr[4]``
     - -239.3
     - -242.3
     - -219.0
   * - FF hold, clock to output
     - ``s_axi_rdata[4]``
     - 317.4
     - 314.4
     - 325.6
   * - SS setup, input
     - ``lk0_req_data[52]``
     - 1262.5
     - 1259.5
     - 1293.7
   * - SS setup, clock to output
     - ``lk0_rsp_data[63]``
     - 451.1
     - 448.2
     - 448.6
   * - SS setup, input
     - ``lk1_req_data[67]``
     - 1266.7
     - 1263.7
     - 1297.7
   * - SS setup, clock to output
     - ``lk1_rsp_data[65]``
     - 409.2
     - 406.4
     - 406.6
   * - SS setup, input
     - ``l2_rsp_id[3]``
     - 1239.6
     - 1236.6
     - 1243.9
   * - SS setup, clock to output
     - ``l2_rsp_ready``
     - 397.7
     - 394.8
     - 395.6
   * - SS setup, input
     - ``inv_valid``
     - 1109.4
     - 1106.4
     - 1142.1
   * - SS setup, clock to output
     - ``inv_done``
     - 433.2
     - 430.8
     - 431.1
   * - SS setup, input
     - ``s_axi_wvalid``
     - 2297.8
     - 2294.8
     - 2330.1
   * - SS setup, clock to output
     - ``s_axi_wready``
     - 1522.9
     - 1520.2
     - 1519.3
   * - SS setup, input
     - ``rst_n``
     - 1065.3
     - 1062.3
     - 1498.2
   * - SS setup, input
     - ``axi_rst_n``
     - 2170.9
     - 2167.9
     - 2607.4

Over every timed port in all four contexts (2,948 hold and 2,956 setup checks a corner, each the
worse of rise and fall), the new view was never kinder than the netlist. It was 2.9 to 4.2 ps
harsher at FF hold and 1.5 to 3.0 ps harsher at SS setup, with similar margins at SS hold and FF
setup. The old view was kinder on every hold check, by up to 28.7 ps at FF (``inv_ready``), and on
2,228 setup checks at SS: every data input by 4.3 to 36.4 ps, the resets by up to 444 ps and half of
the outputs by up to 6.4 ps.

The typical view was built but not compared, and the clock pins' insertion arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) are the model's own at 5 ps of clock slew,
without derates. The views were not timed in a chip-level context.
