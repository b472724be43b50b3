Partition boundaries
====================

The bank partition ``mmu_bank`` and the walker partition ``mmu_walker`` are
hardened once and instantiated by ``mmu`` without parameter overrides. Every
boundary input is captured in a flop and every boundary output comes from a
flop on both sides, so a boundary net carries one cycle of wire. The one
exception is the walker's ``l2_rsp_id``, which comes from the top's port and
selects an engine's context before its first flop. Both partitions take a
synchronous active-low ``rst_n``, registered at the top, and capture it in
their own flop, so they enter and leave reset one edge after the top's
logic. Field positions are the constants of ``mmu_pkg``.

A valid/ready pair across the boundary is an ordinary handshake with a
registered valid and a registered ready. A transfer takes place at an edge
at which both are high, and the sender holds valid and its data until then,
apart from the withdrawal of ``wd_valid`` described under `Walker`_. The
receiver captures valid, ready and data in its boundary flops and acts on
the transfer one edge after the handshake, so a ready that it raises must
allow for that edge.

Bank
----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``req_valid``, ``req_port``, ``req_data``
     - in
     - 1, 1, 81
     - lookup from the front end F2 flop, bits 80:0 of the lookup request
   * - ``rsp_valid``, ``rsp_port``, ``rsp_walk``, ``rsp_data``
     - out
     - 1, 1, 1, 66
     - response from the B4 flop, bits 65:0 of the lookup response; ``rsp_walk`` marks a walk result
   * - ``slot_req``
     - out
     - 1
     - a command is waiting for a cycle without a lookup
   * - ``miss_valid``, ``miss_port``, ``miss_cause``, ``miss_data``
     - out
     - 1, 1, 2, 81
     - a lookup that missed, from the B4 flop, with its request
   * - ``cmd_valid``, ``cmd_op``, ``cmd_port``, ``cmd_set``, ``cmd_aux``, ``cmd_data``
     - in
     - 1, 3, 1, 8, 12, 64
     - one command of the command bus to all four banks
   * - ``cmd_credit``
     - out
     - 1
     - one command has left the bank's command queue

A lookup entering B1 leaves B4 exactly three cycles later as either a
response (``rsp_walk`` low) or a miss, never both. ``miss_cause`` is 0 when
no entry matched, 1 when an entry matched but refused the access, 2 when a
way had a parity error and 3 when more than one way matched. A way with a
parity error, and every matching way of a multiple hit, is invalidated.

Parity is checked on every valid way of the set, not only on a matching one.
Bit 126 of the entry is even parity over bits 62:0 and bit 127 over bits
125:63, as the walker builds them. A parity error takes precedence, so a
lookup that meets both a parity error and a multiple hit leaves with cause 2,
and both groups of ways are invalidated. A lookup covered by a running sweep
leaves with cause 0 even when a way matched. A way that a fill writes after
the lookup's B1 read keeps its valid bit. The command operations (``FILL0``,
``INV_SET`` and ``SWEEP``) read the set without a parity check.

Responses have no ready. A walk result that meets a hit of its port at F3
waits in the front end's return queue of that port, which holds one result
for each bank. The back end therefore keeps one return credit for each port
and bank, four a port, and sends a ``FILL0`` or ``RESPOND`` for a port to a
bank only against that credit, which returns when the result leaves F3.

The bank queues up to ``CMD_QUEUE`` commands, and the back end keeps one
credit for each queue place. ``cmd_credit`` pulses once for each command,
``FILL0`` and ``FILL1`` included, at the end of the cycle in which it leaves
the queue. Commands run in order, each in a cycle without a lookup in B1.
``slot_req`` is high while the queue holds a command. While the front end
has captured it high, it sends at most four lookups in a row to the bank
and then leaves one F2 slot of the bank empty, so a command waits at most
seven cycles at the head of the queue. ``FILL1`` waits for the cycle that
starts at the B3 edge of its ``FILL0``, two cycles after the ``FILL0``
slot, since only then is its way known.

