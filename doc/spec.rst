Specification
=============

Pumlumon-MMU is the second-level TLB and radix page-table walker of one
server core. It holds 4,096 translations in four copies of a bank partition,
walks misses in a walker partition, and arbitrates, steers, queues misses
and sequences invalidations in the top level. It is built in ASAP7 for a
1.111 ns clock (0.9 GHz), with 18 SRAM macros and about 123,000 cells in its
first synthesis. What is seen at the ports and registers is specified in
:doc:`interface`, and the signals between the levels in :doc:`partitions`.
Field positions and sizes are the constants of ``mmu_pkg``.

Design
------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells (corrected)
     - Cells, first synthesis
     - Macros
   * - top
     - ``mmu``
     - 
     - 11,000 of its own
     - 33,565 of its own
     - 
   * - bank partition
     - ``mmu_bank``
     - ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``
     - 19,000 each
     - 16,857 each
     - four ``fakeram_256x128``, one for each way
   * - walker partition
     - ``mmu_walker``
     - ``u_walker``
     - 22,000 with eight engines
     - 22,071 with four engines, 29,346 with eight
     - two ``fakeram7_64x256``

Both partitions are hardened once and instantiated by ``mmu`` without
parameter overrides, so every size is a constant of ``mmu_pkg``. The number
of walk engines, ``WALK_ENGINES``, is the main size lever. It may be set
anywhere from 4 to 12 after the first synthesis, to bring the total nearest
the planned 109,000 cells. The first synthesis of every level gives 130,339
cells with eight engines and 123,064 with four, so ``WALK_ENGINES`` is 4.
Miss throughput follows it, since each engine holds one walk.

The planned sizes in the table above are corrected by the first synthesis.
The top has three times its planned 11,000 cells, mostly in the miss queue
(about 20,900 cells). Its 24 entries of 82 bits are written from two lanes,
and each lane has a 75-bit read port and 24 join comparators.

.. list-table:: Modules
   :header-rows: 1

   * - Level
     - Module
     - Content
   * - top
     - ``mmu``
     - the levels, reset synchronizers and reset distribution flops
   * - top
     - ``mmu_front``, ``mmu_front_in``, ``mmu_front_out``
     - F1 skid buffers, F2 arbitration and steering, F3 merge and return queues of each port
   * - top
     - ``mmu_back``, ``mmu_miss_queue``
     - miss receivers, miss queue, walk requests and results, command bus
   * - top
     - ``mmu_inv_seq``
     - invalidation sequencer
   * - top
     - ``mmu_regs``, ``mmu_axi_slave``
     - register file on ``clk``, AXI4-Lite slave on ``axi_clk``
   * - bank
     - ``mmu_bank``, ``mmu_bank_way``, ``mmu_bank_state``, ``mmu_bank_cmdq``
     - pipeline, one way with its SRAM, valid and pseudo-LRU flops, command queue
   * - walker
     - ``mmu_walker``, ``mmu_walker_engine``, ``mmu_walker_start``, ``mmu_walker_step``, ``mmu_walker_arbiter``
     - engines, walk start with the process-table cache, the one-cycle next-level step, the request arbiter
   * - walker
     - ``mmu_walker_cache``, ``mmu_walker_cache_row``
     - walk cache with its two SRAMs
   * - wrappers
     - ``mmu_sram_256x128``, ``mmu_sram_64x256``, ``mmu_reset_sync``
     - the SRAM macros and the two-flop synchronizer

.. list-table:: Sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``WALK_ENGINES``
     - 4
     - concurrent walks, 4 to 12 accepted
   * - ``BANKS``, ``SETS``, ``WAYS``
     - 4, 256, 4
     - TLB organisation, 4,096 entries
   * - ``MISS_ENTRIES``, ``MISS_RESERVED``
     - 24, 6
     - miss queue entries, entries reserved for each lookup port
   * - ``RETURN_ENTRIES``
     - 4
     - return queue places and return credits for each port, one for each bank
   * - ``CMD_QUEUE``
     - 4
     - command queue places in each bank
   * - ``PTC_ENTRIES``
     - 8
     - process-table cache entries
   * - ``WALK_CACHE_SETS``
     - 64
     - sets of each walk cache macro, two ways each

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Definition
     - Registers
   * - ``clk``
     - 1.111 ns
     - port ``clk``
     - everything but the AXI4-Lite slave
   * - ``axi_clk``
     - 2.222 ns
     - generated clock of ``clk`` at port ``axi_clk``, divided by two
     - AXI4-Lite slave
   * - scan shift
     - 10 ns
     - both clocks at 100 MHz, ``axi_clk`` divided by one
     - every scan flop

``axi_clk`` is divided from the same source outside the block and rises
with every second rising edge of ``clk``. Both clocks are timed together, so
no synchronizer sits between them. A path from an ``axi_clk`` register to a
``clk`` register, or back, has one ``clk`` period.

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift``
(both high). In ``shift`` every flop shifts its chain. ``test_mode`` holds
every SRAM chip enable low, so that shifting leaves the macros untouched, and
takes each reset straight from its pin past the synchronizer. The design
has no clock gates.

Lookup pipeline
---------------

A lookup takes six edges from its handshake to its response. The edges
below are counted from the edge of the handshake.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
     - Work
   * - 0
     - F1
     - top
     - port input flop, part of a two-entry skid buffer behind a registered ready
   * - 1
     - F2
     - top
     - arbitration, entry credit, steering, request flop of the bank
   * - 2
     - B1
     - bank
     - boundary input flop; in this cycle the SRAM address and chip enable, and the valid and pseudo-LRU read
   * - 3
     - B2
     - bank
     - macro access (218 ps in the typical-only view)
   * - 4
     - B3
     - bank
     - four-way compare, parity check, way select
   * - 5
     - B4
     - bank
     - permission and C check, response format, boundary output flop for a response or a miss
   * - 6
     - F3
     - top
     - response merge of the port, port output flop

The port output flop of a hit therefore loads six edges after the
handshake edge. Counted from the cycle in which valid and ready are both
high as cycle 0, the response is seen in cycle 7, one cycle inside the
8-cycle bound. Every bank has the same
latency, so hits of one port never meet at F3. Effective-address bits 13:12
select the bank and bits 21:14 the set. A page larger than 4 KB is cached as
the 4 KB piece that was looked up, with its true page size, so one index
function serves every size.

