Interface
=========

Pumlumon-MMU is seen from outside through two lookup ports, one L2 port,
one invalidation port and one AXI4-Lite register port. All ports but the
registers are synchronous to ``clk``. The register port is synchronous to
``axi_clk``, which is ``clk`` divided by two outside the block and rises with
every second rising edge of ``clk``. Every output comes from a flop and every
input is first captured in a flop.

A transfer on a valid/ready pair takes place at a rising edge where both are
high. Once valid is raised it stays high, with its data unchanged, until that
edge. Ready may fall at any time.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``axi_clk``
     - in
     - 1
     - register clock, 2.222 ns, rising with every second ``clk`` rise
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous assertion, active low
   * - ``axi_rst_n``
     - in
     - 1
     - register port reset, asynchronous assertion, active low
   * - ``lk0_req_valid``, ``lk0_req_ready``
     - in, out
     - 1, 1
     - fetch lookup request handshake
   * - ``lk0_req_data``
     - in
     - 96
     - lookup request, see `Lookup request`_
   * - ``lk0_rsp_valid``
     - out
     - 1
     - lookup response, one cycle, no ready
   * - ``lk0_rsp_data``
     - out
     - 80
     - lookup response, see `Lookup response`_
   * - ``lk1_*``
     - 
     - 
     - load-store lookup port, the same as ``lk0_*``
   * - ``l2_req_valid``, ``l2_req_ready``
     - out, in
     - 1, 1
     - L2 request handshake
   * - ``l2_req_op``
     - out
     - 2
     - 0 read, 1 compare-and-swap
   * - ``l2_req_id``
     - out
     - 4
     - request identifier, returned with the response
   * - ``l2_req_addr``
     - out
     - 53
     - real address bits 55:3 of a 64-bit word
   * - ``l2_req_cmp``, ``l2_req_swap``
     - out
     - 64, 64
     - compare and swap values of a compare-and-swap; of no meaning for a read, and free to change while a read waits for ``l2_req_ready``
   * - ``l2_rsp_valid``, ``l2_rsp_ready``
     - in, out
     - 1, 1
     - L2 response handshake
   * - ``l2_rsp_id``
     - in
     - 4
     - identifier of the request answered
   * - ``l2_rsp_data``
     - in
     - 64
     - the word read; for a compare-and-swap, the word before the operation
   * - ``l2_rsp_err``
     - in
     - 1
     - the access failed; the data is not used
   * - ``inv_valid``, ``inv_ready``
     - in, out
     - 1, 1
     - invalidation handshake
   * - ``inv_data``
     - in
     - 128
     - invalidation, see `Invalidation`_
   * - ``inv_done``
     - out
     - 1
     - one-cycle pulse when an accepted invalidation is complete
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, with ``awprot`` and ``arprot`` (ignored)
   * - ``test_mode``
     - in
     - 1
     - high in scan shift, low in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - one bit for each scan chain

Lookup request
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``epn``
     - effective page number, effective address bits 51:12
   * - 59:40
     - ``pid``
     - process ID
   * - 71:60
     - ``lpid``
     - partition ID
   * - 77:72
     - ``tag``
     - requester tag, returned in the response
   * - 79:78
     - ``acc``
     - access type: 0 load, 1 store, 2 fetch; 3 is treated as a load
   * - 80
     - ``priv``
     - 1 for a supervisor access, 0 for a user access
   * - 95:81
     - 
     - reserved, ignored

Effective address bits 13:12 select the bank and bits 21:14 the set within
the bank.

Lookup response
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``tag``
     - the request's tag
   * - 49:6
     - ``rpn``
     - real page number of the 4 KB piece that holds the address, real address bits 55:12
   * - 51:50
     - ``size``
     - page size: 0 4 KB, 1 64 KB, 2 2 MB, 3 1 GB
   * - 55:52
     - ``perm``
     - permissions of the page: bit 0 execute, bit 1 write, bit 2 read, bit 3 supervisor only
   * - 56
     - ``ref``
     - reference bit of the page-table entry, after any update by this block
   * - 57
     - ``chg``
     - change bit of the page-table entry, after any update by this block
   * - 63:58
     - ``att``
     - storage attributes, copied from the leaf entry
   * - 65:64
     - ``status``
     - 0 translated, 1 no translation, 2 permission, 3 machine check
   * - 79:66
     - 
     - zero

For every status but translated, bits 63:6 are zero. Every accepted request
gets exactly one response, unless a core reset takes effect first (see
`Resets`_). The port output flop of a hit loads on
the sixth rising edge after the handshake edge, so with the cycle in which
valid and ready are both high counted as cycle 0, ``lk*_rsp_valid`` is high
in cycle 7 when the request did not wait in the port's input buffer. Hits of one port return
in the order of their requests. A request that misses returns later, out of
order, and is matched by its tag. The block does not require tags to be
unique.

