Mysid-GC specification
======================

Mysid-GC is the garbage-collection engine of the key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. The controller has one engine, and this block is that
engine at full size: about 50,000 standard cells and 11 SRAM macros in ASAP7,
closing at 941 ps at the slow corner (SS, 0.63 V, 100 C).

The block is one flat level, ``mysid_gc``. What is seen at its ports and
registers is defined in the Mysid-GC interface document. This document
describes how the block is built, with the sizes and margins that follow from
the targets.

Data flow
---------

Data flows from west to east. A victim page comes in as 512 beats of 256
bits. Ingest writes each beat into the ingest buffer and hands the same beat
to the parser in the same cycle. The parser finds the records, checks each
CRC and sends one lookup per good record to the index engine through the
index port. Liveness pairs each response with its lookup and writes a verdict.
The repacker then reads the live records back out of the ingest buffer,
shifts them to their place in the open output page and writes them into the
output buffer, which the output streams east one beat behind. For each record
the repacker writes a relocation into the pending-update table. Once the back
end confirms that the output page is programmed, the conditional-update unit
issues the page's compare-and-swaps through the in-flight window and logs
every new copy that turns out dead.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Job
   * - ``gc_ingest``
     - Skid register on the west stream, the ingest buffer (four 256x128),
       victim page numbers, the half handshake with the repacker
   * - ``gc_parser``
     - Record walk, 256-bit aligner, header decode, CRC32C at one beat per
       cycle, one descriptor and one lookup per good record
   * - ``gc_liveness``
     - Lookup queue, verdicts, descriptor FIFO (one 256x64)
   * - ``gc_repacker``
     - Reads live records, second 256-bit aligner, output page assembly,
       relocations, page open and close, flush
   * - ``gc_output``
     - Output buffer (four 256x128, even and odd beats), east stream
   * - ``gc_update``
     - Pending-update table (two 256x64), page tags and confirms, in-flight
       window, host-overwrite check, dead-copy log
   * - ``gc_index_port``
     - Merges lookups and updates onto the request port, routes responses
   * - ``gc_regs``
     - AXI4-Lite channel logic on ``clk_lite``, register file and counters on
       ``clk``
   * - ``gc_mbist``
     - March C- on all 11 macros, BIST select register
   * - ``gc_tap``
     - IEEE 1149.1 TAP with ``MBIST_CTRL`` and ``MBIST_STATUS``
   * - ``gc_clock_reset``
     - Reset synchronizer and pipeline, ``clk_lite`` divider and gate

The wrappers ``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_cell``
and ``reset_sync`` hold every cell that the kit fixes. Two rules hold in every
unit. Every port of the block is registered, so a port budget is spent on
wire and buffers alone. SRAM read data is registered in the wrapper before
any logic uses it, because the macro's clock-to-output is 218 ps in its
typical-only view and 240 ps with the 10% derate that such a view takes.

Terms
-----

A *beat* is 256 bits (32 bytes), the unit of both streams and of both page
buffers. A *word* is 4 bytes, the unit of offsets and lengths. A page is 512
beats or 4,096 words, and a beat holds eight words, called its *lanes*. A
record's *length* is its padded length in words.

Internal signals
----------------

Every unit runs on ``clk`` and takes ``rst_n``, the synchronous core reset
from ``gc_clock_reset`` (active low). Handshakes are valid/ready: a transfer
happens on an edge where both are high, and valid never waits for ready. A
*pulse* is high for one cycle per event. The tables give each unit's signals
towards other units. Every unit that holds macros also takes the BIST bus
and returns one fail bit for each of its macros (see Memory BIST).

Ingest and parser
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``run``
     - regs
     - ``CTRL.RUN``
   * - ``hold``
     - mbist
     - BIST select is set: take no new page
   * - ``word_valid``, ``word_ready``
     - ingest, parser
     - Beat handshake. Ingest writes the beat into the ingest buffer on the
       edge of the transfer
   * - ``word_data[255:0]``, ``word_beat[8:0]``, ``word_victim``
     - ingest
     - The beat, its number in the page, and the victim bit (the parity of
       the page count)
   * - ``victim_page0[18:0]``, ``victim_page1[18:0]``
     - ingest
     - Page number of the page whose victim bit is 0 or 1
   * - ``half_full[1:0]``
     - ingest
     - Half A (bit 0) or B (bit 1) holds a whole half page not yet released
   * - ``half_release[1:0]``
     - repacker
     - Pulse: the repacker is done with that half
   * - ``buffer_read``, ``buffer_read_beat[8:0]``
     - repacker
     - Read of one beat of the ingest buffer (bit 8 selects the half)
   * - ``buffer_read_data[255:0]``
     - ingest
     - The beat read, two cycles after ``buffer_read``
   * - ``page_taken``, ``framing_error``
     - ingest
     - Counter pulses
   * - ``ingest_busy``
     - ingest
     - A page has begun and not all its beats have been taken

