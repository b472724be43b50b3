mmu_r11: top scan, reset copies and the partitions' own views
=============================================================

The top was synthesized, floorplanned and placed against the partitions' own final views (the bank's
bank_r10 and the walker's routed database, one openroad session a corner). Three changes went in.

Synthesis had merged the region and partition reset copies into one flop, which drove every
partition's ``rst_n``. A canonicalization step now splits each copy into single-bit flops and keeps
them, so the netlist holds ``front_rst_n``, ``back_rst_n``, ``control_rst_n``, ``regs_stage_n``,
``bank_rst_n[0]`` to ``[3]`` and ``walker_rst_n`` as flops of their own. After global placement each
partition's copy is moved 2 um outside its ``rst_n`` pin::

  [INFO FLW-0931] u_bank0 reset flop bank_rst_n\[0\]$_DFF_P_ at 98.7, 111.1 um.
  [INFO FLW-0931] u_bank2 reset flop bank_rst_n\[2\]$_DFF_P_ at 98.7, 103.2 um.
  [INFO FLW-0931] u_walker reset flop walker_rst_n$_DFF_P_ at 360.0, 105.9 um.

The top's own flops are swapped for scan flops after the floorplan and stitched by location after
global placement, on ``scan_in[22]`` to ``[27]`` for ``clk`` and ``scan_in[28]`` for ``axi_clk``. Each
synchronizer's first stage is followed by its second stage, and no chain is cut after a first stage::

  [INFO FLW-0901] Swapped 5195 flops for scan flops.
  [INFO FLW-0937] Scan chain 22 on clk: 847 flops.
  [INFO FLW-0937] Scan chain 27 on clk: 844 flops.
  [INFO FLW-0937] Scan chain 28 on axi_clk: 116 flops.

``make checks-scan BLOCK=mmu`` on the placed top with the partitions' final databases::

  PASS scan mmu: 29 chains, 19818 flops, longest 847, every chain shifts its pattern

.. list-table::
   :header-rows: 1

   * - Figure
     - mmu_r9
     - mmu_r11
   * - partition views
     - bank SS only, provisional walker
     - bank and walker, final, every corner
   * - WNS at SS, placed (ps)
     - +7.4
     - -136.3
   * - TNS at SS, placed (ps)
     - 0
     - -616
   * - top scan chains
     - not stitched
     - 7, longest 847
   * - reset flops of the partitions
     - 1
     - 5
   * - placed standard-cell area (um2)
     - 4,268
     - 4,859
   * - channels (make checks-floorplan)
     - not run
     - 11.976 to 11.984 um, PASS
   * - control corner utilization
     - 46.2%
     - 51.2%
   * - back end strip utilization
     - 34.3%
     - 35.4%

The front end strip holds its cells at 30.5%, and the channels hold only buffers and the reset copies
(2.3% and 5.7% of their rows).

The worst endpoints are the walker's ``l2_rsp_id`` pins (five endpoints fail in all). At the top the path is the port, one
buffer and 28 ps of wire, but the walker's SS view asks for the pin 239 ps of clock tree and 52 ps of
setup ahead of its register edge::

  610.00 1060.00 v input external delay
   27.79 1090.62 v input197/Y (BUFx2_ASAP7_75t_L)
          1090.91 v u_walker/l2_rsp_id[2] (mmu_walker)
 -239.18 1006.82   macro clock tree delay
  -52.25  954.58   library setup time
          -136.33  slack (VIOLATED)

The walker's tree is 239 ps in its view, against the plan's 280 ps plus or minus 20, so its
registers see the clock about 40 ps before the 450 ps that the port budget counts from, and the
``l2_rsp_id`` engine select inside it takes the rest. The top cannot mend either.

The first clock-tree attempt stopped while the partition clock pins were being balanced::

  [INFO FLW-0913] Added 3 root buffers, mean register arrival 449.8 ps at the slow corner.
  [INFO FLW-0920] Added 11 axi_clk root buffers, mean register arrival 464.0 ps at the slow corner.
  [ERROR FLW-0922] u_bank0 clock pin stays short of 168.1095963602032 ps.

The balancing loop read clock pin arrivals from the last full timing update, so each added delay
buffer appeared to add nothing. The loop now times the design before it reads an arrival, and the
second attempt balanced the five pins within 5 ps (placement parasitics)::

  [INFO FLW-0921] u_bank0 clock pin at 167.7 ps at the slow corner.
  [INFO FLW-0921] u_bank1 clock pin at 172.4 ps at the slow corner.
  [INFO FLW-0921] u_bank2 clock pin at 167.7 ps at the slow corner.
  [INFO FLW-0921] u_bank3 clock pin at 172.4 ps at the slow corner.
  [INFO FLW-0921] u_walker clock pin at 168.1 ps at the slow corner.
  [INFO RSZ-0046] Found 4654 endpoints with hold violations.

The east pair's delay buffer overshoots the walker's pin by 4.3 ps, which puts it 2.4 ps over the
170 ps limit. Not checked here: the end of that step's hold repair, global and detailed routing,
GDS and sign-off.