A lookup hits when an entry in its set matches ``epn`` bits 39:10, ``pid``
and ``lpid`` and allows the access: read for a load, write and ``chg`` set
for a store, execute for a fetch, and a supervisor access for a supervisor-only
page. Anything else is handled as a miss and walks the page tables.

Page tables
-----------

The tables are read from real memory through the L2 port, one 64-bit
word at a time. Addresses are formed by OR, so each table must be aligned
to its own size and to at least 256 bytes.

.. list-table:: ``PTCR``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 55:12
     - ``patb``
     - partition table base, real address bits 55:12
   * - 4:0
     - ``pats``
     - the partition table holds 2\ :sup:`pats` entries

The partition-table entry of ``lpid`` is at ``patb * 4096 | lpid * 8``. It has
``valid`` in bit 63, the process table base ``prtb`` in bits 55:12 and the
size ``prts`` in bits 4:0. The process-table entry of ``pid`` is at
``prtb * 4096 | pid * 8``. It has ``valid`` in bit 63, the root table base
``rtb`` (real address bits 55:8) in bits 55:8, and the root size ``rpds`` in
bits 4:0. An ``lpid`` of 2\ :sup:`pats` or more, or a ``pid`` of
2\ :sup:`prts` or more, gives no translation without a read.

The walk starts with 52 untranslated bits. At each level with table base
``base`` and size ``n``, the index is the next ``n`` effective-address bits
below those already used, and the entry is at ``base * 256 | index * 8``.
A level is malformed, and gives no translation without a read, when ``n``
is zero or leaves fewer than 12 untranslated bits. At most four levels are
read.

.. list-table:: Directory and leaf entries
   :header-rows: 1

   * - Bits
     - Directory entry
     - Leaf entry
   * - 63
     - ``valid``
     - ``valid``
   * - 62
     - ``leaf`` = 0
     - ``leaf`` = 1
   * - 61:56
     - 
     - ``att``
   * - 55:12
     - ``nlb`` bits 55:12
     - ``rpn``
   * - 11:8
     - ``nlb`` bits 11:8
     - bit 8 ``ref``
   * - 7
     - 
     - ``chg``
   * - 4:0
     - ``nls``, next-level size
     - bits 3:0 ``perm``

Walks ignore the bits of ``PTCR`` and of the entries that this section does
not name, although ``PTCR_LO`` and ``PTCR_HI`` keep every bit written. An
entry with ``valid`` clear gives no translation, and so does a directory
entry at the fourth level. A leaf's page size is 2 to the power of the
untranslated bits left, and must be 4 KB, 64 KB, 2 MB or 1 GB, otherwise it
gives no translation. The bits of ``rpn`` below the page size are ignored,
and the response carries the real page number of the 4 KB piece.

A leaf of one of these sizes whose ``perm`` refuses the access gives the
permission status and is not updated. Otherwise, when ``ref`` is clear, or
``chg`` is clear and the access is a store, the block sends a compare-and-swap
of the leaf's word with ``l2_req_cmp`` equal to the word read and
``l2_req_swap`` equal to it with ``ref`` set, and ``chg`` set for a store. The
swap succeeded when the returned word equals ``l2_req_cmp``. After a failed
swap the leaf is read again and checked again. A response with ``l2_rsp_err``
ends the walk with the machine check status.

L2 port
-------

``l2_rsp_ready`` is high in every cycle in which the block is out of reset,
whatever ``l2_req_ready`` does. A request is outstanding from the edge after
its handshake until its response is taken. A response whose ``l2_rsp_id`` has
no request outstanding is accepted and dropped. While ``rst_n`` is asserted,
the L2 side must abandon every request of this block, so that no response to
a request made before a core reset arrives after it. The L2 side may answer
requests in any order.

Invalidation
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``kind``
     - 0 address, 1 process, 2 partition, 3 all
   * - 3:2
     - ``size``
     - page size of an address invalidation, coded as in the response
   * - 43:4
     - ``epn``
     - effective page number of an address invalidation
   * - 63:44
     - ``pid``
     - process ID, for address and process invalidations
   * - 75:64
     - ``lpid``
     - partition ID, for every kind but all
   * - 127:76
     - 
     - reserved, ignored

An address invalidation covers the translations of ``lpid`` and ``pid`` for
the addresses in the range of ``size`` bytes that holds ``epn``, aligned to
its size. A translation of a larger page is covered only for the addresses in
that range. An address invalidation smaller than 1 GB also removes each cached
4 KB piece of a 1 GB translation of its IDs in the same 1 GB region whose
address bits 21:12 equal those of an address in its range. A process
invalidation covers the translations of ``lpid`` and ``pid``, a partition
invalidation those of ``lpid``, and an all-invalidation every translation.
Each also removes the walk-cache entries above those translations. For an
address invalidation these are the walk-cache entries of its IDs whose range
overlaps its own. Cached partition- and process-table entries are removed by
process, partition and all-invalidations, and not by address invalidations, so
software sends one of those kinds after changing such an entry. Software that
changes a directory or leaf entry in place must invalidate it with at least
the page's size.