.. list-table:: Commands
   :header-rows: 1

   * - ``cmd_op``
     - Name
     - Fields
     - Action
   * - 1
     - ``FILL0``
     - ``cmd_set``, ``cmd_port``, ``cmd_aux`` 5:0 tag, ``cmd_data`` entry bits 63:0
     - first beat of a fill, sent in the cycle before its ``FILL1``; reads the set and chooses a valid way that holds the same tag, ``pid`` and ``lpid``, else an invalid way, else the pseudo-LRU victim
   * - 2
     - ``FILL1``
     - ``cmd_data`` entry bits 127:64
     - writes the entry into that way, sets its valid bit, makes it most recently used, and returns the translation to ``cmd_port`` as a walk result
   * - 3
     - ``RESPOND``
     - ``cmd_port``, ``cmd_aux`` 5:0 tag, ``cmd_data`` 59:0 response bits 65:6
     - returns a walk result to ``cmd_port``
   * - 4
     - ``INV_SET``
     - ``cmd_set``, ``cmd_aux`` ``lpid``, ``cmd_data`` 29:0 effective address bits 51:22, 49:30 ``pid``, 51:50 size
     - invalidates each way of the set that the ``INV_SET`` covers (below)
   * - 5
     - ``SWEEP``
     - ``cmd_set``, ``cmd_aux`` ``lpid``, ``cmd_data`` 19:0 ``pid``, 21:20 kind
     - invalidates each way of the set that a process or partition invalidation covers
   * - 6
     - ``FLASH``
     - 
     - clears every valid bit of the bank

A way is covered by an ``INV_SET`` when it is valid, its ``pid`` and ``lpid``
match, and its tag matches on the effective-address bits above the larger of
the invalidation's size and the entry's size. ``INV_SET`` and ``SWEEP``
clear the valid bits of the covered ways at their B3 edge, and ``FLASH`` at
the end of its cycle. Lookups read the valid bits in B1, so a lookup whose
B1 cycle began before that edge may still hit a cleared way, and its
response leaves B4 up to four edges after the command's slot began. While a
sweep is in progress, from the slot of the ``SWEEP`` of set 0 to the B3 edge
of the ``SWEEP`` of set 255, a lookup whose IDs the sweep covers is handled
as a miss.

Walker
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``ptcr_base``, ``ptcr_size``, ``walk_enable``
     - in
     - 44, 5, 1
     - from the register file (``PTCR`` bits 55:12 and 4:0); a change of either clears the process-table cache two edges later
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - walk request; ready only when an engine will still be free one cycle later
   * - ``wr_id``, ``wr_epn``, ``wr_pid``, ``wr_lpid``, ``wr_acc``, ``wr_priv``
     - in
     - 5, 40, 20, 12, 2, 1
     - the miss queue entry of the first miss and the fields the walk depends on
   * - ``wd_valid``, ``wd_ready``
     - out, in
     - 1, 1
     - walk result, at most one every second cycle; valid can be withdrawn without a transfer when a covering invalidation is taken
   * - ``wd_id``, ``wd_status``, ``wd_entry``
     - out
     - 5, 2, 128
     - the request's ``wr_id``, its status and, when translated, the entry to fill with its parity
   * - ``wi_valid``, ``wi_ready``
     - in, out
     - 1, 1
     - invalidation; ready while the walker is out of reset and holds no invalidation, never in two cycles in a row
   * - ``wi_kind``, ``wi_size``, ``wi_epn``, ``wi_pid``, ``wi_lpid``
     - in
     - 2, 2, 40, 20, 12
     - the invalidation's fields
   * - ``wi_done``
     - out
     - 1
     - pulse: the walk cache has finished the invalidation and every marked walk has restarted
   * - ``wi_hold``
     - out
     - 1
     - a walk restarted by an invalidation has not yet completed
   * - ``l2_*``
     - 
     - 
     - the L2 port of the top, with its port flops in the walker
   * - ``ev_cas``
     - out
     - 1
     - one-cycle pulse for each compare-and-swap sent

The walker captures ``wr_*`` and ``wi_*`` in boundary flops together with
its own ready and acts one edge after the handshake. ``wr_ready`` is
therefore loaded high only when an engine will still be free one cycle
later, after the request in the boundary flops has taken its engine. With
one engine left it is high in every second cycle. ``wi_ready`` is never
high in two cycles in a row, because a second invalidation could not be
taken one edge after the first. A result is loaded into the ``wd_*`` flops
only while they are empty, so results come at most every second cycle. The
result's engine is freed one edge after the transfer.

