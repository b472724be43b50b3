bank_r1: first placement of the bank
====================================

The bank's RTL synthesised to 16,857 cells and 2,142 um2 of standard cells at SS, with the speed
script of ABC, no adder map and LVT, RVT and SLVT cells. With the planned 35% growth and the four
SRAMs (5,618 um2) at 54% utilisation this gives 15,760 um2, or 159.6 by 98.7 um at the planned
aspect, so the planned 160 by 99 um outline was kept. The valid and pseudo-LRU state is 1,396 um2,
two thirds of the logic, and each way's compare and parity logic only 34 um2.

The floorplan therefore gives the channel between the pairs 40 um and each pair's own channel 13 um,
with 10 um on the west edge for the request and response flops and the rest on the east edge for the
command queue. The macros stand flush with the south edge, so the 13 um north strip holds the set
address and control next to the SRAM address pins. Placement put 2,851 scan flops on four chains of
712 and 713.

The worst path in functional mode at SS is the artificial one from the end of scan chain 1 to its
port, because chains end where the serpentine cuts them and the test pins sit at the south end of the
west edge::

  cin_word[58]$_DFF_P_/QN        60.4 ps
  scan_out_driver_1/Y            97.0 ps   44.3 fF
  scan_out[1] (out)             157.5 ps   533 ps slew
  slack                          39.0 ps

The worst register path runs from the B2 operation flop through the compare key multiplexer into
every way's comparator and the way select, not from the SRAM. The SRAM read path itself has 312 ps::

  b2_op[2]$_SDFF_PN0_/QN         91.6
  _2699_/Y (OR3x4)              245.8   key select, fanout 15
  place2158/Y (BUFx3)           464.5   key to four ways, 24 fF
  g_way[1].u_way/_410_/Y        655.4   compare
  _2133_/Y (AND4x2)             813.6   way_same
  b3_result[55]/D               988.6   slack 58.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, flops
     - 15,819, 2,851
   * - cell area, utilisation
     - 2,290.5 um2, 51.6%
   * - SLVT share
     - 16.3% (LVT 29.6%, RVT 54.2%)
   * - setup WNS, TNS (func, SS, placed, ideal clock)
     - +39.0 ps, 0
   * - register to register WNS
     - +58.8 ps
   * - run time, synthesis to placement
     - 1.5 min synthesis, 5.5 min floorplan and placement, 4 threads

Not run: clock tree, routing, hold (ideal clocks). Moving the key select into B1 would take about
150 ps out of the worst register path; that is an RTL change and was not made here.