F2 takes at most one lookup to each bank and at most one from each port in
a cycle, so two lookups a cycle proceed when they address different banks.
A port's lookup enters F2 when all of the following hold.

* Its bank's F2 slot is free. When both ports address one bank, the
  load-store port wins unless the fetch port has lost in each of the two
  cycles before, and then the fetch port wins. The loser waits in F1 and its
  ready falls.
* The port can take an entry credit (see `Miss queue and entry credits`_).
* The bank's slot rule leaves the slot to a lookup (see `Bank`_).
* The port's return rule leaves the cycle to a lookup (see
  `Command bus and return path`_).

Bank
----

A bank holds 256 sets of four ways. Each way is one ``fakeram_256x128``,
whose word is the entry of ``mmu_pkg`` (``ENT_TAG`` to ``ENT_PAR_HI``): tag
bits 51:22, process ID, partition ID, real page, size, permissions, R and C,
attributes and two parity bits. The 1,024 valid bits and a 3-bit pseudo-LRU
state for each set (768 bits) are flops.

A lookup hits a way whose valid bit, tag, process ID and partition ID match
and which allows the access, as :doc:`interface` states. A store to an entry
with C clear and a refused access leave B4 as a miss. A way with a parity
error, and every matching way of a multiple hit, has its valid bit cleared
at the B3 edge and the lookup leaves as a miss with its cause.

Commands arrive on the command bus into a queue of ``CMD_QUEUE`` places and
run in order, one in each cycle in which B1 holds no lookup. ``slot_req`` is
high while the queue holds a command. While the front end has captured
``slot_req`` high, it sends at most four lookups in a row to that bank and
then leaves one F2 slot of the bank empty. A command therefore waits at most
seven cycles at the head of the queue, which the bank model confirms.

.. list-table:: Command slots
   :header-rows: 1

   * - Command
     - In its slot
     - At later edges
   * - ``FILL0``
     - reads the set; the valid bits are read in the same cycle
     - at its B3 edge chooses the way: a valid way with the same tag, process ID and partition ID, else an invalid way, else the pseudo-LRU victim
   * - ``FILL1``
     - writes the chosen way, sets its valid bit and makes it most recently used, at the end of the slot
     - returns the translation to ``cmd_port`` through B4
   * - ``RESPOND``
     - passes into the pipeline
     - returns the walk result to ``cmd_port`` through B4
   * - ``INV_SET``, ``SWEEP``
     - read the set
     - at the B3 edge clear the valid bit of each covered way, and for an ``INV_SET`` of each way that holds a 1 GB translation of its IDs in its 1 GB region
   * - ``FLASH``
     - clears every valid bit at the end of the slot
     - 

The following rules settle where lookups and commands meet in one set.

* ``FILL1`` runs no earlier than the cycle that starts at its ``FILL0``'s B3
  edge, two cycles after the ``FILL0`` slot, because only then is the way
  known. Since commands run in order, the next ``FILL0`` reads the set after
  the write, so a fill never places a page twice in a set.
* A lookup that reads the set between a fill's read and its write sees the
  set as before the fill. If it misses, it starts another walk, and that
  walk's fill finds the way that holds the page.
* A lookup reads the valid bits in B1. A lookup whose B1 cycle comes before
  the B3 edge of an ``INV_SET`` or ``SWEEP`` may still hit the covered entry,
  and its response leaves F3 up to five edges after that command's slot.
  The sequencer allows for this (see `Invalidation`_).
* When a hit and a fill update the pseudo-LRU state of one set at the same
  edge, the fill's update is kept.
* A sweep is in progress from the slot of the ``SWEEP`` of set 0 to the B3
  edge of the ``SWEEP`` of set 255. During it a lookup whose IDs the sweep
  covers is handled as a miss, so that a process or partition invalidation,
  which takes at least 256 slots, stops serving covered entries from its
  first slot. The completion guarantee does not depend on this rule.

Miss queue and entry credits
----------------------------

Misses leave each bank on ``miss_*`` with the whole request and enter a
24-entry miss queue in the control corner. A miss joins an outstanding walk
when its page, process ID, partition ID, access type as coded and privilege
all match that walk's first miss, because the walk's permission check and
its R and C update depend on all of them. A miss of access type 3 therefore
does not join a walk of type 0. A walk is open for joining from the
allocation of its first miss until the back end takes its result. A miss
that matches a walk whose result has been taken starts a walk of its own.
Any other miss starts its own walk. The back end offers one walk request at
a time while ``CONTROL`` enables walks and holds it until the walker takes
it, and the walker raises ``wr_ready`` only when an engine will still be
free when it acts on the request (see :doc:`partitions`).

The front end keeps the entry credits, so that a miss on its way from a bank
to the queue is counted. A lookup takes a credit when it enters F2. A hit
returns it when its response leaves F3, and a miss returns it when its queue
entry frees, that is, when the entry's fill or respond command has been sent
on the command bus. A port may take a credit while it holds fewer than six,
or while the free credits left after taking one are at least six minus the
credits that the other port holds. A lookup holds its credit for six cycles,
so two lookups a cycle hold 12, and the other 12 cover the misses of eight
walks in flight.

Command bus and return path
---------------------------

The back end drives one command bus to all four banks along the east half
of the central channel, with a ``cmd_valid`` for each bank, so each bank
sees its commands in order. The bus carries 64 bits of data and a 24-bit
header. A fill's 128-bit entry travels in two beats, ``FILL0`` and
``FILL1``, sent in consecutive cycles. The back end keeps ``CMD_QUEUE``
command credits for each bank and sends a command only against a credit,
two for a fill. A bank returns a credit with ``cmd_credit`` when a command
leaves its queue.

A walk that ends translated sends a fill to the bank of its page for its
first miss and a ``RESPOND`` to the same bank for each joined miss. A walk
that ends in a fault sends only ``RESPOND`` commands. Bank responses have no
ready. At the front end a walk result that finds its port's F3 slot taken by
a hit waits in the port's return queue, which has one entry for each bank.
The back end keeps one return credit for each port and bank (four a port)
and sends a fill or respond for port ``p`` to a bank only against the credit
of ``p`` and that bank, which returns when the result leaves F3. While a
port's return queue is not empty, the front end lets no lookup of that port
into F2 in one cycle of four, which frees its F3 slot five edges later, so
the queue drains.