The walker takes an invalidation one edge after its handshake, at edge W+1 for
a handshake at edge W. On that edge it marks each walk in flight whose
partition ID matches, and for process and address invalidations whose process
ID matches too. An all-invalidation marks every walk in flight. A finished
walk whose result has not been transferred counts as in flight. When the
result on ``wd_valid`` belongs to a marked walk, ``wd_valid`` falls at W+1
without a transfer and the walk restarts like the others. On the same edge
process, partition and all-invalidations clear the matching process-table
cache entries. A marked walk installs nothing that it has read. If it has a
read outstanding, it waits for the response and drops it, and then restarts at
the process-table lookup. Until the walk cache has finished the invalidation,
walk-cache hits are treated as misses as the specification (Invalidation)
states, and an address invalidation removes every walk-cache entry whose range
overlaps the page's.

The back end holds ``wd_ready`` low from the acceptance of an invalidation
through the cycle of the handshake W, so the earliest result that it can
take afterwards is taken at W+2, after the walker has marked its walks and
withdrawn a marked result. Results taken before the acceptance go to the
banks ahead of the invalidation's commands, and later ones after them.

Port budgets
------------

Each partition is hardened under one set of port budgets, whatever its placement. A budget is the
delay outside the partition, counted from the mean clock arrival at the partition's registers: the
latest outside delay bounds setup (``-max``) and the earliest bounds hold (``-min``). Before the
rebudget every port had 65% of the period outside (722 ps) and no hold allowance (0 ps), and the
walker's L2 ports 650 ps.