Beats 0 to 255 of a page go to half A and 256 to 511 to half B. Ingest fills
a half only when it is not full, so the west stream waits when the repacker
is slow. The victim page number of page *n* is overwritten by page *n+2*,
which cannot begin before the repacker has released half A of page *n+1*,
and by then every record of page *n* has been judged and copied.

Parser and liveness
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``record_valid``, ``record_ready``
     - parser, liveness
     - One good record or one end marker
   * - ``record_end``
     - parser
     - End marker: no more records in this page. Only the victim bit is valid
       with it
   * - ``record_offset[11:0]``, ``record_length[12:0]``, ``record_victim``,
       ``record_hash[63:0]``
     - parser
     - The record's offset and length in words, victim bit and key hash
   * - ``crc_error``, ``malformed``, ``record_good``
     - parser
     - Counter pulses
   * - ``parser_busy``
     - parser
     - A page is being parsed

The parser gives at most one record or end marker per cycle and takes at most
one beat per cycle. Records of 28 bytes start more often than once a beat, so
for them the parser, and through it the west stream, slows to one record per
cycle. Every page gives exactly one end marker, after its last record, also
when it ends on a malformed record.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``lookup_valid``, ``lookup_ready``, ``lookup_hash[63:0]``
     - liveness, index port
     - Lookup request
   * - ``lookup_response_valid``, ``lookup_response_result[1:0]``,
       ``lookup_response_hash[63:0]``, ``lookup_response_location[30:0]``
     - index port
     - Lookup response, always taken
   * - ``descriptor_valid``, ``descriptor_ready``
     - liveness, repacker
     - One record with its verdict, or one end marker
   * - ``descriptor_end``, ``descriptor_offset[11:0]``,
       ``descriptor_length[12:0]``, ``descriptor_victim``, ``descriptor_live``
     - liveness
     - As for records, with the verdict
   * - ``record_live``, ``record_dead``
     - liveness
     - Counter pulses
   * - ``liveness_busy``
     - liveness
     - A lookup or a descriptor is pending

Liveness keeps each lookup in a queue of 32 entries in flip-flops (key hash,
offset, victim bit) from request until response, so ``lookup_valid`` waits
when the queue is full. A record's descriptor (end bit, victim bit, offset
and length, 27 bits) is written into the descriptor FIFO, two to a 64-bit
word, so the FIFO holds 512 descriptors and costs one access per record. Each
verdict goes into a queue of 512 bits in flip-flops. A descriptor is handed
to the repacker once its verdict is known, and an end marker once every
descriptor ahead of it has been handed on.

Repacker, output and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``tag_busy[15:0]``
     - update
     - The tag is in use, from its page's opening until its last update has
       been issued
   * - ``page_open``, ``open_tag[3:0]``
     - repacker
     - Pulse before the first write of a page
   * - ``output_write_valid``, ``output_write_ready``,
       ``output_write_beat[8:0]``, ``output_write_data[255:0]``
     - repacker, output
     - One beat of the open page. Beats are written once each, in order
   * - ``page_close``, ``close_tag[3:0]``, ``close_beats[9:0]``
     - repacker
     - Pulse: the page is closed after ``close_beats`` beats (1 to 512)
   * - ``relocation_valid``, ``relocation_ready``
     - repacker, update
     - One relocation into the pending-update table
   * - ``relocation_hash[63:0]``, ``relocation_page[18:0]``,
       ``relocation_old_offset[11:0]``, ``relocation_new_offset[11:0]``,
       ``relocation_length[12:0]``, ``relocation_tag[3:0]``
     - repacker
     - Key hash, victim page number, old and new offset, length and tag
   * - ``table_full``
     - update
     - The table has no free entry
   * - ``flush_request``
     - regs
     - ``STATUS.FLUSH_PENDING``
   * - ``flush_done``
     - repacker
     - Pulse: every page taken has been copied and the open page closed
   * - ``upstream_idle``
     - top
     - Ingest, parser and liveness are idle
   * - ``page_sent``
     - output
     - Counter pulse at the last beat of a page
   * - ``output_busy``, ``repacker_busy``
     - output, repacker
     - Work pending