Walker
------

The walker runs ``WALK_ENGINES`` walks. Each engine holds one walk and uses
its own number as ``l2_req_id``. The engines share one L2 request flop and
one L2 response flop. ``l2_rsp_ready`` is high whenever the walker is out of
reset. Beside the request flop sits a 59-bit skid flop, which takes the
request formed while the request flop waits for ``l2_req_ready``. That ready
therefore steers only the request flop and the skid flop, and the engines
issue from flops. An engine whose next request finds the skid flop full
keeps it in its own registers, so a response never waits on
``l2_req_ready``.

A walk first looks up the process-table cache (``PTC_ENTRIES`` entries in
flops, keyed by partition and process ID). On a miss it reads the
partition-table entry at the base in ``PTCR`` and then the process-table
entry, and installs the root base and size in the lowest invalid entry, else
in the entries in turn. The walk then probes the walk cache once. The walk
cache holds 256 entries in two ``fakeram7_64x256``, each row holding two
128-bit entries, so each macro has 64 sets of two ways. Both macros are read
in the same cycle at different addresses. One holds entries that point to leaf
tables, indexed by the effective-address bits just above the largest
leaf-table span, and the other holds entries of the upper levels, indexed by
the bits above the level-1 span. An entry holds the partition and process ID,
the effective-address prefix and its length (level sizes vary by tree), and
the next-level base and size. The deepest matching entry lets the walk skip
the levels above it. Each entry's valid bit is held in its macro row. Each
macro has one replacement bit, a flop that flips with every install into that
macro. An install replaces the entry of the same partition and process ID,
prefix and length, else an invalid way, else the way that the bit names. The
macros have no write mask, so an install reads its row just before writing it.

Directory entries whose range leaves 1 to 9 page-number bits untranslated
are cached in the leaf macro, and those that leave 10 to 18 in the upper
macro. Entries of a larger range are not cached. A walk installs each such
entry that it reads and follows to the next level, unless the previous
install still waits or the walk cache is still clearing its rows after a
core reset (64 cycles). An invalidation that the walker takes drops an
install that still waits.

At each level the next request is formed in one cycle, from the response
flop to the request flop: the shift of the effective address by the
remaining size, the mask to the next-level size, the merge with the
next-level base, and the leaf and permission decode. The engine's context
(effective page, remaining size, access) is loaded into a context flop on
the same edge that captures the response, selected by ``l2_rsp_id`` at the
port. ``l2_rsp_id`` is therefore the one port input that passes logic (a
select of ``WALK_ENGINES`` contexts) before its first flop. The continuing
walk has priority at the request flop, so no cycle is spent on arbitration.

A leaf that allows the access but has R clear, or C clear on a store, is
updated by compare-and-swap as :doc:`interface` states. A failed swap reads
the leaf again. A response with ``l2_rsp_err`` ends the walk with the
machine check status. The walker builds the 128-bit entry with its parity
and sends the result to the back end.

Invalidation
------------

The sequencer in the control corner accepts one invalidation at a time. It
drives ``inv_ready`` as :doc:`interface` states, and holds it low while
``wi_hold`` is high. On acceptance the sequencer sends the invalidation to
the walker and places the bank commands.

The walker captures ``wi_valid`` and its own ``wi_ready`` in boundary flops
and takes the invalidation one edge after their handshake, at edge W+1 for a
handshake at edge W. At that edge it marks each walk in flight whose partition
ID matches, and for process and address invalidations whose process ID matches
too. An all-invalidation marks every walk in flight. A walk whose result is
finished but not yet transferred to the back end counts as in flight, and a
result of a marked walk that waits on ``wd_valid`` is withdrawn at W+1. At the
same edge a process, partition or all-invalidation clears the matching
process-table cache entries, and the walk cache starts its own part. A marked
walk installs nothing that it has read. If a read of it is outstanding, it
waits for that response and drops it, and then restarts at the process-table
cache lookup. ``wi_hold`` is high from the first such restart until every
restarted walk has sent its result, and since it holds ``inv_ready`` low, a
walk is restarted at most once.

Until the walk cache has finished an invalidation, a walk-cache hit is treated
as a miss when the invalidation covers the walk's partition ID and, for
address and process invalidations, its process ID, so during an address
invalidation every hit of its process walks the tables again. An address
invalidation removes every walk-cache entry whose range overlaps the range of
the page, entries for larger regions around it and smaller regions inside it
alike, visiting each set of each macro that can hold such an entry. Process,
partition and all-invalidations visit the 64 sets of each macro. Each visit
reads the row and writes it back with the covered entries' valid bits cleared.
``wi_done`` pulses when the walk cache has finished and every marked walk has
restarted.

The back end holds ``wd_ready`` low from the acceptance through the cycle of
the handshake W, so the earliest result that it can take is taken at W+2,
after the walker has marked its walks and withdrawn a covered result. It
places the bank commands after every walk result that it took before the
acceptance and ahead of every later one.

.. list-table:: Bank commands of an invalidation
   :header-rows: 1

   * - Kind
     - Commands
   * - address, 4 KB
     - one ``INV_SET``, to the set and bank of the page
   * - address, 64 KB
     - ``INV_SET`` to 4 sets in each bank (16 pieces of 4 KB)
   * - address, 2 MB
     - ``INV_SET`` to 128 sets in each bank
   * - address, 1 GB
     - ``INV_SET`` to all 256 sets in each bank
   * - process, partition
     - ``SWEEP`` of sets 0 to 255 in each bank
   * - all
     - one ``FLASH`` to each bank

A bank counts as finished with the invalidation three cycles after the
``cmd_credit`` of its last invalidation command is captured at the top. The
credit is loaded at the end of the command's slot and captured one edge
later, so this is the fifth edge after the slot began, the edge at which the
last lookup that read the valid bits before the clear reaches F3 (see
`Bank`_). The bank model finds a stale hit after ``inv_done`` with two
cycles, and none with three.

``inv_done`` pulses for one cycle when all of the following hold.

