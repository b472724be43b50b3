make signoff, first runs
========================

``make signoff`` runs in steps that leave stamps in build/steps (mk/signoff.mk), so a run cut by
a session's end goes on from its first unfinished step. Each run below started from a clean
clone of the commit named and an empty build folder, outside the working checkout.

Run at b53f712
--------------

Started 00:47. The partitions' flows ran side by side at five threads each:

- Bank: synthesis through detailed routing repeated bank_r13 exactly (1,808 hold buffers in the
  tree step, 166 at global routing), and so did both ECO rounds (first round: 27 pins over at SS,
  5 nets split; second round: nothing to repair). Views at 02:30. Its full sign-off run
  (``signoff run signoff/mmu_bank.toml -j 3 --record``, 02:30 to 05:21) said::

    SIGNOFF PASS mmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Walker: synthesis through detailed routing repeated walker_r9 (2,050 and 153 hold buffers). The
  first ECO round inserted three hold buffers where walker_r9's had two (the ECO applies the
  flow's list of cells left out since walker_r9, whose two were HB4xp67), and the second round
  found nothing at SS (setup +25.8 ps, hold +8.2 ps). Its SS view differs from walker_r9's by
  about 0.5 ps in its arcs. Its full sign-off run (``-j 5 --record``, 02:34 to 04:11) passed the
  rtl check (5,583 s) and failed electrical::

    fail slew/func/FF: 16 pins over; worst u_cache/u_upper_row/_2254_/A2 0.3267 ns (at most 0.32)
    SIGNOFF FAIL mmu_walker (not signed off): 27 passed; failed: electrical

  At SS the worst of them, u_cache/u_upper_row/_2254_/A2, is 0.3176 ns; the ECO judged slew at SS
  alone.

- Top: ``make top-final NUM_CORES=8`` stopped at detailed placement (02:52)::

    [INFO DPL-0035]  wire8932
    [ERROR DPL-0036] Detailed placement failed.

  wire8932, a BUFx16f of the placement stage's repair, stood at (214.8, 3.7) um over u_bank3, on
  a net from the bottom of the vertical channel to the east of u_bank3 along the die's bottom
  edge. Its global placement differed from mmu_r18's (392 repair buffers against 348), since the
  walker's view differed. The repair after global routing already keeps such edge nets from
  repeaters; the placement stage's did not.

Fixes: 8996bd5 keeps the edge nets from the placement stage's repair (flow/mmu/resize.tcl; on the
same global placement the repair then added 372 buffers and legalisation had no failure), and
2d62a0b makes the block ECO judge slew at the fast corner too (on this walker's sign-off
parasitics it finds the 16 pins and sizes their driver, u_cache/u_upper_row/place1986, from BUFx10
to BUFx16f). A retry of the top's flow from floorplan at 8996bd5 was stopped once the walker's
miss was known, since the walker's views change with its ECO.

Run at 2d62a0b
--------------

Started 05:25 from an empty build folder. It was still in the partitions' flows at the end of
that stop, and its build folder did not survive: the next stop began on a new machine with the
build folders empty, so this run has no result.

Run at de88c08
--------------

de88c08 puts the top clock trials mmu_c1 and mmu_c2 into the flow (SLVT buffers on the
partitions' branch, the top's roots balanced to 428 ps, the clock nets that drive no register on
M6 and M7); nothing the partitions read changed since 2d62a0b. Started 06:48 from a clean clone
and an empty build folder on the new machine. At 07:20, while both partitions were still in their
flows, the clone was fast-forwarded to 5357305, whose only changes are the bench's run_test (each
test in a fork of its own, dc5dd3d) and this record; no step that reads the bench had begun.

- Bank: the flow repeated bank_r13 (1,808 hold buffers in the tree step, 166 at global routing;
  flow ended 07:38). The first ECO round, which now judges slew at FF as well, found 28 pins over
  at SS or FF (setup -20.9 ps on the extracted parasitics), sized u_state/place2263 up to BUFx24
  and split 5 nets behind a buffer; the second found nothing (setup +4.8 ps, hold +7.1 ps).
  Views at 08:15. Its full sign-off run (``-j 3 --record``, 08:17 to 08:42) said::

    SIGNOFF PASS mmu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  with setup +4.839 ps and hold +5.95 ps, bank_r13's figures.
- Walker: the flow repeated walker_r9 (2,050 and 153 hold buffers; ended 07:37). The first ECO
  round inserted three hold buffers (setup +33.2 ps, hold -6.8 ps before it); the second found the
  16 pins at FF that the run at b53f712 had failed on and sized u_cache/u_upper_row/place1986 from
  BUFx10 to BUFx16f. Views at 08:49. Its full sign-off run (``-j 5 --record``, 08:49 to 09:07)
  said::

    SIGNOFF PASS mmu_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  with setup +32.2 ps and hold +7.1 ps. The sign-off runs took 25 and 18 minutes, against about
  three hours at b53f712, since the bench's model now compiles in about a minute.
- Tool row walker_rtl_repeat, tried again: two more full runs of the same walker at four jobs,
  outside the build folder and without --record (``signoff run signoff/mmu_walker.toml -j 4 --out
  /var/cache/pumlumon/walker_j4``, then ``walker_j4b``), each said SIGNOFF PASS, 29 passed, their
  rtl checks passing at 1,360 s and 1,160 s; their rtl folders hold the read_slang-written and
  read_verilog-written readings and no read_slang-optimised one.
- Release runs of both partitions on these databases, beside the top's flow (``signoff run
  signoff/mmu_bank.toml --release -j 3 --out build/release/mmu_bank``, 10:00 to 10:29, and the
  walker's at four jobs, 10:00 to 10:18), each said SIGNOFF PASS, 29 passed, the record check
  comparing every figure with the rows that the full runs had written.