The output takes a write of beat *b* of a page once the page before it no
longer needs slot *b* (it has been read, or it lies beyond that page's
length) and no read of the same half happens in that cycle. It streams a
beat once it has been written, and zeros from ``close_beats`` to beat 511.
It streams one page after the other, so at most two pages are in the buffer.

The repacker places a record only when it fits in the open page and the
page's tag is not busy. It closes the page on the conditions listed in the
interface document (Output page stream). When the table is full and the open
page holds some of its entries, the page is closed before the repacker waits,
so every entry of a full table belongs to a closed page and the wait ends
with a confirm. The key hash of each relocation is taken from the record's
header as the record passes through the aligner.

Update and index port
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``update_valid``, ``update_ready``, ``update_hash[63:0]``,
       ``update_old[30:0]``, ``update_new[30:0]``
     - update, index port
     - Compare-and-swap request. The index port registers it onto
       ``idx_req_data`` on the edge of the transfer, so from that edge it is
       presented
   * - ``update_response_valid``, ``update_response_result[1:0]``
     - index port
     - Compare-and-swap response, always taken
   * - ``log_count[4:0]``, ``log_location[30:0]``, ``log_length[12:0]``
     - update
     - Dead-copy log: entries, and the oldest entry
   * - ``log_pop``
     - regs
     - Pulse: remove the oldest entry
   * - ``update_ok``, ``update_failed``, ``update_squashed``,
       ``confirm_ignored``
     - update
     - Counter pulses
   * - ``update_busy``
     - update
     - The table or the window holds an entry, or a page is open or waits
       for its confirm

The index port alternates between lookups and updates when both wait, and
routes each response by its operation field. It holds at most one request at
the port.

Conditional update
------------------

The pending-update table is a circular table of 256 entries of 128 bits in
two 256x64 macros. ``u_table_hash`` holds the key hash. ``u_table_info``
holds the old word offset (12 bits), the new word offset (12), the victim page
number (19), the output page tag (4) and the length (13), 60 bits in all.
Entries are written in page order and read from the head. Both macros are
single-port, so when a write and a read both wait they alternate by cycle.

Each tag is free, open, closed or confirmed. A page's tag is opened with
its first record, closed when the page closes, and confirmed by a program
confirm, which also stores its flash page number. Flip-flops keep the count
of each page's entries in the table. Update issue reads the head entry once
its page is confirmed, and the tag goes back to free when its last entry has
been read. A confirm for a tag that is not closed is ignored.

The in-flight window holds ``WINDOW_DEPTH`` entries in flip-flops: key hash,
old and new location, length and state. An entry is taken when its table
entry has been read, presented to the index port in order, and freed when its
response has come back and, if its new copy is dead, when it has been logged.
Responses come back in the order of the requests, so the window pairs each
update response with its oldest presented entry.

Host-overwrite check
~~~~~~~~~~~~~~~~~~~~

``ovw_valid`` and ``ovw_hash`` are registered at the port on edge *N*. In the
next cycle the registered hash, kept in one copy for each group of four
entries to bound fan-out, is compared with the key hash of every live window
entry and of the entry being written into the window. On edge *N+1* each
entry that matches is marked squashed, two cycles after the notification
reached the port and within the three cycles that the index engine's
ordering allows. A squashed entry that has not been presented is never
presented. One that is presented or answered-to stays in the window until
its response, which is then ignored. A squashed entry is masked from later
compares and from the failure path, so it is logged once.

Dead-copy log
~~~~~~~~~~~~~

The log is a FIFO of 16 entries of 44 bits (new location and length) in
flip-flops, so it costs about 700 flip-flops. It takes at most one entry per
cycle, the oldest dead entry first. A dead entry that finds the log full
keeps its window slot. Once the window is full, issue stops until software
pops an entry.

Throughput
----------

The sustained workload is a run of at least eight 16 KiB pages of 64-byte
records, all live. Each page costs 512 beats through each buffer and 512
index requests (256 lookups and 256 updates), so the ideal is 512 cycles a
page. Page boundaries and the wait for the program confirm, about 20 cycles a
page, bring the expected figure near 532 cycles at 16 window entries. The
workload's index engine answers every request in 24 cycles and never stalls,
and its flash back end takes every beat and confirms each page 16 cycles
after its last beat.