* Every bank has finished.
* The walker has given ``wi_done``.
* The walk results that were in the return queues when the last bank
  finished have left F3. The sequencer notes them at that point. A result
  sent before the invalidation has left its bank by then, because the bank
  ran it before the invalidation's command, so it has either left F3 already
  or is among them.

No response seen after the cycle of ``inv_done`` then carries a translation
that the invalidation covers unless it was read from the page tables after
the acceptance.

Registers and the AXI exchange
------------------------------

The AXI4-Lite slave runs on ``axi_clk`` in the control corner, and the
register file of :doc:`interface` runs on ``clk``. The slave holds one write
address, one write data and one read address. Each ready is a flop and is
high while its place is empty, so a write's address and data can be taken in
different cycles, and a read can be taken while a write is unanswered. The
slave performs one register access at a time, and starts a transfer's access
only once the response of the previous transfer of its kind has been taken.
When a whole write and a read are both held, the slave serves them in turn.
The read goes first when the last access was a write, and the write goes
first when it was a read or when the slave has just left an AXI reset.

A transfer crosses to ``clk`` as a request held until it is answered.

#. The slave sets its request flops (address, write, data, strobes) at the
   first ``axi_clk`` edge after it holds the whole transfer (both
   handshakes of a write) with no access in progress.
#. The register file performs the access at the first ``clk`` edge at which
   it sees the request with its acknowledge low, captures any read data and
   sets its acknowledge.
#. The slave sees the acknowledge at its next edge, clears the request and
   raises ``bvalid`` or ``rvalid``.
#. The register file clears its acknowledge when it sees the request low.

With nothing else waiting, ``bvalid`` or ``rvalid`` therefore rises at the
second ``axi_clk`` edge after the transfer's last handshake. A master that
takes each response at once can make a transfer of one kind every three
``axi_clk`` cycles.

The walker keeps a registered copy of ``PTCR`` and clears the process-table
cache two edges after a write changes bits 55:12 or 4:0, before any walk
that starts after the write response.

Resets
------

Each clock domain has its own reset, asserted asynchronously at its port
and synchronized by a two-flop wrapper, and every flop uses it as a
synchronous reset. Every valid bit, queue pointer, credit counter, walk state
and flag takes the reset directly, so one reset edge empties the lookup
pipeline (six stages), the command queues (four places) and the walker
engines, whatever they hold. Data flops behind a valid bit take none. SRAM
contents are kept, and all of them sit behind valid flops.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - the TLB, walk cache, process-table cache, every queue and walk, the registers and counters, the core side of the AXI exchange; an invalidation in progress gets no ``inv_done``
     - the AXI4-Lite slave, which answers with SLVERR and keeps its readies low while the core is in reset
   * - ``axi_rst_n`` alone
     - the AXI4-Lite slave and its request; a transfer accepted before the reset takes effect gets no response, and a write among them may or may not have been performed (a write counts as accepted at the first of its two handshakes)
     - translation, with its registers and configuration
   * - both
     - each domain as above; the exchange is cleared from both ends, and the slave's readies stay low until both are out of reset
     - 

The core reset reaches the levels in this order, counted in ``clk`` edges.
Edge 1 is the first edge at which the synchronizer's first stage samples the
new level of ``rst_n``. It comes one edge later when ``rst_n`` changes in
that stage's setup window, and the same counting holds for the release.

.. list-table:: Core reset timing
   :header-rows: 1

   * - Edge
     - Flop loaded
     - Effect at assertion
   * - 1
     - synchronizer, first stage
     - 
   * - 2
     - synchronizer, second stage
     - ``lk0_req_ready``, ``lk1_req_ready`` and ``inv_ready`` are loaded low at edge 3; the AXI slave samples this stage on its next edge
   * - 3
     - top distribution flops, the partitions' reset flops at the top, first register-file stage
     - the top's logic loads its reset values at edge 4; ``l2_rsp_ready`` is loaded low at edge 4
   * - 4
     - partition input flops, second register-file stage
     - partitions and register file load their reset values at edge 5

Each ready therefore falls one edge before the logic behind it enters reset,
so no port takes a transfer while that logic is in reset. At release the top
runs from edge 4, the partitions and the register file from edge 5. The
lookup and invalidation readies take their region's reset copy as well as
the synchronizer's second stage, so they rise at edge 4, as does
``l2_rsp_ready``, and a transfer at edge 5 is the first. The register file
takes its reset one flop later than the rest of the top because the AXI
slave samples the synchronizer only on ``axi_clk`` edges. Its readies fall
at the first ``axi_clk`` edge after edge 2, which is edge 3 or 4, and so
before the register file enters reset at edge 5. They also take the
register file's second stage, so at release they rise at the first
``axi_clk`` edge after edge 4, which is edge 5 or 6.

The AXI reset uses the same structure on ``axi_clk``: two synchronizer
flops and one distribution flop. The slave's readies are loaded low at
``axi_clk`` edge 3 and the slave loads its reset values at edge 4. At
release the slave runs from edge 4, and its readies rise at edge 4 unless
the core is still in reset.

The minimum length of each reset follows from what it must clear.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Requirement
     - Needs
   * - every flop of both levels loads its reset value
     - 1 cycle, plus 1 for the synchronizer
   * - the top is still in reset when the partitions' last outputs from before the reset arrive (edge 5)
     - top in reset from edge 4 to edge 5: 2 cycles
   * - the AXI slave sees the core reset on at least one ``axi_clk`` edge
     - 2 ``clk`` cycles
   * - lookup pipeline, command queues, walker engines
     - nothing more, since one reset edge empties them
   * - the L2 request handshake: ``l2_req_valid`` may be taken up to edge 5 (6 with the synchronizer), and the L2 side abandons only what it took while ``rst_n`` was asserted
     - 6 ``clk`` cycles
   * - AXI exchange, at ``axi_rst_n``: the slave holds its request low for one edge, and the register file clears its acknowledge within one ``clk`` edge
     - 1 ``axi_clk`` cycle, plus 1 for the synchronizer

``rst_n`` must therefore be asserted for at least 6 ``clk`` cycles and
``axi_rst_n`` for at least 2 ``axi_clk`` cycles. The first estimates of 32
``clk`` and 16 ``axi_clk`` cycles were longer than the block needs, and the
testbench uses the derived minimums.

The testbench must observe the following.