- Top: ``make top-final NUM_CORES=8`` from 08:49 to 11:01. The tree step put the partitions' clock
  pins at 150.2 to 156.8 ps at SS on placement parasitics and balanced each clk region to a mean
  of 426.5 to 428.0 ps, axi_clk to 441.0 ps. Global routing had no overflow (setup +9.0 ps, hold
  +20.0 ps on its parasitics); its repair's second round stopped at legalisation (DPL-0036 on seven
  repair buffers, FLW-0932), as the flow allows. Sign-off's timing groups on the routed top
  (step mmu-check1, 11:06) said::

    fail slew/func/SS: 408 pins over; worst u_axi/req_addr[4]$_DFFE_PP_/SI 1.967 ns (at most 0.32), u_back/u_queue/order_tail[2]$_SDFFE_PN0P_/SI 1.872 ns (at most 0.32)
    fail setup/func/SS: -0.040126 ns (at least 0), u_walker/wd_id[0] to u_back/lead_bank[0]$_DFFE_PP_/D; 3 of 11357 endpoints miss, by 0.08364 ns in all
    fail hold/func/FF: -0.00113 ns (at least 0), u_axi/req_wdata[21]$_DFFE_PP_/QN to u_regs/ptcr[53]$_SDFFE_PN0P_/D; 2 of 11353 endpoints miss, by 0.002244 ns in all
    fail port_skew/func/SS/clk: 0.065544 ns (at most 0.05555), u_inv/count[7]$_SDFFE_PP0P_/CLK at 0.5011, mean 0.4356; 2 of 562 port registers over
    fail slew/func/TT: 212.2 ps (at most 60), u_back/rx_data[31]$_DFF_P_/CLK; 7 of 5195 pins over

  On the same sign-off database and SS parasitics (openroad, the top's SDC in func mode, arrival
  at each partition's clk pin), the partitions' clock pins arrive at 148.8 ps (u_walker), 156.6
  and 156.7 ps (u_bank1, u_bank3) and 164.4 and 164.7 ps (u_bank0, u_bank2), inside the
  specification's 170 ps (mmu_r31: 187.2 to 194.5 ps).

  Most of the 408 slew pins are of the kind that mmu_r20's first check had (404 pins, worst
  0.84 ns), which the ECO rounds split. The worst three are not: they are scan inputs
  (scan_in_26, _27 and _28, each a BUFx2 at the die's south-west corner driving its chain's first
  flop up to 440 by 205 um away, at 1.70 to 1.97 ns). Since 8996bd5 the placement stage's repair
  leaves every net with a pin near the die's top or bottom edge and a span over 120 um alone, and
  the scan inputs' buffers stand at the corner, so these nets were never buffered; every later
  repair and the ECO's split (FLW-0985: left as dont_touch) keep them too, so no ECO round could
  mend them. The first ECO round was stopped at 11:31, the top's folders and steps were moved
  aside (/var/cache/pumlumon/full3/top_de88c08), and 2b5243d gives each scan input repeaters on
  a way through the channels (flow/mmu/place.tcl).

Run at 2b5243d, top again
-------------------------

The clone was fast-forwarded to 2b5243d at 11:31 and ``make signoff`` started again; the
partitions' steps stood, since nothing they read changed between de88c08 and 2b5243d (the
differences are flow/mmu/place.tcl, the bench's run_test, which changed before either
partition's sign-off run began, and records), so the top's flow began anew from synthesis.

Before the run was started again, the fix was tried on the same synthesis in a folder of its own
(/var/cache/pumlumon/ttop, six threads, through global routing): the scan inputs took 1 to 10
repeaters each (107 to 646 um of way), the placement stage's repair left 5 edge nets alone in
place of 10, added 325 buffers in 141 nets and legalised with no failure, and global routing's
worst slew estimates (the 18 over 320 ps, up to 493 ps on u_back/u_queue/entry_key[2][30]) hold
no scan input. The run's own top, at eight threads, placed the same way (the same 325 buffers and
no legalisation failure) and was in its clock tree step at 12:40. It was routed at 13:45, and
sign-off's timing groups (step mmu-check1, 13:56) said::

    fail slew/func/SS: 421 pins over; worst u_back/rx_data[168]$_DFF_P_/D 0.9181 ns (at most 0.32), u_back/_2750_/A 0.8883 ns (at most 0.32)
    fail setup/func/SS: -0.052071 ns (at least 0), u_walker/wd_id[0] to u_back/lead_bank[0]$_DFFE_PP_/D; 6 of 11357 endpoints miss, by 0.1837 ns in all
    fail hold/func/FF: -0.011695 ns (at least 0), u_axi/req_wdata[2]$_DFFE_PP_/QN to u_regs/ptcr[34]$_SDFFE_PN0P_/D; 48 of 11353 endpoints miss, by 0.2218 ns in all
    fail port_skew/func/SS/clk: 0.073316 ns (at most 0.05555), u_inv/wi_size[0]$_DFFE_PP_/CLK at 0.5055, mean 0.4322; 14 of 562 port registers over
    fail slew/func/TT: 69.487 ps (at most 60), bank_rst_n[2]$_DFF_P_/CLK; 4 of 5195 pins over

No scan input is among the slew pins now; the worst scan pins are chain links (QN to the next
flop's SI) at up to 0.50 ns, which the ECO's split may touch. The partitions' clock pins arrive
at 146.1 ps (u_walker) and 152.9 to 154.5 ps (the banks) at SS on the same parasitics. The first
ECO round began at 13:56; the session's end stops the run there, and ``make signoff`` in the
clone goes on from that step.