One invalidation is accepted at a time. ``inv_ready`` is low from the
acceptance until the cycle of its ``inv_done``, in which it can already be
high. After ``inv_done`` it stays low while a walk that an invalidation
restarted has not finished, so a stream of invalidations cannot restart one
walk twice.

No response seen after the cycle of ``inv_done`` carries a translation that
the invalidation covers, unless it was read from the page tables after the
invalidation was accepted. This holds for lookups accepted before the
invalidation too. A response seen between acceptance and ``inv_done`` may
carry the old or the new translation.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses, and address bits 1:0
are ignored. ``wstrb`` selects the bytes written. Bits not listed read as
zero and ignore writes. A write to a read-only register gets OKAY and
changes nothing. A read or write of an address not listed gets the SLVERR
response, and a read returns zero with it. Counters are cleared by the core
reset and by any write, whatever its data and strobes, and stop at their
maximum. A read and a write held together are served in turn, so a read
issued before a write's response can return the value from before that
write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4d4d01nn
     - 31:16 part 0x4d4d, 15:8 version 1, 7:0 ``WALK_ENGINES``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - 0 walk enable (misses wait while clear), 1 counter enable
   * - 0x008
     - ``PTCR_LO``
     - RW
     - 0
     - ``PTCR`` bits 31:0
   * - 0x00c
     - ``PTCR_HI``
     - RW
     - 0
     - ``PTCR`` bits 63:32
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - 0 invalidation busy, 1 a walk is open, 12:8 miss queue entries in use
   * - 0x014
     - ``ERR_STATUS``
     - RW1C
     - 0
     - 0 parity error, 1 multiple hit, 2 L2 error
   * - 0x018
     - ``ERR_EPN_LO``
     - RO
     - 0
     - ``epn`` bits 31:0 of the first error recorded in ``ERR_STATUS``
   * - 0x01c
     - ``ERR_EPN_HI``
     - RO
     - 0
     - 7:0 ``epn`` bits 39:32 of that error
   * - 0x020
     - ``CNT_LOOKUP0``
     - RW
     - 0
     - lookups accepted on the fetch port
   * - 0x024
     - ``CNT_LOOKUP1``
     - RW
     - 0
     - lookups accepted on the load-store port
   * - 0x028
     - ``CNT_HIT``
     - RW
     - 0
     - lookups that hit
   * - 0x02c
     - ``CNT_MISS``
     - RW
     - 0
     - lookups that missed
   * - 0x030
     - ``CNT_WALK``
     - RW
     - 0
     - walks started, not counting restarts after an invalidation
   * - 0x034
     - ``CNT_FAULT``
     - RW
     - 0
     - walks that ended with a status other than translated, not counting a result that an invalidation discarded by restarting the walk
   * - 0x038
     - ``CNT_CAS``
     - RW
     - 0
     - compare-and-swap requests sent
   * - 0x03c
     - ``CNT_INV``
     - RW
     - 0
     - invalidations completed

``STATUS`` bit 1 is high while a walk is open. A walk opens when a miss that
can join no open walk asks for one, and it stays open until its result is
taken, also while ``CONTROL`` bit 0 holds it back. A miss that would open a
walk while the bit is clear opens none until the bit is set again, and until
then only bits 12:8 count it.

``ERR_STATUS`` bit 2 is set when a walk ends with the machine check status,
before any of its responses is seen. An L2 error is not recorded when an
invalidation restarts the walk that saw it. The error address registers
keep the first error while any bit of ``ERR_STATUS`` is set. For an L2 error
they hold the ``epn`` of the walk's first miss. When errors are recorded in
the same cycle, they take the page of a lookup's error before that of a
walk, and of the lower-numbered bank first.

A write to ``PTCR_LO`` or ``PTCR_HI`` takes effect for walks that start after
its write response. A write that changes ``PTCR`` bits 55:12 or 4:0 clears
the process-table cache. Walks in flight are not restarted, so a change of
``PTCR`` must be followed by an all-invalidation.

Resets
------

``rst_n`` and ``axi_rst_n`` are asserted asynchronously and released at any
time, in either order. Their minimum lengths, the edges at which each ready
falls and rises, and what each reset clears are given in :doc:`spec`,
section Resets. No port takes a transfer while the logic behind it is in
reset. A lookup or invalidation taken in the first edges of a core reset,
before the reset reaches the logic, is dropped without a response. While the
core is in reset the AXI4-Lite readies stay low. An AXI transfer that the
slave has not answered before the first ``axi_clk`` edge after edge 2 of the
core reset timing in :doc:`spec` completes with SLVERR (a read returns zero
with it) and has no effect after the reset, and one answered earlier keeps
its response. A write counts as taken at its first handshake, so a write
whose other handshake follows the reset completes in the same way.
