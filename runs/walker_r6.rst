walker_r6: slew ECO on walker_r5
================================

walker_r5 failed sign-off's slew check at SS on five inputs of one net, ``u_cache/ins_pid[1]``,
which an INVx1 (``u_cache/_0974_``) drives over about 51 um to four loads in the upper walk-cache
row. The repair at placement and global routing, with 10% margin, saw the net under the limit; the
extracted net was not::

  u_cache/place2398/A                     0.320000    0.330366   -0.010366 (VIOLATED)
  u_cache/_0974_/Y                        0.320000    0.324412   -0.004412 (VIOLATED)

The ECO stage (``make walker-eco``, flow/common/eco_slew.tcl) reads the routed database with
sign-off's SS parasitics, sizes up the driver of every net with a pin over the limit one drive
step at a time until none is over, legalizes only the resized cells, destroys and reroutes their
nets, fills again and writes the final report and GDS from that database::

  [INFO FLW-0931] 5 pins over their slew limit at the slow corner.
  [INFO FLW-0934] u_cache/_0974_: INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R.
  [INFO FLW-0935] 1 cells resized, 0 pins over at the slow corner before extraction again.

Detailed routing ended with 0 violations after four passes. The first attempt was lost because the
flow's finish step fills 5_route.odb anew; the stage now runs only the final report and GDS after
the ECO. Sign-off on the ECO database (build/signoff/mmu_walker) reads the worst slew at SS as
318.5 ps at ``u_cache/place2376/A`` (limit 320 ps). The views for the top were written again from
this database, one corner a session.

The full sign-off of this database failed only on gate simulation: with the bench's new residency
check, the ports run fails from two of its random starts on both netlists (ERROR cycle 3301,
a resident page answered with other fields than installed). The same run passes from reset in
RTL. The check's eviction rule is already known to be wrong for refills, so it is the first
suspect; the failure is listed as open and has not been diagnosed.