* No handshake on a port while the logic behind it is in reset, with the
  edges of the table above: lookup and invalidation readies low from edge 3
  after ``rst_n`` falls, ``l2_rsp_ready`` from edge 4, the AXI readies from
  the first ``axi_clk`` edge after edge 2, and each one edge later at most
  when the synchronizer misses the first edge.
* A lookup accepted before the core reset takes effect gets its response
  before the top enters reset or none at all.
* An AXI transfer that meets a core reset completes as :doc:`interface`,
  section Resets, states.
* The L2 side abandons every request of the block while ``rst_n`` is
  asserted. A response whose ``l2_rsp_id`` has no walk outstanding is
  accepted and dropped.
* An invalidation cut short by a core reset gets no ``inv_done``, since the
  reset has emptied every bank and the walk cache.
* An access in the first cycle in which each ready is high after a reset is
  served.

Floorplan
---------

The die is 452.5 by 214.1 um (96,893 um2), laid out as below (routed top of mmu_r16). The banks
form a 2 by 2 array between the front end on the west edge and the walker on the east edge.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Content
   * - front end (top)
     - 0 to 18.0
     - 0 to 214.1
     - lookup flops, arbitration, steering, response merge, return queues
   * - ``u_bank2``, R0
     - 18.0 to 178.0
     - 2.2 to 101.2
     - bank
   * - ``u_bank0``, MX
     - 18.0 to 178.0
     - 113.1 to 212.1
     - bank
   * - ``u_bank3``, R0
     - 190.0 to 350.0
     - 2.2 to 101.2
     - bank
   * - ``u_bank1``, MX
     - 190.0 to 350.0
     - 113.1 to 212.1
     - bank
   * - back end (top)
     - 350.0 to 362.0
     - 0 to 214.1
     - miss bus receivers, command bus drivers
   * - ``u_walker``, R0
     - 362.0 to 446.0
     - 2.2 to 150.2
     - walker
   * - control corner (top)
     - 362.0 to 452.5
     - 150.2 to 214.1
     - miss queue, invalidation sequencer, AXI4-Lite slave, registers, reset synchronizers
   * - port strip (top)
     - 446.0 to 452.5
     - 0 to 150.2
     - buffers of the L2 port

The channels between partitions are 12 um or just under (11.976 to 11.984 um on mmu_r16, rounded down to the
site grid): the central channel (y 101.2 to 113.1), the vertical channel between the bank columns
(x 178.0 to 190.0) and the back end (x 350.0 to 362.0). The west banks take their requests straight from
the front end. The east banks take theirs through the west half of the
central channel and the vertical channel (about 300 signals: request 83,
response 69 and ``slot_req`` for each bank). The east half of the central
channel carries the command bus (92 signals with its four valids) and the
west banks' miss buses and credits (86 each), about 265 in all. The
horizontal layers of a 12 um channel hold 89 tracks on M2 (two in each
0.27 um row), 250 on M4 (0.048 um) and 187 on M6 (0.064 um), 526 in all, or
about 395 after the global router's 25% adjustment. The two halves are
therefore planned at about 76% and 67% of the routable tracks.

.. list-table:: Top pins (mmu_r16)
   :header-rows: 1

   * - Side
     - Ports
     - Pins
   * - west
     - ``lk0_*``, ``lk1_*``
     - 358
   * - east
     - ``l2_*`` beside the walker's L2 flops, ``inv_*`` toward the control corner
     - 391
   * - north
     - ``rst_n``, ``clk`` and ``axi_clk`` above the vertical channel, ``axi_rst_n`` and ``s_axi_*`` above the control corner
     - 116
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, the pins of the bank chains below the west end of their bank column, of the walker's chains below the walker and of the top's chains below the front end
     - 60

The bank has its request, response and ``slot_req`` pins on its west edge
and its command, miss and credit pins on its east edge, grouped toward its
north end, with its clock and reset pins at the middle of its north edge.
Its test pins are at the south end of its west edge. The upper row is
mirrored about the x axis, so the pins of all four banks face the central
channel.