The budgets below come from flat timing of the routed top of mmu_r14 at SS and FF (functional
mode, each level's netlist with its sign-off parasitics). For an input, the outside delay is the
arrival at the first cells inside the partition. For an output, it is the time that the outside
loads need, with the wire from the partition's driver counted outside. Each port group takes the
latest delay over the four bank placements (or the walker's one) and both corners, plus a setup
margin of 50 ps, and the earliest delay less a hold margin of 20 ps, rounded out to 5 ps. The
margins cover the top's re-placement and its clock tree, which moves the top's registers into the
450 ps window. A negative earliest delay means that the outside path is shorter than the clock
skew between the partition and the top's receiving or launching registers, so the partition must
hold the path itself.

The budgets are written by ``scripts/port_budgets.py`` into ``constraints/mmu_bank_budgets.tcl``
and ``constraints/mmu_walker_budgets.tcl``, which the partitions' constraints read, and into the
matching port entries of their sign-off configurations. Ports outside the tables (clock, scan and
test ports) and shift mode keep 65% of the period.

Bank budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port group
     - Latest outside (SS)
     - at
     - Earliest outside (FF)
     - at
     - Old budget
     - New budget
   * - ``cmd_aux*``
     - 483.1
     - u_bank0 SS
     - 91.7
     - u_bank1 FF
     - 722 / 0
     - 535 / 70
   * - ``cmd_credit``
     - 241.8
     - u_bank0 SS
     - -13.9
     - u_bank1 FF
     - 722 / 0
     - 295 / -35
   * - ``cmd_data*``
     - 538.0
     - u_bank0 SS
     - 63.6
     - u_bank1 FF
     - 722 / 0
     - 590 / 40
   * - ``cmd_op*``
     - 393.3
     - u_bank0 SS
     - 63.5
     - u_bank3 FF
     - 722 / 0
     - 445 / 40
   * - ``cmd_port``
     - 392.5
     - u_bank0 SS
     - 109.0
     - u_bank1 FF
     - 722 / 0
     - 445 / 85
   * - ``cmd_set*``
     - 427.5
     - u_bank0 SS
     - 76.9
     - u_bank1 FF
     - 722 / 0
     - 480 / 55
   * - ``cmd_valid``
     - 331.9
     - u_bank0 SS
     - 60.4
     - u_bank3 FF
     - 722 / 0
     - 385 / 40
   * - ``miss_cause*``
     - 239.2
     - u_bank0 SS
     - -49.0
     - u_bank3 FF
     - 722 / 0
     - 290 / -70
   * - ``miss_data*``
     - 392.5
     - u_bank0 SS
     - -88.3
     - u_bank3 SS
     - 722 / 0
     - 445 / -110
   * - ``miss_port``
     - 212.3
     - u_bank2 SS
     - -72.2
     - u_bank3 FF
     - 722 / 0
     - 265 / -95
   * - ``miss_valid``
     - 355.1
     - u_bank0 SS
     - -8.4
     - u_bank3 FF
     - 722 / 0
     - 410 / -30
   * - ``req_data*``
     - 458.5
     - u_bank1 SS
     - 16.7
     - u_bank0 FF
     - 722 / 0
     - 510 / -5
   * - ``req_port``
     - 304.2
     - u_bank3 SS
     - 19.9
     - u_bank0 FF
     - 722 / 0
     - 355 / -5
   * - ``req_valid``
     - 380.0
     - u_bank1 SS
     - 23.3
     - u_bank0 FF
     - 722 / 0
     - 430 / 0
   * - ``rsp_data*``
     - 511.6
     - u_bank3 SS
     - -46.0
     - u_bank2 FF
     - 722 / 0
     - 565 / -70
   * - ``rsp_port``
     - 635.6
     - u_bank1 SS
     - -19.7
     - u_bank2 FF
     - 722 / 0
     - 690 / -40
   * - ``rsp_valid``
     - 653.8
     - u_bank1 SS
     - 1.4
     - u_bank2 FF
     - 722 / 0
     - 705 / -20
   * - ``rsp_walk``
     - 652.1
     - u_bank3 SS
     - -3.8
     - u_bank2 FF
     - 722 / 0
     - 705 / -25
   * - ``rst_n``
     - 332.1
     - u_bank1 SS
     - 97.5
     - u_bank0 FF
     - 722 / 0
     - 385 / 75
   * - ``slot_req``
     - 333.6
     - u_bank3 SS
     - 4.3
     - u_bank0 FF
     - 722 / 0
     - 385 / -20

Walker budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port group
     - Latest outside (SS)
     - at
     - Earliest outside (FF)
     - at
     - Old budget
     - New budget
   * - ``ev_cas``
     - 126.0
     - u_walker SS
     - -8.6
     - u_walker FF
     - 722 / 0
     - 180 / -30
   * - ``l2_req_addr*``
     - 581.4
     - u_walker SS
     - 7.3
     - u_walker FF
     - 650 / 0
     - 635 / -15
   * - ``l2_req_cmp*``
     - 585.5
     - u_walker SS
     - 7.3
     - u_walker FF
     - 650 / 0
     - 640 / -15
   * - ``l2_req_id*``
     - 595.4
     - u_walker SS
     - 7.4
     - u_walker FF
     - 650 / 0
     - 650 / -15
   * - ``l2_req_op*``
     - 586.5
     - u_walker SS
     - 13.9
     - u_walker FF
     - 650 / 0
     - 640 / -10
   * - ``l2_req_ready``
     - 701.4
     - u_walker SS
     - 17.9
     - u_walker SS
     - 650 / 0
     - 755 / -5
   * - ``l2_req_swap*``
     - 587.1
     - u_walker SS
     - 7.3
     - u_walker FF
     - 650 / 0
     - 640 / -15
   * - ``l2_req_valid``
     - 579.1
     - u_walker SS
     - 11.6
     - u_walker FF
     - 650 / 0
     - 630 / -10
   * - ``l2_rsp_data*``
     - 700.7
     - u_walker SS
     - 15.4
     - u_walker SS
     - 650 / 0
     - 755 / -5
   * - ``l2_rsp_err``
     - 699.5
     - u_walker SS
     - 15.9
     - u_walker SS
     - 650 / 0
     - 750 / -5
   * - ``l2_rsp_id*``
     - 702.7
     - u_walker SS
     - 18.1
     - u_walker SS
     - 650 / 0
     - 755 / -5
   * - ``l2_rsp_ready``
     - 571.0
     - u_walker SS
     - 7.9
     - u_walker FF
     - 650 / 0
     - 625 / -15
   * - ``l2_rsp_valid``
     - 699.1
     - u_walker SS
     - 15.5
     - u_walker SS
     - 650 / 0
     - 750 / -5
   * - ``ptcr_base*``
     - 344.0
     - u_walker SS
     - 111.0
     - u_walker FF
     - 722 / 0
     - 395 / 90
   * - ``ptcr_size*``
     - 304.4
     - u_walker SS
     - 98.4
     - u_walker FF
     - 722 / 0
     - 355 / 75
   * - ``rst_n``
     - 156.0
     - u_walker SS
     - 52.2
     - u_walker FF
     - 722 / 0
     - 210 / 30
   * - ``walk_enable``
     - 331.4
     - u_walker SS
     - 132.7
     - u_walker FF
     - 722 / 0
     - 385 / 110
   * - ``wd_entry*``
     - 216.6
     - u_walker SS
     - -31.6
     - u_walker FF
     - 722 / 0
     - 270 / -55
   * - ``wd_id*``
     - 861.3
     - u_walker SS
     - -0.2
     - u_walker FF
     - 722 / 0
     - 915 / -25
   * - ``wd_ready``
     - 316.7
     - u_walker SS
     - 100.0
     - u_walker FF
     - 722 / 0
     - 370 / 80
   * - ``wd_status*``
     - 153.3
     - u_walker SS
     - -8.2
     - u_walker FF
     - 722 / 0
     - 205 / -30
   * - ``wd_valid``
     - 553.8
     - u_walker SS
     - -55.9
     - u_walker FF
     - 722 / 0
     - 605 / -80
   * - ``wi_done``
     - 83.7
     - u_walker SS
     - -15.1
     - u_walker FF
     - 722 / 0
     - 135 / -40
   * - ``wi_epn*``
     - 295.5
     - u_walker SS
     - 15.3
     - u_walker FF
     - 722 / 0
     - 350 / -5
   * - ``wi_hold``
     - 107.9
     - u_walker SS
     - -6.5
     - u_walker FF
     - 722 / 0
     - 160 / -30
   * - ``wi_kind*``
     - 190.8
     - u_walker SS
     - 49.3
     - u_walker FF
     - 722 / 0
     - 245 / 25
   * - ``wi_lpid*``
     - 197.1
     - u_walker SS
     - 35.6
     - u_walker FF
     - 722 / 0
     - 250 / 15
   * - ``wi_pid*``
     - 246.5
     - u_walker SS
     - 22.7
     - u_walker FF
     - 722 / 0
     - 300 / 0
   * - ``wi_ready``
     - 92.0
     - u_walker SS
     - 31.5
     - u_walker FF
     - 722 / 0
     - 145 / 10
   * - ``wi_size*``
     - 189.9
     - u_walker SS
     - 46.1
     - u_walker FF
     - 722 / 0
     - 240 / 25
   * - ``wi_valid``
     - 150.5
     - u_walker SS
     - 31.9
     - u_walker FF
     - 722 / 0
     - 205 / 10
   * - ``wr_acc*``
     - 340.0
     - u_walker SS
     - 118.0
     - u_walker FF
     - 722 / 0
     - 390 / 95
   * - ``wr_epn*``
     - 413.1
     - u_walker SS
     - 45.2
     - u_walker FF
     - 722 / 0
     - 465 / 25
   * - ``wr_id*``
     - 334.6
     - u_walker SS
     - 111.9
     - u_walker FF
     - 722 / 0
     - 385 / 90
   * - ``wr_lpid*``
     - 393.1
     - u_walker SS
     - 58.9
     - u_walker FF
     - 722 / 0
     - 445 / 35
   * - ``wr_pid*``
     - 407.7
     - u_walker SS
     - 53.6
     - u_walker FF
     - 722 / 0
     - 460 / 30
   * - ``wr_priv``
     - 351.2
     - u_walker SS
     - 149.2
     - u_walker FF
     - 722 / 0
     - 405 / 125
   * - ``wr_ready``
     - 481.0
     - u_walker SS
     - -18.7
     - u_walker FF
     - 722 / 0
     - 535 / -40
   * - ``wr_valid``
     - 284.1
     - u_walker SS
     - 108.0
     - u_walker FF
     - 722 / 0
     - 335 / 85
