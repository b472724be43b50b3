Design review
=============

Each row is a failing case shown against the specification, by two reviews against
the requirements and by the two Murphi models of :doc:`spec` (section
Protocol models), with what the design does about it and the test or run that
covers it. Bench tests are named by their ``+test`` argument, as listed in
:doc:`spec`, section Verification, where some runs pair two tests.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - One port hits every cycle while a walk with four joined misses ends in an idle bank. Five results reach the four-entry return queue and one is lost.
     - serious
     - Four return credits for each port, and no lookup of the port enters F2 in one cycle of four while its return queue is not empty.
     - bench run stress (one port hitting in every cycle while four joined misses on a new page of bank 3 end together)
   * - ``l2_rsp_ready`` followed ``l2_req_ready``, so an L2 whose request ready waits for its responses to be taken stops both sides.
     - serious
     - ``l2_rsp_ready`` is high whenever the walker is out of reset, and an engine keeps its next request while the request flop is busy.
     - bench runs stress (long bursts of request ready low with responses waiting) and random
   * - After a core reset a new walk reuses an identifier and takes a response to a read from before the reset.
     - serious
     - The L2 side abandons the block's requests while ``rst_n`` is asserted, responses with no walk outstanding are dropped, and an invalidation cut by the reset gets no ``inv_done``.
     - bench runs resets, both seeds (core resets in mid-traffic with an invalidation in flight and responses that no request owns)
   * - The AXI4-Lite port accepted transfers while the register file was in reset.
     - serious
     - The readies stay low while the core is in reset, and a transfer that the slave has not answered when it sees the reset gets SLVERR.
     - bench runs axi_sweep (each reset in each cycle of a register write and read) and resets
   * - A stream of address invalidations from another partition restarted every walk, for about 20,000 cycles.
     - serious
     - A walk is marked only when its partition ID matches, and for process and address invalidations its process ID too.
     - bench run invalidate (address invalidations of partition 1 beside walks of partition 2, each walk bounded to 1,500 cycles)
   * - A load joined a store's walk on a copy-on-write page and got a permission fault, and a store that joined a load's walk got C clear.
     - serious
     - A miss joins only when page, process ID, partition ID, access type and privilege all match.
     - bench run directed (joined and separate misses)
   * - With eight walks queued, a 16-entry miss queue left credits for 1.33 lookups a cycle even when every lookup hit.
     - serious
     - A 24-entry queue with six entries reserved for each port.
     - bench run workload (hits from both ports while eight misses wait, printed as ``FIGURE lookups_per_kcycle``)
   * - One walk-cache probe read one set for every level, so a 16 MB region competed for four ways.
     - minor
     - Two macros read at different addresses, each 64 sets of two ways, with installs as a read before the write.
     - bench run walker (L2 reads counted for each walk: 6 for a cold walk, 1 in a warmed leaf table, 2 in a warmed 1 GB region)
   * - With a 250 ps cap on the top's registers and 400 to 450 ps in the banks, flat skew was 130 to 200 ps while both levels met their own budgets.
     - serious
     - One arrival window for every register of both levels and both clocks, 450 ps plus or minus 50, with partition pins at most 170 ps and trees of 280 ps plus or minus 20.
     - the project's flat clock script at SS and FF after routing
   * - A command bus for each west bank and two miss buses put about 462 signals into the east half of the central channel.
     - serious
     - One command bus for all four banks with a valid for each, 64 bits of data and fills in two beats, about 265 signals.
     - top global-route congestion report and the channel count in the run record
   * - 20% area growth was below the 21 to 40% seen for scan, clock tree, hold and repair, so a bank would reach 57% utilization.
     - minor
     - 35% growth, giving a bank of 160 by 99 um and a die of about 430 by 214 um.
     - the project's utilization script on each partition's final layout
   * - Address invalidations did not reach the walk cache.
     - serious
     - An address invalidation removes walk-cache entries for the page as well.
     - bench runs invalidate (a leaf table flipped under a cached directory, then 2 MB and 1 GB address invalidations) and directed (2 MB and 4 KB leaf tables remapped, then an address invalidation)
   * - The walker's next-level step was estimated at 1,000 to 1,060 ps at SS with the engine select in its cycle.
     - risk
     - The engine context is selected by ``l2_rsp_id`` on the edge that captures the response, and the step may use LVT and SLVT cells within the 32% share.
     - placed timing of the walker at SS in the first trial netlist

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - No invalidation cleared the process-table cache, so a changed root stayed in use.
     - serious
     - Process, partition and all-invalidations clear the matching entries, and a change of ``PTCR`` clears them all.
     - make model, bench run directed (process-table root change and a process invalidation), bench run walker (a ``PTCR`` write alone clears the cache, one that changes no used field keeps it)
   * - A walk that started during an invalidation used a walk-cache entry about to be removed and filled a set that the sweep had passed.
     - serious
     - A walk-cache hit of the invalidated IDs is a miss until the walk cache has finished (specification, Invalidation).
     - make model, bench run invalidate (lookups starting in each cycle around an invalidation over a flipped leaf table)
   * - A stream of address invalidations restarted one walk forever.
     - serious
     - ``inv_ready`` stays low while a walk restarted by an invalidation has not completed, so a walk restarts at most once.
     - make model, bench run invalidate (address invalidations of the walking process beside its walks, each bounded to 3,000 cycles)
   * - An address invalidation of a large page left walk-cache entries for smaller regions inside it.
     - serious
     - Every walk-cache entry whose range overlaps the page is removed.
     - bench run invalidate (1 GB address invalidations over a cached directory of a 2 MB region whose leaf table was flipped)
   * - Misses between a bank and the queue were counted neither as lookups nor as entries, so the queue could overflow.
     - serious
     - The front end keeps entry credits, taken at F2 and returned by a hit at F3 or by a miss when its entry frees.
     - bench runs stress (both ports missing on new pages in every cycle with a slow L2) and workload (eight misses held while both ports hit)
   * - A corrupted entry or a page held in two ways cannot be made from the ports, because the block writes every SRAM itself, so a hit on a corrupted entry would pass every bench run.
     - serious
     - The bank clears the ways with a parity error and every matching way at the B3 edge and answers a miss with cause 2 or 3, never a hit.
     - make proof (k-induction on ``mmu_bank`` with free SRAM read data; a bank whose hit ignores parity fails at cycle 10)
   * - A resident translation was reported as walked once its set had held more than four pages, because the residency model counted a refill of an earlier page as no eviction.
     - bench fault
     - A fill into a set that may be full counts every other page of the set as possibly evicted.
     - every run's residency check, bench run bank_state
   * - A background read of ``CONTROL`` was reported wrong when its response and that of a write to ``CONTROL`` ended in one cycle, because the bench recorded the write only once it saw the write's response.
     - bench fault
     - The bench accepts the value from before or after a write whose response had not been seen when the read was issued.
     - bench run random with seed 6
   * - A cleared way could come back valid after the bank's last fill into its set.
     - serious
     - None needed; the bank keeps the way invalid.
     - bench run bank_state (a last fill in each of the 256 sets of all four banks, cleared by a 64 KB address invalidation)
   * - A 1 GB address invalidation left leaf-table pointers of the walk cache whose prefix differed within its range.
     - serious
     - None needed; every walk-cache entry inside the range is removed.
     - bench run walk_tables (four reads after invalidating at a page differing in effective page bit 15)
   * - A process sweep beside walk-cache probes of another process could skip rows.
     - serious
     - None needed; the sweep visits every row.
     - bench run walk_tables (64 rows warmed, every region walks in full afterwards)

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A miss joins a walk whose result the back end took before the invalidation. Its respond goes behind the invalidation and returns the old translation after ``inv_done``.
     - serious
     - A walk is open for joining only until its result is taken.
     - make model, bench test review (an equal miss while the taken result waits behind a sweep makes its own leaf read and returns the remapped translation)
   * - A walk finished from old entries is taken after the invalidation was accepted, and its fill lands behind the invalidation.
     - serious
     - A finished walk whose result has not been sent counts as in flight and is marked.
     - make model, bench run invalidate (lookups starting in each cycle around an invalidation over a flipped leaf table)
   * - A walk marked while a read is outstanding restarts at once, sends a read under the same identifier and takes the old response as its answer.
     - serious
     - A marked walk waits for its outstanding response and drops it before it restarts.
     - make model, bench run invalidate (walks marked by invalidation streams with L2 latency up to 30 cycles, and the L2 model rejecting an identifier reused while outstanding)
   * - A walk that restarts after a process invalidation hits the old process-table cache entry when the entry is cleared later than the marking.
     - serious
     - Matching process-table cache entries are cleared on the edge that marks the walks.
     - make model, bench test review (a walk marked by a process and by an all-invalidation after a root change reads the new root, 7 L2 reads)
   * - A walk result sent before the invalidation waits in a return queue behind hits and leaves after ``inv_done``.
     - serious
     - ``inv_done`` waits for the results that were in the return queues when the banks finished.
     - make model, bench test review (four joined results behind hits in every cycle, a 4 KB invalidation at twelve offsets)
   * - A lookup reads the valid bits in B1 just after an ``INV_SET`` slot, hits the old entry and reaches F3 five edges after the slot, after an ``inv_done`` counted two cycles from the credit.
     - serious
     - The sequencer counts a bank finished three cycles after its last invalidation credit.
     - make model, bench test review (lookups of the page in every cycle around a 4 KB invalidation; the bank's B2 bypass already turns them into misses)
   * - ``FILL1`` takes a slot before its ``FILL0`` has chosen the way.
     - serious
     - ``FILL1`` waits for the cycle that starts at its ``FILL0``'s B3 edge.
     - make model, bench runs directed and random (every fill, with later hits checked against the reference walk)
   * - With the sweep rule switched off, no stale response follows ``inv_done``.
     - none
     - The rule is kept to shorten the window in which a sweep serves covered entries, not for the guarantee.
     - make model
