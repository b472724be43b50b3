mmu_r15: ECO of the routed top (stopped)
========================================

An ECO on mmu_r14's routed database (flow/mmu/eco.tcl, make top-eco), read against sign-off's
extracted parasitics of SS and FF. Before it the script reads::

  [INFO FLW-0950] Before: setup -65.0 ps, hold -6.6 ps, 386 slew and capacitance misses.

Design repair inserted 272 buffers in 290 nets and resized 46 cells, timing repair fixed the 30
setup endpoints it found and inserted 146 hold buffers. 245 of the new buffers stood over a
partition and were moved to its nearest edge before legalisation, and 472 cells were new, resized
or moved in all.

Detailed routing of the changed nets stopped three times on the same pin::

  [ERROR DRT-1231] Pin u_back/u_queue/resolve_key\[8\]$_DFFE_PP_/SI does not have access point

Taking up the wires of about 3,000 cells around the changed ones, padding the new cells by a site
and leaving out hold repair did not change it. Finding the access points of every cell again
(pin_access) before the incremental global route did: routing then went on, but from 28,183
violations after its first pass and 6,890 after the second, against 4,827 and 3,690 in the full
routing of mmu_r14. The run was stopped there, at about 40 minutes, so that the full sign-off
of mmu_r14 could finish in the session. Nothing of it is in the release.

Next: the same ECO with its routing started from kept guides and every wire taken up, which the
notes on the kit give as about 20 minutes for such a top, or the slew repair moved ahead of
detailed routing with parasitics that see the routes round the banks.
