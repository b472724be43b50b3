bank_r4: clock tree to plan, first route
========================================

The trial tree of bank_r3 reached the flops 185 to 261 ps after the clock pin (early and late
figures with 5% derates), against the planned 280 plus or minus 20. Timed as the sign-off does,
midway between early and late, its flops spread only from 199 to 220 ps, so the tree itself was
balanced and only short of insertion delay. The stock tree of BUFx24 buffers was kept: lists of
BUFx4 to BUFx12 gave a wider spread (199 to 240 ps) and 65 ps of clock slew at SS.

Three changes were made at the clock tree step, each judged on placement parasitics with the tree
estimated on M5:

* Root delay. Buffers are added between the clock pin and the root of the tree until the mean flop
  arrival at SS reaches the target, and each is then sized from BUFx2 to BUFx12 to land nearest to
  it. Four buffers add about 80 ps.
* SRAM clocks. Hung on the branch nets directly, the four SRAM pins (25 fF each) slowed the leaves
  behind them by 25 ps and spread the flops from 263 to 325 ps. Each SRAM now has its own BUFx12
  beside its clock pin, fed from a net two levels above the leaf nets, so it is clocked one stage
  before the flops. That removed the hold repair at the SRAM inputs (155 endpoints, 25 ps short
  at FF before) and costs the SRAM input paths 30 ps of their 230 ps of setup slack.
* Clusters of at most 20 sinks within 20 um. The default diameter of 50 um left two flops 22 um
  from their leaf buffer, with 76 ps of clock slew at SS after global routing.

Global routing had no overflow (19% of the resources used, M6 the fullest at 30%). Detailed routing
took 29 minutes on 4 threads and ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  Took 1700 seconds: detailed_route ...

Sign-off (timing, logic, placement, macros, grid, routing, DRC and LVS, without the bench) failed on
two items::

  FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

The bank's RTL reads ``test_mode`` nowhere, although the specification has it hold every SRAM chip
enable low in shift mode. That is an RTL matter and stands in the pending list. The flow buffers
only ports with loads, and the scan inputs get theirs at stitching, after it, so scan_in[1] went
straight to a flop. The stitching now puts a buffer beside each scan input pin.

The flow's own static analysis (slow corner, default activity, SRAM power from their Liberty, about
2.6 mW each) gave 1.36% on VDD and 2.32% on VSS, against 1.0%. The worst nodes lie on the rows just
above the SRAMs (y = 86.1 and 86.4 um): the SRAM grid's halo of 2 um reaches past the 1.5 um row
keep-out, so the first rails beside each macro get no vias to the M5 straps over 20 um. The halo is
now 1 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (flow)
     - Extracted (sign-off run)
   * - setup WNS, TNS at SS (func)
     - +21.4 ps, 0
     - +30.1 ps, 0
   * - hold WNS at FF
     - +10.0 ps (10 ps margin)
     - +2.8 ps
   * - flop clock arrival at SS
     - 269 to 291 ps, mean 279
     - mean 262, skew 26 ps
   * - SRAM clock arrival at SS
     - 249 ps
     - 231 to 235 ps
   * - clock pin slew
     - 36 ps at SS
     - 25 ps at TT
   * - overflow, DRC
     - 0
     - 0, 0
   * - cells, utilisation
     - 16,982, 52.6%
     - 16,982, 52.6%
   * - hold buffers
     - 842 at the tree, 117 at global route
     - 
   * - IR drop (flow, default activity)
     - 
     - 1.36% VDD, 2.32% VSS

Extraction made the tree 18 ps faster than the global route's estimate and 9 ps faster than the
placement estimate the root delay was set on, so the next run aims the root delay at 289 ps. The
hold margin of 10 ps left 2.8 ps after extraction, and the bank must leave the top about 5 ps, so the
bank's margin is now 16 ps. Not run: the bench and what needs it (power, IR drop at sign-off,
simulation of the netlist).