The figure ``page_cycles`` is the mean number of core cycles between the
completions of successive pages, from the second page to the last, where a
page completes when the response to its last update arrives. The sustained
run prints it as ``FIGURE page_cycles N``. The limit is 600.

An update is busy in the window for about 26 cycles (the round trip and the
two port registers). One page of 256 updates therefore needs
``256 * 26 / WINDOW_DEPTH`` cycles of window time, and the 600-cycle target
needs at least 14 entries. At 8 entries a page takes about 850 cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func`` and ``mbist``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 941 ps
     - 10 ns, from the tester on the same port
   * - ``clk_lite``
     - output of the divider's clock gate in ``gc_clock_reset``
     - 1882 ps, rising with every second ``clk`` edge
     - the gate is open, so these registers see ``clk``
   * - ``tck``
     - port ``tck``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``clk_lite`` is the core clock gated by a toggle register, so it shares the
core tree and is synchronous to it. The toggle register takes its phase from
the registered ``lite_phase``: its next value is 1 when the registered phase
is 1, and its own inverse otherwise. With a correct ``lite_phase`` this only
confirms the toggle, and a wrong start is corrected within three cycles. The
divider has no reset.

Only the AXI4-Lite channel registers run on ``clk_lite``. The register file,
the counters and the log stay on ``clk``. A request from the channel
registers is taken by the register file only in the ``clk`` cycle right after
a ``clk_lite`` edge, which the toggle register marks, so each access acts
exactly once. Paths between the two clocks are ordinary single-cycle paths of
941 ps.

Resets
------

``rst_n`` clears its synchronizer (two flip-flops with asynchronous clear)
at once. The synchronizer output then passes through two more flip-flops
without asynchronous reset, and every other register resets synchronously
from the second of these. This makes the assertion as well as the release
synchronous and timed, so no register can see a reset edge in the middle of a
cycle and a request at a port can never be half cleared. In ``test_mode`` the
synchronizer is bypassed. No ASAP7 scan flip-flop has an asynchronous reset,
so only the synchronizer's own flip-flops are asynchronous, and they stay out
of the scan chains.

The minimum length of ``rst_n`` is 16 cycles of ``clk``. Assertion takes up
to four cycles to reach the registers, and the ``clk_lite`` registers need
two of their own edges, another four cycles, inside the reset. The rest is
margin for the port registers and the handshake pipelines, each of which
clears in one cycle once reset. ``trst_n`` has its own synchronizer on
``tck``. Its output clears the TAP's registers synchronously, and is also
ANDed straight into the ``SELECT`` and ``START`` bits before they cross to
``clk``, so that ``trst_n`` held low keeps the block in functional use even
with ``tck`` stopped.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST select = 0
     - ``clk``, ``clk_lite``, ``tck``
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``clk`` and ``tck`` at 10 ns, clock gates open, reset synchronizers
       bypassed
   * - ``mbist``
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST select = 1
     - ``clk``, ``clk_lite``, ``tck``

Memory BIST
-----------

Each SRAM wrapper contains the macro, the multiplexers between the
functional and the BIST port, and the read register. The BIST bus is common
to all 11 wrappers: ``bist_select``, ``bist_enable``, ``bist_write``,
``bist_address[7:0]``, ``bist_data`` (one bit, copied to every data bit),
``bist_check`` and ``bist_expect``. A wrapper raises its ``bist_fail`` in
the cycle in which ``bist_check`` is high and its read register differs from
``bist_expect`` in any bit. Since every macro has 256 words, one controller
runs March C- on all of them at once: up (w0); up (r0, w1); up (r1, w0);
down (r0, w1); down (r1, w0); down (r0), 10 operations a word and 2,560
cycles in all. Reads are pipelined, so the controller issues one operation
a cycle and delays ``bist_check`` to the read register.

Scan
----

Every functional flip-flop is a scan flip-flop. There are 16 chains: 15 on
``clk``, which also carry the ``clk_lite`` registers because their gate is
open in shift, and one on ``tck``. The flow swaps flip-flops after the
floorplan and stitches chains by location after the first global placement.
The scan ports stand in the RTL, with ``scan_out`` tied low there. Clock
gates are ``clock_gate`` wrappers around the kit's ICG cell, with
``scan_en`` on its test enable.