.. list-table:: Bank pins (bank_r12)
   :header-rows: 1

   * - Side
     - Ports
     - Pins
   * - west
     - ``req_*``, ``rsp_*`` and ``slot_req`` toward the north end, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` at the south end (y 1.980 to 4.572)
     - 163
   * - east
     - ``cmd_*`` and ``miss_*`` toward the north end
     - 175
   * - north
     - ``clk`` and ``rst_n`` at the middle
     - 2

Inside a bank the four macros stand in a row on the edge away from the
central channel, in two facing pairs. The SRAM pins are on the macro's west
edge, so the first macro of each pair is MY and the second R0, and their
pins face the 13 um channel between them, which holds the compare logic of
the two ways. Valid bits, pseudo-LRU state and the command queue sit between
the pairs, and the boundary flops in the 14.4 um band along the central
channel and at the west and east edges. The macros stand on the partition
edge because rows shorter than 14 um get no tap. The positions below are
in bank coordinates of the R0 orientation.

.. list-table:: Bank macros (bank_r12)
   :header-rows: 1

   * - Way
     - Orientation
     - x (um)
     - y (um)
   * - 0
     - MY
     - 10.540 to 27.260
     - 0.576 to 84.576
   * - 1
     - R0
     - 40.260 to 56.980
     - 0.576 to 84.576
   * - 2
     - MY
     - 96.980 to 113.700
     - 0.576 to 84.576
   * - 3
     - R0
     - 126.700 to 143.420
     - 0.576 to 84.576

Inside the walker the two walk cache macros are stacked at the south end of
its west side (x 0.540 to 33.790, y 0.576 to 47.376 and 50.352 to 97.152 in
walker_r8), MY so that their pins face the engines. The L2 flops sit on the
east edge next to the L2 pins. The walker's clock and reset pins are on its
west edge at the height of the central channel, where the top's tree
crosses the back end.

.. list-table:: Walker pins (walker_r8)
   :header-rows: 1

   * - Side
     - Ports
     - Pins
   * - west
     - ``rst_n`` and ``clk`` at the height of the central channel, ``wd_*`` above them toward the back end
     - 139
   * - east
     - ``l2_*``, centred, facing the top's L2 pins
     - 260
   * - north
     - ``ptcr_*``, ``walk_enable``, ``wr_*``, ``wi_*`` and ``ev_cas`` toward the control corner
     - 213
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, east of the macros
     - 14

Partitions route on M1 to M6, with their power grid up to M6. The top routes
signals on M1 to M7, with M7 running north and south over the partitions,
and M8 and M9 carry the top's power mesh.

Clock tree
----------

``clk`` enters on the north edge above the vertical channel. The top's tree
runs down the vertical channel to the centre of the die, along the central
channel to the clock pins of the four banks, across the back end to the
walker's pin, and to the top's own regions. The arrival window below is
set by the 595 ps insertion limit and the 100 ps skew limit, which the
registers of both levels must meet together.

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival at SS
     - Derivation
   * - any register of either clock, at either level
     - 400 to 500 ps
     - 450 ps plus or minus 50; the window is the 100 ps skew, and its end leaves 95 ps to the 595 ps limit
   * - partition clock pins
     - 140 to 170 ps, the same for all four banks and the walker
     - at most 170 ps, and at least 140 ps so that the shortest tree (260 ps) reaches the window
   * - partition trees, pin to register
     - 280 ps plus or minus 20
     - 
   * - top registers
     - 400 to 500 ps
     - delayed into the partitions' window

SRAM clock pins are balanced with the registers of their partition. The
far banks' pins and the walker's pin set the top tree's length, and the
near banks are delayed to match. ``axi_clk`` enters beside ``clk``, and its
tree is delayed at its root into the same window, because its registers
exchange data with ``clk`` registers every cycle.

The top's own ``clk`` registers are split by the plan's regions: the front end, the back end
column, the control corner and the channels. Each region has a tree of its own below a root
buffer at the centre of its registers, fed by a trunk of buffers that stand in the channels, and
each root is delayed until its registers' mean arrival is 450 ps. One tree over the whole die let
its branch points fall over the partitions and spread the top's registers over about 130 ps.

Budgets
-------

.. list-table:: Boundary and port budgets (SS)
   :header-rows: 1

   * - Boundary
     - Outside
     - Inside
   * - bank, every pin, first budget
     - 65% of the period, 722 ps
     - 389 ps
   * - walker, every pin but L2
     - 65% of the period, 722 ps
     - 389 ps
   * - walker, L2 pins
     - 650 ps: the top's 610 ps and 40 ps of top wire
     - 461 ps
   * - top, lookup ports
     - 445 ps
     - 666 ps
   * - top, L2 port
     - 610 ps
     - 501 ps
   * - top, invalidation port
     - 555 ps
     - 556 ps
   * - top, AXI4-Lite port, against ``axi_clk``
     - 1,100 ps
     - 1,122 ps

Every boundary and port pin sits on a flop, apart from ``l2_rsp_id``, so
the inside budgets carry only a flop, wire and a buffer. Budgets count from
the mean register arrival. The bank is rebudgeted once from flat timing with
extracted parasitics in all four placements, and each port's slack is
recorded in the four contexts before and after. The walker follows the same
rule in its one context.

.. list-table:: Other budgets
   :header-rows: 1

   * - Item
     - Budget
   * - setup
     - SS, 0.63 V, 100 C, 35 ps uncertainty
   * - hold
     - SS and FF, 8 ps uncertainty
   * - variation
     - 5% early and late on cells and nets, 10% on the SRAM macros, which have a typical view only
   * - static IR drop
     - 3% a rail: 2.0% in the top's mesh and 1.0% in each partition's grid, since the two add
   * - SRAM power for IR drop
     - 2.5 mW a ``fakeram_256x128`` (10 mW a bank), 3 mW a ``fakeram7_64x256`` (6 mW in the walker)
   * - SLVT
     - at most 32% of cells at each level and in all
   * - shift mode
     - 10 ns on both clocks

Partition sizing
----------------

A partition's area is its synthesized cell area, grown by 35% for scan, the
clock tree, hold buffers and repair, plus its macro area, at 54%
utilization::

   area = (cells x area_per_cell x 1.35 + macro_area) / 0.54

The first estimate takes 0.11 um2 a cell. It is recomputed from the first
synthesis, and the regions of `Floorplan`_ move with it.

.. list-table:: First estimate (corrected)
   :header-rows: 1

   * - Partition
     - Cells
     - Cell area x 1.35
     - Macro area
     - Area at 54%
     - Outline
   * - bank
     - 19,000
     - 2,822 um2
     - 5,618 um2 (4 x 16.72 x 84)
     - 15,629 um2
     - 160 x 99 um (15,840)
   * - walker
     - 22,000
     - 3,267 um2
     - 3,112 um2 (2 x 33.25 x 46.8)
     - 11,813 um2
     - 66 x 179 um (11,814)

.. list-table:: First synthesis
   :header-rows: 1

   * - Partition
     - Cells
     - Outline
     - Placed utilization
   * - bank
     - 16,857
     - 160 x 99 um, unchanged
     - 
   * - walker, four engines
     - 22,071
     - 84 x 148 um (12,432)
     - 50.7%

The bank's height is set by its macros (84 um, 0.576 um above the south
edge) and the 14.4 um band along the channel, and its width follows. The
walker keeps the area of the sizing formula, but is 148 um tall rather than 179, so that the control corner
above it holds the top's miss queue, invalidation sequencer and registers. The top's planned 11,000 cells needed
about 3,000 um2 at 54%. Its 33,565 cells of the first synthesis need about
9,200 um2, against 8,800 um2 in the front end, the back end and the control
corner, which were sized for their wiring.

Scan
----

Scan chains stay inside one partition and one clock domain, and each holds
at most 1,000 flops. A synchronizer's first stage is followed in its chain
by its second stage, and no chain ends on a first stage, so that stage
feeds nothing but the next flop. ``scan_in`` and ``scan_out`` carry one bit
for each chain.

.. list-table::
   :header-rows: 1

   * - Level and domain
     - Constant
     - Chains
     - Flops, first estimate
   * - each bank
     - ``BANK_SCAN_CHAINS``
     - 4
     - 2,800 (valid 1,024, pseudo-LRU 768, pipeline and command queue 1,000)
   * - walker
     - ``WALKER_SCAN_CHAINS``
     - 6
     - 3,700 with 8 engines, 4,500 with 12
   * - top, ``clk``
     - ``TOP_CLK_SCAN_CHAINS``
     - 6
     - 5,400 (miss queue 2,200, front end 1,600, back end, sequencer and registers 1,600)
   * - top, ``axi_clk``
     - ``TOP_AXI_SCAN_CHAINS``
     - 1
     - 150
   * - all
     - ``SCAN_CHAINS``
     - 29
     - 

The first synthesis gave the top's ``clk`` domain about 5,070 flops, more
than the 5,000 that five chains hold, so ``TOP_CLK_SCAN_CHAINS`` is 6.

Verification
------------

The specification and the Python reference model come before the RTL. The
reference model generates the cases in ``tests/cases``, which the
self-checking top-level testbench reads. The testbench is written from this
specification by someone other than the RTL's author. Its L2 model holds the
page tables, varies latency and order, couples its request ready to its
responses being taken, and abandons requests on ``rst_n``. Its runs are the
following.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - hits from both ports to their own banks while eight misses hold miss-queue entries, printing ``FIGURE lookups_per_kcycle`` (at least 2,000) and ``FIGURE hit_latency_cycles`` (at most 8), then mixed traffic for power activity and a counter check
   * - ``+test=directed``
     - the script that the reference model writes: register reset values and map, byte strobes, SLVERR, page sizes, R and C updates, permissions, faults, L2 read and swap errors, joined and separate misses, walk and counter enables, remapped tables under every kind of invalidation, ``PTCR`` changes
   * - ``+test=random +seed=1``
     - random lookups and invalidations on both ports with walks paused through ``CONTROL``, out-of-order L2 responses, long request backpressure, errors, failed swaps and responses with no walk outstanding, then a counter check
   * - ``+test=random +seed=4 +verilator+rand+reset+2``
     - the same with another seed and every flop starting from a random value
   * - ``+test=random +seed=6``
     - the same with a seed in which a ``CONTROL`` write and a read beside it end their responses in one cycle
   * - ``+test=resets,axi_sweep +seed=2``
     - each reset alone and both together at the minimum length in mid-traffic, with a register write and an invalidation in flight and an access in the first cycle after; then each kind of reset in each cycle of a register write and read, and SLVERR for a transfer taken before a core reset
   * - ``+test=resets +seed=5 +verilator+rand+reset+2``
     - the resets part with another seed, starting from random states
   * - ``+test=invalidate,review``
     - invalidation streams beside walks of another partition and of the same process, a leaf table flipped under a cached directory with lookups in each cycle around every kind of invalidation, then traffic with invalidations; then the cases of the protocol models (see below)
   * - ``+test=stress +seed=3``
     - both ports missing on new pages in every cycle against a slow L2, one port hitting in every cycle while joined misses end together, and long bursts of request ready low
   * - ``+test=ports``
     - fixed hit latency and order without contention, and the fetch port winning one bank conflict in three
   * - ``+test=walker,walk_cache_span``
     - page tables above 64 GB: the process-table cache (eight processes, a ``PTCR`` write alone, invalidations), L2 read counts of cold and warmed walks, walk-cache sweeps, compare-and-swap of R and C in the L2 image, the miss-queue join rule, ``inv_done`` held by a marked walk, and invalidation times beside walks of another partition; then two walks of one leaf table whose pages differ only below the pointer's span, in two rounds that leave the first pointer in either way of the upper walk-cache set, with the L2 reads of the walks that follow counted exactly
   * - ``+test=bank_state``
     - every set's pseudo-LRU order, hits and valid bits in all four banks, and for each set a fill that is the bank's last, cleared by an address invalidation, after which lookups must miss
   * - ``+test=walk_tables``
     - page tables of other shapes: a fourth-level directory that leaves a further table gives no translation, leaf-table pointers whose span leaves low prefix bits, a 1 GB address invalidation over leaf-table pointers, a process sweep beside another process's walk-cache probes, and walks of pages with effective page bit 32 set

A run may name several tests, separated by commas. Each starts from its own
power-up with the L2 model and the traffic settings at their defaults, so a
test behaves as in a run of its own. Sign-off takes at most twelve runs for
each design, which is why tests are paired. The top and the bank run the
first eleven runs and ``+test=bank_state``. The walker runs the first eleven
and ``+test=walk_tables``. Every run also checks
that a lookup of a resident translation hits and issues no L2 read. A fill
into a set that may be full can evict any other page that the set has held,
and the residency model counts it so. The response is compared with the
entry that was resident when the lookup was accepted, because a store's
refill can set C between the answer and the check.

The walker also has a testbench of its own, ``mmu_walker_tb``, which sign-off
runs beside the top-level testbench for ``mmu_walker``. It offers a walk
request in every cycle that ``wr_ready`` allows, which the miss queue never
does, against an L2 model with 1 to 30 cycles of latency and a page-table
image of every page size and of malformed entries. It checks the ready rule
of :doc:`partitions` (Walker) at each edge, one result with its own
``wr_id`` for each request, results at most every second cycle, ``wi_ready``
never high in two cycles in a row, the withdrawal of covered results, L2
identifiers never reused while outstanding, and each result's status and
entry against the image. ``+test=saturate`` runs plain traffic and
``+test=saturate,invalidate,errors +seed=2`` adds invalidations of every
kind, L2 errors, stray responses and long request backpressure.

The ``review`` test works four cases of the protocol models through the RTL
with a fixed L2 latency, so that each walk's reads are known.

.. list-table::
   :header-rows: 1

   * - Case
     - Set-up
     - Asserted
   * - join after the result was taken
     - a walk's result is taken while a process sweep of another partition holds the command bus, the leaf is remapped, and an equal miss arrives
     - the miss walks for itself (exactly 1 L2 read) and returns the new translation, while the first walk is still unanswered
   * - restart and the process-table cache
     - the process-table entry is changed to a new root, and a process invalidation, then an all-invalidation, marks the walk while its leaf read is outstanding
     - exactly 7 L2 reads (the dropped leaf, the partition and process entries, four levels of the new tree) and the new translation
   * - results in a return queue
     - four equal misses end while the load-store port hits in every cycle, and a 4 KB invalidation of the remapped page follows the answer to the leaf read by 2 to 13 cycles
     - no old translation after the cycle of ``inv_done``, and at least one offset at which an old result was still on its way at the acceptance
   * - valid bits after ``INV_SET``
     - lookups of a resident page in every cycle while it is remapped and invalidated, eight times
     - the old translation is seen before the clear and never after the cycle of ``inv_done``

Each assertion was seen to fail on a copy of the RTL without the rule: joins
open until the entry frees, the cache entry cleared 200 cycles after the
marking, ``inv_done`` without the return credits, and the bank's clear
bypasses in B1 and B2 removed with a sequencer count of one cycle. In this
RTL a restarted walk's process-table lookup waits until the walk-cache sweep
of a process or all-invalidation has passed, and the bank applies a B3 clear
to the lookups in B1 and B2, so the margins that the models needed are not
reached and the runs check the outcome only.

Coverage must reach 90% of lines and branches, and the testbench must catch
the mutants that sign-off draws. Parity and multiple-hit handling cannot be
reached from the ports, because the block writes every SRAM itself. They
are proved on ``mmu_bank`` by ``make proof`` (SymbiYosys with Yices), with
the read word of every SRAM free in every cycle and the command bus held to
its credit and fill rules. For every lookup the proof checks that a parity
error in any valid way of the set, or a match in more than one way, gives a
miss with cause 2 or 3, parity first, that exactly those ways are cleared at
the B3 edge and no other valid bit, apart from a way that a fill wrote after
the lookup's read, and that a hit returns its one matching entry unchanged
after its parity check. The properties hold by k-induction with no depth
bound, a cover run reaches each outcome within 13 cycles of reset, and a copy
of the bank whose hit ignores parity must fail the proof. Resets after the
first, the command operations, the pseudo-LRU state and the error record of
the top are outside the proof. The project's
own scripts cover a scan shift simulation through every chain, a four-state
simulation in Icarus in which no control output is unknown after reset,
flat timing across the hierarchy in all four bank placements, the SLVT
share, utilization, channel widths, pin sides and macro orientation.

The RTL is frozen at commit af04adb, the first commit from which both
partitions were routed and at which the bench reached its coverage. A later change to the
RTL needs a reason from a report, a review or a failing test, and its commit
gives that reason.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocol before its RTL (``make model``). Each
property is checked in every reachable state, and each rule of the design
that the models exercise can be switched off to show the failure it
prevents.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
   * - ``protocol.m``: miss, walk, fill, respond, invalidation and ``inv_done`` messages
     - two requesters, two engines, one page in one set of two ways, one page-table change at the root, a directory or the leaf, any number of invalidations
     - 6,179,023
     - 110 s
   * - ``bank_pipeline.m``: bank pipeline cycle by cycle
     - three pages in one set of two ways, a second set that only a sweep visits, two command places, one invalidation of either kind
     - 20,299,732
     - 147 s

Both check that no response after ``inv_done`` carries a covered old
translation and that no set holds a page twice. The message model also
checks that every message finds its receiver in a state that expects it,
that every request is answered once with its own tag and every invalidation
completes (reachable from every state), and that no walk restarts twice. The
pipeline model also checks command queue overflow, that a fill never writes
before its way is chosen, and that a command waits at most seven cycles for
its slot. Order is structural in the pipeline model, since every stage holds
one operation. ``make model-variants`` switches each rule off in turn and
requires the failure listed below.

.. list-table:: Cases found and rules decided
   :header-rows: 1

   * - Case shown with the rule switched off
     - Rule
   * - A miss joins a walk whose result was taken before the invalidation. Its respond goes behind the invalidation command and returns the old translation after ``inv_done``.
     - A walk is open for joining only until its result is taken.
   * - A walk finishes from old entries, the invalidation is accepted, and the back end then takes the result and fills it behind the invalidation command.
     - A finished walk whose result has not been sent counts as in flight and is marked.
   * - A walk marked while its directory read is outstanding restarts at once, sends its root read under the same identifier, and takes the directory entry as the root.
     - A marked walk waits for its outstanding response and drops it before it restarts.
   * - After a process invalidation a restarted walk hits the old process-table cache entry.
     - The matching process-table cache entries are cleared on the edge that marks the walks.
   * - A walk restarted by an invalidation hits the walk-cache entry that the invalidation is about to remove.
     - Walk-cache hits of the invalidated IDs are misses until the walk cache has finished (Invalidation).
   * - A walk result ahead of the invalidation waits in the return queue and leaves after ``inv_done``.
     - ``inv_done`` waits for the results that were in the return queues when the banks finished.
   * - A second invalidation marks a walk that the first one restarted.
     - ``inv_ready`` stays low while ``wi_hold`` is high.
   * - A lookup reads the valid bits in B1 one cycle after an ``INV_SET`` slot and hits the old entry, which leaves F3 five edges after the slot.
     - The sequencer counts a bank finished three cycles after the last credit, not two.
   * - ``FILL1`` reaches a slot before its ``FILL0`` has chosen the way.
     - ``FILL1`` waits for the cycle that starts at its ``FILL0``'s B3 edge.

With the sweep rule of `Bank`_ switched off, the pipeline model still finds
no stale response after ``inv_done``. The rule is kept for the shorter
window in which a sweep serves covered entries, not for the guarantee.

Other points were decided while writing the models. The completion
guarantee covers every response after ``inv_done``, including those of
lookups accepted before it, since a first-level TLB would otherwise install
an old translation after its own invalidation. The valid bits stay read in
B1, and the sequencer's three cycles cover the lookups that read them before
a clear, which costs two cycles of ``inv_done`` latency instead of a valid
read in B2. The walker takes an invalidation on one edge, which marks walks,
clears the process-table cache and splits the walk results into those before
and after it. A walk's L2 identifier is its engine number, which is why a
marked walk waits for its outstanding response before it reads again.

The message model leaves out resets, faults and machine checks, parity
errors, other processes and partitions (every walk is in the scope of the
invalidation), more than one set or bank, and the credit counts, since each
requester has one lookup outstanding. The pipeline model leaves out the
ports' return queues (the message model covers them), R and C, parity, and
the process and partition IDs, since every page belongs to one process. Its
command queue has two places instead of four, and the back end's command
flop and the bank's input flop are one stage, which shortens the credit
loop by one cycle.
