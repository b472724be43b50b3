bank_r2: supplies of added cells, CI gate
========================================

The CI gate on the global placement of walker_r1 failed on every cell that the flow adds after the
power grid is built (port buffers, placement buffers, the scan chain drivers)::

  FAIL 4300 supply pins are on no supply net, such as place4358/VDD place4358/VSS ...
  FAIL supply net VDD is not one connected grid
  FAIL supply net VSS is not one connected grid

The stock flow connects supplies only in its final report. The scan stitching hook, which runs after
global placement, now ends with global_connect. Traced before detailed placement, standard cells are
off their rows and check_power_grid reported them unconnected (PSM-0039), so before 3_5 the gate
traces the grid and fixed instances only (-floorplanning).

With that, ``make bank-ci`` passes in all three modes and the plan check passes on the global
placement and on the placed database. Timing and area are those of bank_r1, since nothing else
changed. ``signoff run signoff/mmu_bank.toml --early`` on 3_place.odb gives SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed, 12,828 timed endpoints.

The plan check was seen to fail on a bad input: a copy of 3_place.odb with way 1 turned to MY and
miss_data[3] moved to the west edge, checked with MAX_ROUTING_LAYER=M7 on the command line::

  FAIL fakeram_256x128 orientations are {MY MY MY R0}, not {MY R0 MY R0}
  FAIL 317 rows reach into a macro keep-out, such as ROW_0_2 ROW_1_2 ROW_2_2 ROW_3_2
  FAIL 2362 cells lie within 1.5 um of a macro, such as _1963_ _1964_ _1965_ _1966_
  FAIL port miss_data[3] is not on the east edge
  FAIL MAX_ROUTING_LAYER is M7, not M6
