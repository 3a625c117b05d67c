Mysid-GC interface
==================

This document defines everything that is visible at the ports of ``mysid_gc``
and in its registers. A testbench can be written from it alone. Sizes, clocks
and the internal design are in the Mysid-GC specification.

All multi-byte fields are little-endian. Bit 0 of a bus is its least
significant bit, and byte *k* of a 256-bit beat is ``tdata[8k+7:8k]``.

Ports
-----

Every output comes from a flip-flop. Every input is sampled on the rising
edge of its clock, and data and valid inputs go straight into flip-flops. The
ready inputs (``pg_tready``, ``idx_req_ready``, ``axil_bready`` and
``axil_rready``) and the AXI4-Lite valid inputs also steer the enables of the
registers that their transfer loads on that edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 833 ps (1.2 GHz grade) or 941 ps (1.0625 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lite_phase``
     - in
     - 1
     - ``clk``
     - Phase of the AXI4-Lite clock (see Clocks)
   * - ``rd_tdata``, ``rd_tvalid``, ``rd_tready``, ``rd_tlast``, ``rd_tuser``
     - in, in, out, in, in
     - 256, 1, 1, 1, 19
     - ``clk``
     - Victim page stream (AXI4-Stream slave). ``rd_tuser`` is the victim
       page number
   * - ``pg_tdata``, ``pg_tvalid``, ``pg_tready``, ``pg_tlast``, ``pg_tuser``
     - out, out, in, out, out
     - 256, 1, 1, 1, 4
     - ``clk``
     - Output page stream (AXI4-Stream master). ``pg_tuser`` is the page tag
   * - ``idx_req_data``, ``idx_req_valid``, ``idx_req_ready``
     - out, out, in
     - 128, 1, 1
     - ``clk``
     - Index requests
   * - ``idx_rsp_data``, ``idx_rsp_valid``, ``idx_rsp_ready``
     - in, in, out
     - 128, 1, 1
     - ``clk``
     - Index responses
   * - ``ovw_valid``, ``ovw_hash``
     - in
     - 1, 64
     - ``clk``
     - Host-overwrite notification, no back-pressure
   * - ``pgm_valid``, ``pgm_tag``, ``pgm_page``
     - in
     - 1, 4, 19
     - ``clk``
     - Program confirm, no back-pressure
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     -
     - 12-bit address, 32-bit data
     - ``clk_lite``
     - AXI4-Lite slave (``awaddr``, ``awvalid``, ``awready``, ``wdata``,
       ``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
       ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``,
       ``rvalid``, ``rready``). There are no protection signals
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and test mode. Both are 0 in functional use. With
       ``test_mode`` 1 and ``scan_en`` 0 (capture) the block runs as in
       functional use, except that ``rst_n`` and ``trst_n`` bypass their
       synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``, ``tck``
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``tck``. In the RTL,
       ``scan_out`` reads 0
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1
     - ``tck``
     - Test access port, as IEEE 1149.1 except for the synchronized
       ``trst_n`` (see Resets). ``tdo`` changes on the falling edge of
       ``tck``, and falls at once with ``trst_n``

Clocks
------

``clk`` runs at 833 ps in the 1.2 GHz grade and at 941 ps in the 1.0625 GHz
grade. ``clk_lite`` is made inside the block from ``clk`` by a clock gate
that passes every second rising edge, so it has twice the period (1666 or
1882 ps) and is synchronous to ``clk``. Behaviour at the ports is the same
cycle by cycle in both grades. The AXI4-Lite master runs on a clock
of the same period from the controller's divider, and the block takes its
phase from ``lite_phase``.

``lite_phase`` must be high in every clock cycle of ``clk`` that ends at a
rising edge of the master's AXI4-Lite clock, and low in the other cycles. The
block registers it and aligns its divider within three ``clk`` cycles. From
then on ``clk_lite`` rises on the same ``clk`` edges as the master's clock.
The divider is not reset by ``rst_n``. If ``lite_phase`` stays low, the
divider runs on with the phase it has. The master's clock may move by one
``clk`` cycle in operation only while no AXI4-Lite access is open.

Example: with ``clk`` edges numbered 0, 1, 2 and so on, and the master's
clock rising on the even edges, ``lite_phase`` is high between edges 1 and 2,
between 3 and 4, and so on. AXI4-Lite inputs are sampled, and outputs change,
on the even edges only.

``tck`` is asynchronous to ``clk`` and at most 100 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n`` low
     - 16 cycles of ``clk``, with ``clk`` and ``lite_phase`` running
     - Every register on ``clk`` and ``clk_lite`` except the divider
   * - ``trst_n`` low
     - 5 cycles of ``tck`` if ``tck`` runs; any length if ``tck`` is stopped.
       In ``test_mode``, three rising edges of ``tck``
     - The TAP and its data registers, on the third rising edge of ``tck``
       after ``trst_n`` falls
   * - five ``tck`` edges with ``tms`` high
     -
     - The TAP's state (Test-Logic-Reset), as in IEEE 1149.1

``rst_n`` is taken in asynchronously and released synchronously. Its
assertion reaches the core registers two to four ``clk`` cycles after the
falling edge, and release also takes four cycles, after which the block
accepts transfers again. A transfer that completes in the cycles between the
falling edge of ``rst_n`` and the clearing of the registers may be taken
and then dropped. While the core is in reset every ready and valid output is
low: ``rd_tready``, ``pg_tvalid``, ``idx_req_valid``, ``idx_rsp_ready``,
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid``.

A core reset alone drops every page, record, lookup, update, confirm and log
entry in the block, and clears all counters and registers. The neighbours
must take part:

* the flash read path abandons the page that it is sending and starts the
  next one from beat 0, whenever ``rst_n`` is asserted;
* the index engine drops every request that it has accepted from the block
  and not yet answered, and sends no response while ``rst_n`` is low or
  afterwards for those requests;
* the flash back end forgets every page tag of the block that it has not
  confirmed, and sends no confirm for them;
* the AXI4-Lite master abandons an access that has not completed.

The TAP has no power-on reset, so ``trst_n`` must be asserted once after
power-up, or held low for as long as the TAP is not used. A TAP reset alone
clears ``MBIST_CTRL``. ``SELECT``, ``START`` and ``tdo`` fall with ``trst_n``
and stay at 0 until the TAP's registers have cleared, so the BIST select falls
within four ``clk`` cycles, even when ``tck`` is stopped, and the
``MBIST_CTRL`` of before the reset never returns. Holding ``trst_n`` low
therefore keeps the block in functional use. A running MBIST is stopped, and
``DONE`` and the fail bits are kept. A TAP reset does not touch the core.

If ``tck`` is stopped during the reset, the registers clear on the third
rising edge after ``tck`` starts again. The TAP can still take a step on the
first two edges, is held in Test-Logic-Reset from the third edge to the
fourth after ``trst_n`` rises, and follows ``tms`` from the fifth, so a tester
gives five cycles of ``tck`` with ``tms`` low before its first scan. Example: ``trst_n`` falls with
``MBIST_CTRL`` = 0b11 and ``tck`` stopped, and rises again. ``SELECT`` and
``START`` are 0 from the fall on, the registers clear on the third edge once
``tck`` runs, and the next capture of ``MBIST_CTRL`` reads 0b00.

In ``test_mode`` both resets bypass their synchronizers (see Ports). The TAP
then takes ``trst_n`` at once, so
``SELECT`` and ``START`` follow ``trst_n`` at once, and ``trst_n`` must be low
over three rising edges of ``tck`` for the registers to clear. A pulse with
``tck`` stopped clears nothing, and ``SELECT`` and ``START`` return with
their old values when ``trst_n`` rises. After a reset in ``test_mode`` the TAP
follows ``tms`` from the third rising edge after ``trst_n`` rises.

Both resets together act as each alone.

Victim page stream (west)
-------------------------

A victim page is exactly 16 KiB, sent as 512 beats of 256 bits, byte 0 in
beat 0 lane 0. ``rd_tuser`` carries the page's 19-bit page number and is
sampled on the first beat of each page. ``rd_tlast`` must be high on beat 511
and only there. The block counts beats itself: a page always ends after 512
beats, and a ``rd_tlast`` on another beat, or a missing one, is counted in
``FRAMING_ERRORS`` and changes nothing else. Each beat on which ``rd_tlast``
disagrees with the count adds one, so a page with ``rd_tlast`` on beat 100
and none on beat 511 counts two.

``rd_tready`` is low while the core is in reset, while the BIST select is
set, and while the ingest buffer has no free half. At the first beat
of a page it also follows ``CTRL.RUN``, one cycle late. With ``RUN`` written 0
by a write whose handshake is on ``clk_lite`` edge E (``RUN`` is 0 from E+1),
a page can still begin on edge E+2, and none begins from E+3 while ``RUN``
stays 0. ``CTRL.RUN`` therefore stops the stream only between pages, and a
page that has begun is always taken whole.

Records
-------

A page holds records one after another from byte 0. Each record starts on a
4-byte boundary and lies wholly inside its page. A record is a 24-byte header,
the key, the value and zero padding to a multiple of 4 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - Key length in bytes
   * - 2 to 3
     - Value length in bytes
   * - 4 to 11
     - Key hash
   * - 12 to 19
     - Sequence number
   * - 20 to 23
     - CRC32C
   * - 24 onwards
     - Key, then value, then padding

The padded length is ``L = 4 * ceil((24 + key length + value length) / 4)``.
The CRC32C is computed over all ``L`` bytes of the record with bytes 20 to 23
taken as zero. It is the usual CRC32C (Castagnoli polynomial 0x1EDC6F41,
reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), stored
little-endian. For example, the CRC32C of the nine bytes "123456789" is
0xE3069283.

The parser walks a page from byte 0:

1. If fewer than 28 bytes remain in the page, the page ends.
2. A header whose key and value lengths are both zero ends the page. The rest
   is padding and is not read.
3. If the record would run past the end of the page, it is malformed. It is
   counted in ``MALFORMED`` and the page ends.
4. If the CRC does not match, the record is counted in ``CRC_ERRORS`` and
   skipped. It gets no lookup and is never copied. Parsing goes on at the next
   record, ``L`` bytes on.
5. Otherwise the record is good. It is counted in ``RECORDS_GOOD`` and gets
   one lookup.

Locations
---------

A location is 31 bits: the page number in bits 30 to 12 and the word offset
in bits 11 to 0, in units of 4 bytes. A record's own location is its victim
page number and the offset of its first byte divided by 4. Its new location
is the page number given in the program confirm of its output page, and its
offset in that page.

Index port
----------

Requests and responses use valid/ready. A request, once valid, is held with
its data until it is accepted. The index engine answers every request once,
in the order of the requests.

.. list-table:: Request, ``idx_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Operation: 0 lookup, 1 compare-and-swap
   * - 65:2
     - Key hash
   * - 96:66
     - Old location (0 for a lookup)
   * - 127:97
     - New location (0 for a lookup)

.. list-table:: Response, ``idx_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Operation, as in the request
   * - 3:2
     - Result: 0 success, 1 failure; 2 and 3 are taken as failure
   * - 67:4
     - Key hash of the entry found
   * - 98:68
     - Location of the entry found
   * - 127:99
     - Zero

A lookup succeeds when the index holds an entry for the key hash, and returns
that entry. A compare-and-swap succeeds when the entry for the key hash holds
the old location. It then holds the new location. The block uses only the
operation and result of a compare-and-swap response. ``idx_rsp_ready`` is
high whenever the core is out of reset. A response whose operation is 2 or 3
is dropped and counted in ``FRAMING_ERRORS``.

A record is live when its lookup succeeds and the response's location and
key hash both equal the record's own location and key hash. Otherwise it is
dead, counted in ``RECORDS_DEAD``, and not copied.

The index engine must execute each compare-and-swap atomically, in
acceptance order with host writes, and send a host-overwrite notification
only when the host write has committed.

Output page stream (east)
-------------------------

Live records are copied, in the order of their victim pages and offsets, into
output pages of 16 KiB. Each output page goes out as exactly 512 beats, with
``pg_tlast`` on beat 511 and its 4-bit page tag on ``pg_tuser`` for every
beat. Tags are given in turn, 0 to 15 and then 0 again. A record is placed at
the next free 4-byte offset of the open page, unchanged and with its padding.
Words after the last record are zero, so a zero header marks the end.

An output page is closed when:

* the next live record does not fit in it;
* it holds 256 records;
* its last word has been written (the page is exactly full);
* a flush finds it open (see ``CTRL.FLUSH``).

Beats of the open page may be sent before the page is closed. ``pg_tvalid``
may fall in the middle of a page. A new page is not started while its tag is
still in use, which is from the page's first record until every one of its
updates has been read from the pending-update table. An update carries its
whole new location from then on, so the tag can be given to a new page.

Program confirm
---------------

``pgm_valid`` with ``pgm_tag`` and ``pgm_page`` says that the output page with
that tag has been programmed at flash page ``pgm_page``. The back end must
send it only after the page's last beat, and only once for each page: once the
tag belongs to a new closed page, a late repeat cannot be told from that
page's own confirm. A confirm releases the updates of
that page. Confirms may come in any order, but updates are issued in the
order of the pages. A confirm whose tag has no closed page waiting for its
confirm, such as a second confirm of one page, a confirm for a tag that is
free, or one for the page still open, is ignored and counted in
``CONFIRMS_IGNORED``.

Updates and host overwrites
---------------------------

Each live record that was copied gives one compare-and-swap, with its key
hash, its own location as the old location and its new location. Updates
are issued in the order of their pages and, within a page, of their records.
An update is *taken* from the pending-update table into a small issue queue
(up to three updates), then *presented* on the index port, and it stays in
the window from presentation until it *retires* after its response. At most
``WINDOW_DEPTH`` updates are presented and not yet retired.

A host-overwrite notification (``ovw_valid`` with ``ovw_hash``) says that the
host has written the key with that hash. A notification sampled on edge *N*
is compared in the next cycle with every update in the issue queue, the
update being taken, and every presented update whose response has not been
sampled. Each match is squashed on edge *N+1*. A response sampled on edge *N*
itself counts as coming before the notification. For an update taken on edge
*T*, presented on edge *P* and answered on edge *R*:

.. list-table::
   :header-rows: 1

   * - Notification sampled on edge N
     - Outcome
   * - Before the lookup, or between lookup and response
     - The lookup gives another location or none: the record is dead and is
       not copied
   * - N < T-1 (the update waits in the pending-update table)
     - No squash. The compare-and-swap fails, since the host write came
       first, and the new copy is logged dead
   * - T-1 <= N, not yet presented
     - Squashed: never presented, logged dead
   * - P <= N <= R-1, whether or not the index engine has taken it
     - Squashed: a presented update stays presented until it is taken,
       since valid/ready does not allow it to be withdrawn. Its response is
       ignored and the new copy is logged dead. The index engine's compare
       fails, since the host write committed first
   * - N >= R
     - No effect. If the update succeeded, the host write replaces it

Example: with a confirm sampled on edge C, an idle table and a response 6
edges after acceptance, a notification at C+0 to C+2 gives a failed update,
at C+3 or C+4 a squashed update that is never presented, at C+5 to C+11 a
squashed presented update, and from C+12 on an update that succeeded.

A new copy is logged dead exactly once, whether by a squash, a failed
compare-and-swap or both. Several notifications for one key, or one
notification that matches several updates, log each matching new copy once.
Every update retires with exactly one of ``UPDATES_OK``, ``UPDATES_FAILED``
and ``UPDATES_SQUASHED``, so the three counters add up to the number of
updates.

The index engine must present a host-overwrite notification no later than
its response to any request that it accepted after the host write committed.
Without this, a late notification can squash the update of a record that was
looked up after the write and log a new copy that the index points at. The
index engine presents the notification of a host write that commits after it
accepted a compare-and-swap of the same key no earlier than its response to
that compare-and-swap.

Dead-copy log
-------------

The log holds the new location and padded length (in 4-byte words) of each
dead new copy, in the order of the updates, up to 16 entries. When it is full, an update that
must be logged keeps its window entry until there is room, so the window can
fill and issue stops. Nothing is ever dropped. Software must drain the log:
``STATUS.LOG_COUNT`` gives the number of entries, ``LOG_LOCATION`` and
``LOG_LENGTH`` read the oldest entry, and a write to ``LOG_POP`` removes it.

AXI4-Lite registers
-------------------

The slave accepts one write and one read at a time. A write address and its
data may arrive in either order or together. ``axil_awready``,
``axil_wready`` and ``axil_arready`` are high whenever no access of their
kind is open, from the first ``clk_lite`` edge after reset. Each falls at its
handshake and stays low until the write response, or the read data, has been
taken. Responses are always OKAY. An address that is not listed reads zero
and ignores writes. Bits outside the listed fields of ``CTRL`` and
``STATUS`` read 0 and ignore writes, and a read of ``LOG_POP`` returns 0. Only whole 32-bit
registers are decoded (``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` are
ignored), and a write changes only the bytes whose ``axil_wstrb`` bit is set.
Each access acts on the core exactly once. A read returns the value at the
time of the read, and a read that meets a write to the same register in one
``clk_lite`` cycle returns the value before the write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D47_4304
     - Block identifier. [31:8] 0x4D4743 (``MGC`` in ASCII), [7:0] revision
       (4). Revision 1 (0x4D47_4301) lost a counter event in the cycle of a
       clear. Revision 2 (0x4D47_4302, releases 1.2 to 2.3) passed the old
       ``MBIST_CTRL`` to the core for one ``tck`` period after a TAP reset
       with ``tck`` stopped. Revision 3 (0x4D47_4303, release 2.4) returned
       ``STATUS``, ``LOG_LOCATION`` and ``LOG_LENGTH`` as they were one
       ``clk`` cycle before the read. The revision byte is raised with every
       functional fix and is held in tie cells, so a metal-only fix changes
       it by metal. The TAP's ``IDCODE`` does not carry it
   * - 0x004
     - ``CONFIG``
     - RO
     - see fields
     - [7:0] ``WINDOW_DEPTH``, [15:8] lookup queue depth (32), [23:16] log
       depth (16)
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: take victim pages. [1] ``FLUSH``: write 1 to request a
       flush, reads as 0. [2] ``CLEAR``: write 1 to restart every counter,
       reads as 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``IDLE``: no page, record, update or confirm is pending in the
       block. [1] ``LOG_NOT_EMPTY``. [2] ``FLUSH_PENDING``. [12:8]
       ``LOG_COUNT``
   * - 0x010
     - ``PAGES_IN``
     - RO
     - 0
     - Victim pages taken
   * - 0x014
     - ``RECORDS_GOOD``
     - RO
     - 0
     - Records whose CRC matched
   * - 0x018
     - ``RECORDS_LIVE``
     - RO
     - 0
     - Records found live
   * - 0x01C
     - ``RECORDS_DEAD``
     - RO
     - 0
     - Records found dead
   * - 0x020
     - ``CRC_ERRORS``
     - RO
     - 0
     - Records whose CRC did not match
   * - 0x024
     - ``MALFORMED``
     - RO
     - 0
     - Records that ran past the end of their page
   * - 0x028
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - Misplaced or missing ``rd_tlast``, and responses with an unknown
       operation
   * - 0x02C
     - ``PAGES_OUT``
     - RO
     - 0
     - Output pages whose last beat has been sent
   * - 0x030
     - ``UPDATES_OK``
     - RO
     - 0
     - Compare-and-swaps that succeeded and were not squashed
   * - 0x034
     - ``UPDATES_FAILED``
     - RO
     - 0
     - Compare-and-swaps that failed and were not squashed
   * - 0x038
     - ``UPDATES_SQUASHED``
     - RO
     - 0
     - Updates squashed by a host overwrite
   * - 0x03C
     - ``CONFIRMS_IGNORED``
     - RO
     - 0
     - Program confirms without a closed page waiting
   * - 0x040
     - ``LOG_LOCATION``
     - RO
     - 0
     - [30:0] new location of the oldest log entry, 0 when empty
   * - 0x044
     - ``LOG_LENGTH``
     - RO
     - 0
     - [12:0] padded length in words of the oldest log entry, 0 when empty
   * - 0x048
     - ``LOG_POP``
     - WO
     -
     - Any write removes the oldest log entry; ignored when the log is empty
       after the ``clk`` edge that follows the write's handshake

Counters are 32 bits and wrap. Two events of one counter in one cycle, such
as a misplaced ``rd_tlast`` and a response with an unknown operation, add 2.
A ``CTRL.CLEAR`` write restarts every counter, on the ``clk`` edge that
writes ``CTRL``, at the count of its events in the ``clk`` cycle before that
edge: 0, 1, or 2 for ``FRAMING_ERRORS`` when both of its events meet there.
Later events add to that count, so a clear loses no event.

``CTRL.FLUSH`` is used after the last victim page. The flush closes the open
page each time every page taken has been parsed, judged and copied, and
ends, with ``STATUS.FLUSH_PENDING`` falling, at the first such moment with no
page open. A victim page whose first beat is taken at least two ``clk``
edges before ``FLUSH_PENDING`` falls is flushed as well, in a page of its
own if the page before it was already closed. One taken later is not. A
flush given while pages keep coming can therefore close several partly
filled pages. ``FLUSH_PENDING`` can fall before the closed page's last beat
has left the east port. ``STATUS.IDLE`` rises when all of its updates have
been answered and logged. A flush with no open page only waits for the pages
already taken.

Memory BIST and the TAP
-----------------------

The TAP follows IEEE 1149.1, except that ``trst_n`` acts through a
synchronizer on ``tck``, so the TAP can take two more steps and is in
Test-Logic-Reset only from the third rising edge (see Resets for the five
``tck`` cycles with ``tms`` low that a tester gives before its first scan).
It has a 4-bit instruction register, which captures 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x4D47_C001 (the reset instruction). [31:28] version (4),
       [27:12] part 0xD47C, [11:1] manufacturer 0x000, [0] 1. The manufacturer
       field is a placeholder, since 0x000 is no JEDEC code
   * - ``MBIST_CTRL``
     - 0b0100
     - 2 bits: [0] ``SELECT`` puts all 11 memories on the BIST paths, [1]
       ``START`` runs the test while it is 1
   * - ``MBIST_STATUS``
     - 0b0101
     - 12 bits, read only: [0] ``DONE``, [11:1] fail bit of each memory
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit

The ``IDCODE`` version tells the tester which scan pattern set the block
takes. It read 1 (0x1D47_C001) in releases 1.0 to 2.0, which it cannot
separate, 2 (0x2D47_C001) in releases 2.1 to 2.3 and 3 (0x3D47_C001) in
release 2.4, and reads 4 from release 2.5, a new layout with new chains. It
is raised with every change of chain order or capture values, metal-only
fixes included, and is held in tie cells, so such a fix changes it by metal
too.

Capture-DR of ``MBIST_CTRL`` loads its present value. ``tdo`` is 0 outside
Shift-IR and Shift-DR, since the block has no tri-state output, and from the
fall of ``trst_n`` until the TAP's registers have cleared (see Resets). A
Test-Logic-Reset reached through ``tms`` loads ``IDCODE`` and keeps
``MBIST_CTRL``, which only ``trst_n`` clears.

Memory order in ``MBIST_STATUS``: bits 1 to 4 are the ingest buffer (half A
low and high words, half B low and high), bits 5 to 8 the output buffer
(even low and high, odd low and high), bit 9 the descriptor FIFO, and bits 10
and 11 the pending-update table (key hash, then the rest).

A test runs March C- on every memory at once and takes 2,560 cycles of
``clk`` plus a few for the crossings. ``DONE`` and the fail bits are sticky
until the next test begins (``START`` rising while ``SELECT`` is set, or
``SELECT`` rising while ``START`` is held) or a core reset. ``SELECT`` and ``START`` cross to ``clk``
through synchronizers, and status crosses back the same way. To run MBIST:
shift ``MBIST_CTRL`` = 0b01, then 0b11, poll ``MBIST_STATUS`` until ``DONE``,
read the fail bits, then shift 0b00 and give a core reset before functional
use, because the test overwrites every memory. ``SELECT`` set and cleared
while ``STATUS.IDLE`` is 1, with no test begun, changes no memory and needs
no core reset. In every other case a core reset must come before functional
use. While ``SELECT`` is set,
``rd_tready`` stays low.
