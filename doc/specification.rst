Mysid-GC specification
======================

Mysid-GC is the garbage-collection engine of the key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. The controller has one engine, and this block is that
engine at full size: about 50,000 standard cells and 11 SRAM macros in ASAP7,
closing at 833 ps at the slow corner (SS, 0.63 V, 100 C). One layout serves
two speed grades of the controller, 1.2 GHz (833 ps) and 1.0625 GHz
(941 ps), and is signed off under both.

The block is one flat level, ``mysid_gc``. What is seen at its ports and
registers is defined in the Mysid-GC interface document, and what the chip's
top level must provide is in the Mysid-GC integration notes. This document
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
     - Port slots on the west stream, the ingest buffer (four 256x128),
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
     - Pending-update table (two 256x64), page tags and confirms, issue
       queue, in-flight window, host-overwrite check, dead-copy log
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
unit. Every output port comes from a flip-flop, and every data and valid
input goes straight into one, so their budgets are spent on wire and buffers
alone. The ready inputs ``pg_tready`` and ``idx_req_ready`` pass up to seven
gates to the enables of the registers that they load, and the AXI4-Lite
handshake inputs up to four, so their paths are the ports' tightest. SRAM read data is registered in the wrapper before
any logic uses it, because the macro's clock-to-output is 218 ps in its
typical-only view, and the constraints derate it to 320 ps at SS as the
kit's own flops spread from TT (see Budgets).

Terms
-----

A *beat* is 256 bits (32 bytes), the unit of both streams and of both page
buffers. A *word* is 4 bytes, the unit of offsets and lengths. A page is 512
beats or 4,096 words, and a beat holds eight words, called its *lanes*. A
record's *length* is its padded length in words. Edges are rising edges of
``clk``. A signal *sampled on edge N* is high in the cycle that ends at edge
*N*.

Internal signals
----------------

Every unit runs on ``clk`` and takes ``rst_n``, the synchronous core reset
from ``gc_clock_reset`` (active low). Handshakes are valid/ready: a transfer
happens on an edge where both are high, and valid never waits for ready. A
*pulse* is high for one cycle per event. The tables give each unit's signals
towards other units. Every unit that holds macros also takes the BIST bus
and returns one fail bit for each of its macros (see Memory BIST and TAP).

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

Repacker, output and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``tag_busy[15:0]``
     - update
     - The tag is in use, from its page's opening until its last entry has
       been read from the pending-update table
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
   * - ``flush_request``
     - regs
     - ``STATUS.FLUSH_PENDING``
   * - ``flush_done``
     - repacker
     - Pulse: every page taken has been copied and no page is open
   * - ``upstream_idle``
     - top
     - Ingest, parser and liveness are idle
   * - ``page_sent``
     - output
     - Counter pulse at the last beat of a page
   * - ``output_busy``, ``repacker_busy``
     - output, repacker
     - Work pending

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
   * - ``response_error``
     - index port
     - Counter pulse: a response with operation 2 or 3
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

``STATUS.IDLE`` is the AND of ``upstream_idle`` and the inverted busy signals
of the repacker, the output and the update unit.

Ingest
------

Every ``rd_`` input goes straight into a flip-flop. The data of an arriving
beat lands in one of two port slots, each a 256-bit register whose clock gate
opens while ``rd_tready`` is set, and ``rd_tvalid``, ``rd_tlast`` and
``rd_tuser`` are registered beside it. Whether a beat was taken is therefore
known one cycle after the edge that took it, and the beat is offered to the
parser from that cycle on (``word_valid``). The parser's ``word_ready`` comes
from a flip-flop, so the write enable of the ingest buffer is the AND of two
registers. A beat is written into the buffer on the edge on which the parser
takes it, at address ``word_beat[7:0]`` of half A (beats 0 to 255) or half B
(beats 256 to 511). The parser works on the beat that ingest is writing and
never reads the buffer.

``rd_tready`` is a register. Since a beat may be taken on the edge that sets
it without our knowing yet, it is set only when all of the following hold:

* The core is out of reset and the BIST select (``hold``) is clear.
* The two slots have room for that beat and one more.
* The next beat, and the one after it if a beat may be arriving, may begin.
  Beat 0 of a page may begin only while ``CTRL.RUN`` is 1, and the first beat
  of a half only when that half has been released by the repacker since it
  was last filled.

The last rule costs a cycle only where the next page or half could not begin
anyway, so a stream of pages runs at one beat a cycle when the repacker
releases each half in time. When the repacker is slow, the west stream waits.
A page that has begun is taken whole whatever ``CTRL.RUN`` does, while
``hold`` stops the stream at once, also inside a page. ``rd_tready`` follows
``RUN`` one cycle late, so with ``RUN`` written 0 on edge E (a write whose
handshake is on ``clk_lite`` edge E, ``RUN`` 0 from E+1) a page can still
begin on E+2, and none begins from E+3 while ``RUN`` stays 0.

The block counts beats itself. ``rd_tlast`` is compared with the count on
every beat taken, and each beat on which they disagree gives one
``framing_error`` pulse.

The victim page number of page *n* is overwritten by page *n+2*, which cannot
begin before the repacker has released half A of page *n+1*. By then every
record of page *n* has been judged and copied.

.. list-table:: Ingest events
   :header-rows: 1

   * - Signal
     - When
   * - ``victim_page0``, ``victim_page1``
     - Written from ``rd_tuser`` of beat 0 on the edge after beat 0 was taken
       at the port, by the parity of the page count. This is no later than
       the edge on which the parser takes beat 0
   * - ``half_full[h]``
     - Set on the edge that writes beat 255 (A) or 511 (B), cleared by
       ``half_release[h]``. The repacker releases only a full half
   * - ``page_taken``
     - Pulse in the cycle after beat 511 is written into the buffer, so
       ``PAGES_IN`` counts pages wholly in the buffer. With the parser
       ready for it, beat 511 taken at the port on edge *T* is written on
       *T+1*, and the pulse is high from *T+1* to *T+2*
   * - ``framing_error``
     - Pulse in the cycle from *T+1* to *T+2*, *T* the edge that took the
       offending beat
   * - ``ingest_busy``
     - From the first beat of a page taken at the port until its last beat
       is written into the buffer
   * - ``buffer_read_data``
     - Two cycles after ``buffer_read``, from the half given by
       ``buffer_read_beat[8]`` of that read

Record parser
-------------

The parser keeps up to two beats in a queue in front of a window of two
beats, the queue head and the last beat taken out of the queue. Each record
header is decoded at the queue head, and the record is then cut out of the
window by the 256-bit aligner one aligned beat per cycle, followed by a
register stage, the CRC32C tree and the check. ``word_ready`` is a flip-flop
that is set while the queue has a free place.

A record is aligned to the end of its last aligned beat. Lane 7 of that beat
holds the record's last word, and the first aligned beat has zeros in front
of the record's first word. Every aligned beat is then a whole 32-byte step
of the CRC, and the zeros in front of the record are allowed for by starting
from a constant chosen by the number *n* (1 to 8) of record words in the
first aligned beat, ((*L* - 1) mod 8) + 1. This constant is the state that ``0xFFFFFFFF`` reaches after 4 *n*
zero bytes, and it stands for the state after the first beat's zero lanes
and one whole beat. Word 5 (the stored CRC32C) is cleared just before the
tree. The shift of the aligner for a record is the lane in which the next
record starts, so it stays the same for all beats of one record.

A record of *L* words takes ``ceil(L / 8)`` aligned beats, one a cycle, and
the header of the next record is decoded in the cycle of the last one. The
parser gives at most one record or end marker per cycle and takes at most one
beat per cycle. This gives the following parser rates when nothing stalls.

.. list-table::
   :header-rows: 1

   * - Records
     - Rate
   * - 28 or 32 bytes
     - One record a cycle, so the stream slows to 7/8 or 1 beat a cycle
   * - 64 bytes, starting on beat boundaries
     - One beat a cycle, across page boundaries too
   * - 36 to 60 bytes
     - One record every two cycles, so the stream slows to between 9/16 and
       15/16 of a beat a cycle
   * - Longer records
     - ``ceil(L / 8)`` cycles for *L* words

With 28- and 32-byte records the west stream runs slower than the parser,
held back by the units behind it: with every record dead, index answers
after 24 cycles and nothing stalled outside the block, it runs at about 0.62
and 0.72 beats a cycle, since it waits for the repacker to release an ingest
half. Records of 36 bytes and longer, and 64-byte records across pages, keep
the table's rate.

The walk of a page follows the Mysid-GC interface (Records). Only word 0 of
a header decides a terminator, and a record that runs past the page end is
found from its two lengths alone, without reading further or checking its
CRC. The words after the end of a page's records are not read. The next
page's walk begins with its beat 0 at the queue head.

Each good record gives one record with its offset, length in words, victim
bit and key hash. Every page gives exactly one end marker after its last
record, also when it ends on a malformed record. When the page ends right
after a record, that record leaves first and the end marker in the next cycle
that ``record_ready`` allows. ``parser_busy`` is high from the first
beat of a page in the parser until its end marker has been taken.

Counter pulses
~~~~~~~~~~~~~~

The counter pulses ``record_good``, ``crc_error`` and ``malformed`` come one
cycle after the check, whether or not the record has yet been taken. Each
event is decided by one item that the walk passes to the register stage. For
``record_good`` and ``crc_error`` it is the aligned beat that holds the
record's last word. For ``malformed`` it is the item that ends the page,
which is formed at the decode for a record of one aligned beat and otherwise
with the record's first aligned beat. When nothing stalls, the pulse is high
in the third cycle after the one in which its item is formed (register stage,
CRC tree and check, pulse register).

A beat taken at ``rd_`` on edge *T*, while the parser waits for it, is at the
queue head from *T+1* to *T+2*. An item that needs that beat at the queue
head is formed in that cycle and pulses from *T+4* to *T+5*. The item comes a
cycle later, and pulses from *T+5* to *T+6*, in two cases. When the header is
decoded from that beat, the record's first aligned beat follows in the next
cycle. When a record ends in lane 7, its last aligned beat is the window's
low half, which holds the beat only after it has left the queue. So the lane
in which a record ends does not give the cycle by itself. A record of 28 bytes
that starts in lane 0 of the beat ends in lane 6 and still pulses from *T+5*
to *T+6*.

An overrun is found by the record's first aligned beat, which needs the beat
after the header beat when the header's lane plus *n* is 8 or more. The
header beat then leaves the queue at the decode, and the next beat decides
the event. In beat 511 the first aligned beat takes the page's last beat from
the window's low half and waits for no further beat.

.. list-table:: Parser counter pulses, for a deciding beat taken at ``rd_`` on *T* while the parser waits for it
   :header-rows: 1

   * - Event
     - Record
     - Deciding beat
     - Pulse
   * - ``record_good``, ``crc_error``
     - Ends in lanes 0 to 6, header in an earlier beat (100 bytes from lane
       0 of beat 0 to lane 0 of beat 3, or 28 bytes across a beat boundary)
     - The beat of its last word
     - *T+4* to *T+5*
   * - ``record_good``, ``crc_error``
     - Ends in lanes 0 to 6, header in the same beat (28 bytes from lane 0)
     - The beat of the record
     - *T+5* to *T+6*
   * - ``record_good``, ``crc_error``
     - Ends in lane 7
     - The beat of its last word
     - *T+5* to *T+6*
   * - ``malformed``
     - One aligned beat (32 bytes) at word 4089, found at the decode
     - Beat 511
     - *T+4* to *T+5*
   * - ``malformed``
     - Header lane plus *n* 8 or more, header not in beat 511
     - The beat after the header beat
     - *T+4* to *T+5*
   * - ``malformed``
     - Header lane plus *n* below 8, or header in beat 511
     - The header beat
     - *T+5* to *T+6*

A record that ends in lane 0 of beat 511 and an overrun of one aligned beat
at word 4089 after it share one item, so their pulses come in the same cycle.
Records that wait behind others in the parser pulse later, at most one item
a cycle.

Liveness
--------

A record or end marker is taken from the parser on an edge where
``record_valid`` and ``record_ready`` are both high. ``record_ready`` is a
register, so it looks one record ahead. It is set only if one more record
would still fit after the current edge. It is low while the core is in reset
and in the cycle after an edge that leaves any of the following full:

* The lookup queue, 32 lookups in flip-flops (key hash, offset and victim
  bit) from the edge that takes the record until the cycle of its response.
  The two lookup request registers below count as queue entries.
* The descriptor FIFO, 512 descriptors from the edge that takes them until
  they are loaded into the output register. A descriptor that leaves is
  counted one cycle late, which keeps the repacker's handshake out of this
  path.
* The second lookup request register.

With the repacker stopped, 513 records and end markers are therefore taken
(512 in the FIFO and one in the output register) before ``record_ready``
stays low.

Each good record is queued for a lookup on the edge that takes it. Two
registers hold the lookups not yet taken by the index port, and
``lookup_valid`` and ``lookup_hash`` come straight from the first. A record
taken on edge *N* is presented from edge *N+1* when the first register is
free, so the parser can deliver a record every cycle while the index port
takes a lookup every cycle.

Responses are paired with the oldest lookup in the queue, since the index
engine answers in request order. The comparison takes two cycles. In the
cycle of the response, the key hash is compared in four parts of 16 bits and
the location in one part, with the page taken from ``victim_page0`` or
``victim_page1`` by the entry's victim bit in that cycle. On the next edge
the parts are joined into the verdict, and ``record_live`` or
``record_dead`` pulses in the cycle after that, two cycles after the
response. A result of 1, 2 or 3 gives a dead record. A response while no
lookup is outstanding is a protocol error and is caught by an assertion.

.. list-table:: Liveness timing
   :header-rows: 1

   * - Event
     - Cycle
   * - ``lookup_valid`` for a record taken on edge *N*
     - From edge *N+1*, or when the lookup ahead of it leaves
   * - ``record_live`` or ``record_dead``
     - From edge *R+2* to *R+3* for a response sampled at the port on edge
       *R*, so the counter moves on *R+3*
   * - Earliest ``descriptor_valid`` of that record
     - From edge *R+3*
   * - An end marker
     - The cycle after the descriptor ahead of it is loaded, at the earliest

Descriptor FIFO
~~~~~~~~~~~~~~~

A descriptor is 27 bits: end bit (26), victim bit (25), offset (24:13) and
length (12:0). Descriptor *2k* of the sequence goes into bits 26:0 of word
*k* mod 256 of ``u_desc_fifo`` and descriptor *2k+1* into bits 58:32. Bits
31:27 and 63:59 are written as zero. An end marker keeps the offset and
length that the parser gave with it.

An even descriptor waits in a register until its partner arrives, and the
pair is written on the edge that takes the odd one. When a write and a read
are both due, the write takes the macro and the read goes on the next cycle.
Read data is taken into one of two word registers, and a read is issued only
when a word register is sure to be free when its data comes back. The output
register takes descriptors from the word registers in order. An even
descriptor whose partner has not yet come is taken from its waiting
register, and the word read later supplies only the odd half, so a lone
record or end marker at the end of the input is never held back. Each word
is written once and read once, one macro access per record.

Verdicts are kept in 512 bits of flip-flops, in record order (end markers
take no verdict). They are collected in a 15-bit staging register and move
into the array 16 at a time, and a verdict still in the staging register is
read from there. A record's descriptor is loaded into the output register
once its verdict has been written. ``descriptor_live`` reads 0 with an end
marker. ``liveness_busy`` is high from the edge that takes a record or end
marker until its descriptor has been handed to the repacker.

Repacker
--------

The repacker takes descriptors from liveness in order, into a queue of two.
A dead record is dropped in one cycle without any read. A live record is
placed at the next free word of the open page and handed to the read run. When
it lies right behind the record before it, both in the victim page and in the
output page, it only moves the end of the current run, so back-to-back records
are read as one stream and a beat that holds the end of one record and the
start of the next is read once. Any other record starts a new run.

The issue stage turns runs and page closes into operations, one a cycle. It
reads a beat only when its half is full and holds the record's victim page.
Each operation stays in a buffer of four until the consume stage has taken it,
three cycles after issue. The consume stage rotates the beat by the output
lane minus the input lane (mod 8), merges it into the output beat being built
and writes that beat once it is complete. When the output register still holds
a beat that the output has not taken, the consume stage turns the operation
away, and the operation is issued again together with every operation behind
it. A beat of the ingest buffer can therefore be read more than once.
``buffer_read`` and ``buffer_read_beat`` come from flip-flops.

The key hash of a record is taken from its words 1 and 2 as they pass the
consume stage. Records are given four relocation slots, so at most four
records are placed ahead of the oldest relocation not yet taken by the table.
Only records of 7 or 8 words can bring the hash words of two records into one
beat. The consume stage then takes the first hash and turns the beat away, and
the second hash is taken when the beat comes round again.

Page control
~~~~~~~~~~~~

A page is opened when a live record is waiting, no page is open, the previous
page's close has passed the consume stage and ``tag_busy`` of the next tag is
0. ``page_open`` follows one cycle after that decision, before the page's
first write and first relocation. It never comes before the ``page_close`` of
the page before. A record is placed only when it fits in the open page.

The close conditions of the Mysid-GC interface (Output page stream) are
decided as follows.

.. list-table::
   :header-rows: 1

   * - Condition
     - When it is decided
   * - The next live record does not fit
     - When that record is planned
   * - 256 records
     - When the 256th record is placed
   * - Last word written (exactly full)
     - When the record that fills word 4095 is placed
   * - Flush
     - See Flush and status

A close is carried out after every operation before it. It waits until every
relocation of the page has been taken by the table, then writes the partly
filled last beat, with zeros above the last record, and pulses ``page_close``
with ``close_beats`` = ceil(words / 8). Relocations of a page therefore all
reach the table before its ``page_close``. The last beat may still be waiting
in the repacker's output register when ``page_close`` is pulsed.

A full table does not close the open page. The repacker goes on placing
records while up to four relocations wait in its slots for table space, and
the wait always ends: a page holds at most 256 records and the table 256
entries, so a full table always holds entries of a closed page, whose confirm
will come. In the sustained workload the table stays full, and each
relocation of page *n+1* enters as an update of page *n* leaves. An earlier
rule that closed the open page whenever the table was full split every
second output page after four records and gave 1,041 cycles a page.

Ingest halves
~~~~~~~~~~~~~

Half A is released once the plan reaches a descriptor that starts at beat 256
or later, or the page's end marker. Half B is released at the end marker. A
release further waits until the half is full, no read of it is left in the run
or in the operation buffer, and ``half_full`` has fallen since the previous
release of that half. A record that crosses from A into B holds B from the
start of its run. Half A is also held while a relocation of the previous
victim page waits, because the next page to enter A overwrites that page's
number in ``victim_page0`` or ``victim_page1``. ``relocation_page`` is read
from these when the relocation is presented.

The repacker relies on three properties of ingest. The first page after reset
has victim bit 0, and the bit alternates page by page. The descriptors of a
page arrive only after the beats holding them have been written. ``half_full``
of a released half falls before that half is written again.

Flush and status
~~~~~~~~~~~~~~~~

While ``flush_request`` and ``upstream_idle`` are high, no descriptor is
offered and the repacker holds no work, the open page is closed.
``flush_done`` pulses once at the first such moment with no page open, after
the close and last beat have been taken, so a victim page that begins while
the flush is pending is closed and flushed as well. The next
pulse needs ``flush_request`` to have been low for at least one cycle.

``repacker_busy`` is high while a descriptor is queued, a run, close or read
is pending, a relocation waits, the output register holds a beat, or a half
release is pending. An open page with a partly built beat alone does not make
it busy, since the update unit reports the open page.

Output
------

The output buffer holds even beats in one pair of macros and odd beats in the
other, so the repacker can write beat *b* while the output reads beat *b-1*.
The output keeps up to four pages in a queue from ``page_open`` until their
last beat has left. The writer works on the oldest page whose beats are not
all written. It may run one page ahead of the page being streamed, and writes
beat *b* of that page once beat *b* of the streamed page has been sent, or
lies at or beyond its ``close_beats``. At most two pages are therefore in the
buffer. A read has priority over a write to the same half in the same cycle.

Beats are read in order, one a cycle, as soon as they have been written. A
beat written in cycle *c* is read in cycle *c+1* at the earliest and is
presented on ``pg_tdata`` in cycle *c+4*. Beats from ``close_beats`` to 511
are zeros and need no read. Beat 511 is read only after the page's
``page_close``, so the page's last beat never leaves before the update unit
has seen it closed. The next page's reads follow beat 511 without a gap.

``pg_tvalid``, ``pg_tdata``, ``pg_tlast`` and ``pg_tuser`` come from
flip-flops. ``pg_tready`` only enables the output register and, when the
register is held, makes the two reads in flight be issued again. Holding
``pg_tready`` low for *n* cycles therefore delays the stream by at most
*n* + 2 cycles. With ``pg_tready`` high and the writer at one beat a cycle the stream
runs at one beat a cycle, apart from the wait for ``page_close`` before beat
511.

``page_sent`` pulses in the cycle after beat 511 has been taken (from *T* to
*T+1* for beat 511 taken on *T*).
``output_busy`` is high while a page is queued, a read is in flight or
``pg_tvalid`` is high.

Conditional update
------------------

The conditional-update unit ``gc_update`` holds each relocation in the
pending-update table until the flash back end confirms its output page, then
issues it as a compare-and-swap through the index port and keeps it in the
in-flight window until its response has come back. A host overwrite that
meets an update in the window squashes it, and every new copy that does not
end up in the index is written to the dead-copy log. The rules below were
checked with two Murphi models before the RTL was written (see Protocol
models), and the RTL follows them cycle by cycle.

Pending-update table and page tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table is a circular table of 256 entries of 128 bits in two 256x64
macros, written in page order and read from the head. ``u_table_hash`` holds
the key hash and ``u_table_info`` holds the old word offset (bits 11:0), the
new word offset (23:12), the victim page number (42:24), the output page tag
(46:43) and the length (59:47). Bits 63:60 are written as zero. The full
victim page number is kept because a mostly dead victim can leave its few
relocations in the table long after it has left the ingest buffer. The read
and write pointers carry a ninth bit, so the table is full when they differ
by 256, and the table is full exactly in that state. Both macros are
single-port, so when a relocation and a table read both wait, they take the
macros in turn, one cycle each.

Each of the 16 tags is free, open, closed or confirmed.

.. list-table::
   :header-rows: 1

   * - Event
     - From
     - To
     - Effect
   * - ``page_open`` for the tag
     - free
     - open
     - ``tag_busy`` rises on the edge that samples the pulse
   * - ``page_close`` for the tag
     - open
     - closed
     - The table's write pointer after the close is stored as the page's end
   * - Program confirm for the tag
     - closed
     - confirmed
     - ``pgm_page`` is stored for the tag
   * - Last entry of the page read from the table
     - confirmed
     - free
     - ``tag_busy`` falls on the second edge after the cycle of that read

A confirm is registered at the port and acts on the next edge. A confirm for a
tag that is not closed at that moment is ignored and counted, with its
counter pulse high in the cycle after the edge on which it acts (from *C+1*
to *C+2* for a confirm sampled on *C*). This covers a
confirm for an open page or a free tag, a second confirm of a page, and a
confirm sampled at the port before the edge that samples the page's
``page_close``. The page at the head of the table is the oldest tag in use,
because tags are given in turn. Its state and end are kept in registers of
their own, so update issue never waits for a 16-way select. A page closed
without entries is freed when it is confirmed and reaches the head.

The repacker must write every relocation of a page before or in the cycle of
its ``page_close``, and must raise ``page_open`` no later than the first
relocation of the page. Assertions in the RTL check both.

Update issue
~~~~~~~~~~~~

Update issue reads the head entry once the head page is confirmed. The read
data leaves the wrapper two cycles after the read and is decoded in that
cycle. The new location is the stored flash page of the entry's tag with its
new offset, and the old location is its victim page with its old offset. On
the next edge the entry is *taken* into the issue queue, which holds three
entries in flip-flops. A read is issued only while the issue queue has room
for it and for every read still in flight, because the wrapper holds its read
data for one cycle only.

The window holds ``WINDOW_DEPTH`` slots in flip-flops behind clock gates,
each with the key hash, the new location, the length and five state bits
(valid, presented, answered, squashed, failed). The head of the issue queue
is presented to the index port when a slot is free. It is registered onto
``idx_req_data`` on the edge that takes it and moves into its slot on the
next edge. An update is therefore in the window from the edge on which it is
presented until its slot is freed, and at most ``WINDOW_DEPTH`` updates are
presented and not yet retired. The issue queue adds up to three taken
updates that are not yet presented. An update takes 27 cycles from
presentation to retirement at a 24-cycle round trip, and its slot takes the
next update one cycle later (see Throughput).

.. list-table:: Timing of one update, the table otherwise idle
   :header-rows: 1

   * - Edge
     - Event
   * - C
     - ``pgm_valid`` for the head page is sampled
   * - C+1
     - The page is confirmed
   * - C+4
     - The update is taken into the issue queue
   * - C+5
     - The request is presented on ``idx_req_valid``, if the port is free and
       it is the update's turn
   * - A
     - The index engine takes the request (``idx_req_ready`` high)
   * - R
     - The response is sampled on ``idx_rsp_valid``
   * - R+2
     - The update retires, with its log entry if its new copy is dead. Its
       counter pulse is high in the cycle from R+2 to R+3, for a squashed
       update too

Following updates of a page are presented at most every second edge.

Host-overwrite check
~~~~~~~~~~~~~~~~~~~~

``ovw_valid`` and ``ovw_hash`` are registered at the port on edge *N*. The
hash is kept in one copy for each group of four slots and one more for the
issue queue, to bound the fan-out, and each copy is placed with its slots.
Synthesis keeps every register as written, so the five copies are not merged
(``ovw_hash[0]`` drives exactly five flip-flops in the synthesized netlist). In
the cycle after *N* it is compared with the key hash of every update in the
issue queue, of the update being taken, and of every slot that is neither
squashed nor answered. A slot whose response is taken from the port in that
same cycle counts as answered, because its response was sampled on edge *N*
and so came back before the squash. Every match is marked squashed on edge
*N+1*, two cycles after the notification reached the port and within the three
cycles that the index engine's ordering allows. A queue head that matches is
not presented on edge *N+1* and moves into its slot as squashed and not
presented. A squashed update that was never presented is never presented
later. One that was presented stays at the port until the index engine takes
it, and its response is ignored. A squashed slot is masked from later
compares and from the failure path, so its new copy is logged once.

The outcome of a notification for each edge of an update's life is defined in
the Mysid-GC interface (Updates and host overwrites), with the example of a
confirm on edge C.

Responses and retirement
~~~~~~~~~~~~~~~~~~~~~~~~

An update response is paired with the oldest slot that is presented and has
no response yet, counted from the oldest slot. Answered slots that wait for
the log and squashed slots that were never presented are passed over. Slots
retire in the order of the updates, one per cycle. A slot retires once it is
answered, or at once if it was squashed before presentation. If it is
squashed or failed, its new location and length go into the log as it
retires. Retirement gives exactly one of the pulses ``update_ok``,
``update_failed`` and ``update_squashed``, in the order of the updates.

Dead-copy log
~~~~~~~~~~~~~

The log is a FIFO of 16 entries of 44 bits (new location and length) in
flip-flops, about 700 flip-flops in all. It takes at most one entry per
cycle, in the order of the updates, so a dead copy may wait in its slot for
an older update whose response has not come back. A dead copy that finds the
log full keeps its slot, the window fills and issue stops until software pops
an entry. A pop makes room for a push on the next edge, not in the same
cycle. ``log_location`` and ``log_length`` read zero while the log is empty.

Index port
~~~~~~~~~~

``gc_index_port`` holds one request register at the port. It loads when it is
empty or the index engine takes its request. Lookups and updates take turns
when both wait. After a lookup has been taken, the next turn belongs to the
updates if an update waited in that cycle or one was taken on the edge
before, because the update unit presents at most every second edge. The turn
is a register, so ``lookup_ready`` and the data select never wait for the
overwrite compare. An update squashed on its own turn leaves the register
empty for that cycle.

Responses are registered straight off the port every cycle. ``idx_rsp_ready``
is a flip-flop that rises on the first edge after reset, and a response counts
only if it met that ready on its edge. It is handed on in the next cycle by
its operation field. Operations 2 and 3 are dropped and pulse
``response_error``.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models in ``model/`` are checked with Rumur by ``make model`` in
that folder. It runs outside CI, and a model that runs past five minutes
fails.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
     - Size
     - States, time
   * - ``messages.m``
     - Messages between the block, the index engine and the flash back end
       (lookup, compare-and-swap and its response, host write and its
       notification, page program and confirm), each side a free process. A
       message that its receiver does not expect in its state is an error
     - 2 keys, each with its victim record and a record at its host location
       that can be collected too, 2 window entries, log of 1
     - 228,781 states, 4 s
   * - ``window.m``
     - The RTL's pipeline one edge at a time: tags, table, read pipeline,
       issue queue, presenting stage, slots, request and response port
       registers, notification register and compare, log with its stall
       rule. Repacker, back end, index engine, host, lookups and software
       are free inputs
     - 2 keys with one update each, 2 slots (and again with 1), issue queue
       of 2, table of 2, 2 tags, log of 1, 2 host writes per key
     - 186,981 and 159,582 states, about 65 s each

Both check ownership (every update sits in exactly one place, and the index
points at a new copy only after its page is confirmed), data (a key written
by the host never ends up at a new copy, no new copy in the index is logged,
every new copy that never reached the index is logged, and none twice), order
(each response pairs with its own update, the log follows the update order,
squashes happen as the Mysid-GC interface defines them and a squashed update
is never presented) and deadlock (from every state all updates can retire and
the log can drain). They leave out data widths, the 256-entry table and the
16-entry log, lookups' own responses, reset, and the timing of the repacker
and the back end, which are free. ``window.m`` takes lookups as free turns at
the port rather than the exact turn rule, which only adds behaviour.

The models decided these rules, each against a counterexample of the rule as
first written. Each counterexample runs as a test in the update unit's
testbench.

* A response pairs with the oldest presented slot *without a response*.
  Pairing with the oldest presented slot pairs the second of two responses on
  consecutive edges with the first update, which is still answered and
  waiting to retire.
* Answered slots are left out of the compare. Otherwise a notification after
  the response squashes an update that succeeded and logs its new copy.
* A response sampled on the notification's own edge counts as first.
* The queue head is not presented in the cycle of a matching compare, and
  the update being taken is compared too. Otherwise a squashed update is
  presented, or escapes the squash and counts as failed.
* The update in its presenting cycle is compared and moves into its slot as
  squashed and presented.
* A dead copy that finds the log full waits in its slot.
* The notification must not overtake responses to later requests. This is a
  duty of the index engine (Mysid-GC interface, Updates and host overwrites).

Throughput
----------

The sustained workload is a run of at least eight 16 KiB pages of 64-byte
records, all live. Each page costs 512 beats through each buffer and 512
index requests (256 lookups and 256 updates), so the ideal is 512 cycles a
page. Page boundaries and the wait for the program confirm, about 20 cycles a
page, bring the expected figure near 532 cycles. The workload's index engine
answers every request in 24 cycles and never stalls, and its flash back end
takes every beat and confirms each page 16 cycles after its last beat.

The figure ``page_cycles`` is the mean number of core cycles between the
completions of successive pages, from the second page to the last, where a
page completes when the response to its last update arrives. The sustained
run prints it as ``FIGURE page_cycles N``. The limit is 600.

When lookups and updates both wait, the index port gives updates every second
cycle, so a page's 256 updates take 512 cycles of the port. An update holds
its slot for 28 cycles: one to register the request, the 24-cycle round trip,
one to register the response, one to retire and one before the slot takes
the next update. The window keeps the port's pace with 28 / 2 = 14 slots.
With fewer slots a page takes about ``256 * 28 / WINDOW_DEPTH`` cycles, plus
the page boundary. The top-level sustained run gives 910 cycles a page at 8
slots and 538 at 14 and 16 (runs, Window depth and page_cycles). The
hand-off sheet's estimate of about 800 at 8 entries allows 25 cycles a slot,
one beyond the round trip. The update unit's testbench, where a lookup waits
in every cycle, measures 934 at 8 slots and 531 from 14 up (see Budgets).

Registers
---------

The AXI4-Lite channel registers run on ``clk_lite``, and the register file,
the counters and the log stay on ``clk``. The slave's handshakes are defined
in the Mysid-GC interface (AXI4-Lite registers). A write and a read may be
open at the same time.

A request acts on the register file in the ``clk`` cycle right after the
``clk_lite`` edge that raised it, the cycle in which ``lite_enable`` is low,
so each access acts exactly once. The timing below counts ``clk`` edges, with
*E* the ``clk_lite`` edge on which the write address and data are both held
(the later of the two handshakes) or on which the read address is taken.

.. list-table:: Register access timing
   :header-rows: 1

   * - Event
     - ``clk`` edge
   * - ``CTRL`` and the counters are written, ``flush_request`` rises,
       counters restart
     - *E+1*
   * - ``log_pop`` high
     - In the cycle from *E+1* to *E+2*
   * - Read value taken (the state of the cycle from *E* to *E+1*, before
       any write of edge *E+1*)
     - *E+1*
   * - ``axil_bvalid``, or ``axil_rvalid`` with ``axil_rdata``
     - *E+2*, the next ``clk_lite`` edge

A read and a write whose requests rise on one ``clk_lite`` edge therefore
act in the same ``clk`` cycle, and the read returns the value before the
write. On a ``CTRL.CLEAR`` write the counters restart at edge *E+1*, at the
count of their events in the cycle from *E* to *E+1* (Mysid-GC interface,
AXI4-Lite registers).

Details of single fields:

* ``CTRL.RUN``, ``FLUSH`` and ``CLEAR`` change only when ``axil_wstrb[0]`` is
  set. A write to ``LOG_POP`` pops once whatever its data and strobes.
* A ``FLUSH`` write in the cycle of ``flush_done`` is met by that flush, and
  ``FLUSH_PENDING`` falls, since every page taken by then has been copied.
* ``LOG_LOCATION`` and ``LOG_LENGTH`` are masked to zero here while
  ``log_count`` is zero.
* ``STATUS``, ``LOG_LOCATION`` and ``LOG_LENGTH`` give the state of the
  read's own cycle, as every other register does. The update unit keeps the
  oldest log entry in a register that takes the entry the log holds after
  each edge, so the 16-way select stays beside the log, and ``IDLE`` comes
  straight from the units' busy flags. A read taken on the ``clk_lite`` edge
  after a ``LOG_POP`` write (*E+2*) therefore returns the next entry and a
  ``LOG_COUNT`` one lower, and a dead copy of an update answered on *R* is
  seen by a read taken on *R+2*.
* There are 12 counters, 0x010 to 0x03C. A ``framing_error`` and a
  ``response_error`` in one cycle count as two events of ``FRAMING_ERRORS``.

Each counter sits behind its own clock gate, opened by its event, a clear or
the reset, and the captured read value behind another.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func`` and ``mbist``, 1.2 GHz grade
     - ``func`` and ``mbist``, 1.0625 GHz grade
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 833 ps
     - 941 ps
     - 10 ns, from the tester on the same port
   * - ``clk_lite``
     - output of the divider's clock gate ``u_lite_gate`` in
       ``gc_clock_reset``
     - 1666 ps, rising with every second ``clk`` edge
     - 1882 ps
     - the gate is open, so these registers see ``clk``
   * - ``tck``
     - port ``tck``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``clk_lite`` is the core clock gated by a toggle register, so it shares the
core tree and is synchronous to it. The toggle register ``lite_enable`` is
high in every ``clk`` cycle that ends at a ``clk_lite`` edge. It takes its
phase from the registered ``lite_phase``. Its next value is 1 when the
registered phase is 1, and its own inverse otherwise. With a correct
``lite_phase`` this only confirms the toggle, and a wrong start is corrected
within three cycles. After ``lite_phase`` is first high, the first
``clk_lite`` edge of the new phase comes on the third ``clk`` edge, and the
toggle register is known from then on in a four-state simulation. Neither the
phase register nor the toggle register is reset, so ``clk_lite`` keeps its
phase through a core reset.

Only the AXI4-Lite channel registers run on ``clk_lite`` (see Registers).
Paths between the two clocks are ordinary single-cycle paths of one ``clk``
period.

The grades differ only in the core clock's period and the port budgets,
which keep their share of the period (Mysid-GC integration notes, Release
2.0 and the speed grades). The layout is built against the 1.2 GHz
constraints, so the 1.0625 GHz grade has about 100 ps more on every path
inside the block and 55 to 71 ps more at the ``clk`` ports (see Budgets).

Resets
~~~~~~

``rst_n`` clears its synchronizer (two flip-flops with asynchronous clear)
at once. The synchronizer output then passes through two more flip-flops
without asynchronous reset, and every other register resets synchronously
from the second of these (``core_rst_n``). This makes the assertion as well
as the release synchronous and timed, so no register can see a reset edge in
the middle of a cycle and a request at a port can never be half cleared. In
``test_mode`` the synchronizer is bypassed. No ASAP7 scan flip-flop has an
asynchronous reset, so only the synchronizer's own flip-flops are
asynchronous, and they stay out of the scan chains.

.. list-table:: Core reset timing
   :header-rows: 1

   * - Event
     - ``clk`` edges after the change of ``rst_n``
   * - ``core_rst_n`` falls
     - 2 (the registers clear on the third)
   * - ``core_rst_n`` rises
     - 4, or 2 in ``test_mode``

The minimum length of ``rst_n`` in the Mysid-GC interface (Resets), 16
cycles of ``clk``, is made up as follows. Assertion takes three edges to
reach the registers, and the ``clk_lite`` registers need two of their own
edges, another four cycles, inside the reset. The rest is margin for the port
registers and the handshake pipelines, each of which clears in one cycle once
reset.

``trst_n`` has its own synchronizer ``u_trst_sync`` on ``tck`` (see Test
access port), followed by two plain flip-flops as for the core reset, whose
output clears the TAP's registers synchronously. The synchronizer output and
both stages are also ANDed into ``SELECT``, ``START`` and ``tdo`` as they
leave the TAP. ``trst_n`` held low therefore keeps the block in functional use
even with ``tck`` stopped, and the levels stay low until the registers have
cleared.

.. list-table:: TAP reset timing
   :header-rows: 1

   * - Event
     - Rising edges of ``tck``
     - In ``test_mode``
   * - ``SELECT``, ``START`` and ``tdo`` fall
     - at once, with ``trst_n``
     - at once, with ``trst_n``
   * - The TAP registers clear
     - 3 after ``trst_n`` falls, whatever its length
     - 3 after ``trst_n`` falls, which must all come before it rises
   * - ``tap_rst_n`` rises
     - 4 after ``trst_n`` rises
     - 2 after ``trst_n`` rises
   * - The TAP follows ``tms`` again
     - 5 after ``trst_n`` rises
     - 3 after ``trst_n`` rises

With ``tck`` stopped during the reset, the edges are counted from the moment
it runs again. The minimum length of ``trst_n`` in the Mysid-GC interface
(Resets) covers both columns.

Modes
~~~~~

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

Each mode has its own constraints file. The case analysis of the BIST select
sits on the output pin of the select register in ``gc_mbist``. That register
is a cell with an inverted output, so the value on its pin is the inverse of
the select.

Memory BIST and TAP
-------------------

Each SRAM wrapper contains the macro, the multiplexers between the
functional and the BIST port, and the read register. The BIST bus is common
to all 11 wrappers: ``bist_select``, ``bist_enable``, ``bist_write``,
``bist_address[7:0]``, ``bist_data`` (one bit, copied to every data bit),
``bist_check`` and ``bist_expect``. A wrapper raises its ``bist_fail`` in
the cycle in which ``bist_check`` is high and its read register differs from
``bist_expect`` in any bit. Since every macro has 256 words, one controller
runs March C- on all of them at once.

.. list-table:: Memories
   :header-rows: 1

   * - Wrapper
     - Unit and fail bit
     - ``MBIST_STATUS`` bit
   * - ``u_buf_a_lo``, ``u_buf_a_hi``, ``u_buf_b_lo``, ``u_buf_b_hi``
     - ``gc_ingest`` 0 to 3
     - 1 to 4
   * - ``u_buf_even_lo``, ``u_buf_even_hi``, ``u_buf_odd_lo``,
       ``u_buf_odd_hi``
     - ``gc_output`` 0 to 3
     - 5 to 8
   * - ``u_desc_fifo``
     - ``gc_liveness`` 0
     - 9
   * - ``u_table_hash``, ``u_table_info``
     - ``gc_update`` 0 and 1
     - 10 and 11

Memory BIST controller
~~~~~~~~~~~~~~~~~~~~~~

``gc_mbist`` takes ``SELECT`` and ``START`` into ``clk`` through two-flop
synchronizers. The BIST select register ``bist_select`` is a plain flip-flop
on ``clk``, cleared by ``rst_n`` and loaded every cycle from the synchronized
``SELECT``. It follows ``SELECT`` three ``clk`` edges after the TAP changes
it, so a TAP reset drops it within four cycles.

A test begins on the ``clk`` edge at which the synchronized ``START`` and the
select register are first both 1. With the usual sequence (``MBIST_CTRL`` =
0b01, then 0b11) that is the third edge after ``START`` leaves the TAP. A
single scan from 0b00 to 0b11 also begins a test, once the select register
is set, and so does ``SELECT`` rising while ``START`` is held at 1. The
beginning clears ``DONE`` and the fail bits.

From the next cycle the controller presents one operation a cycle on the BIST
bus, 2,560 in all (10 operations a word), in this order:

.. list-table::
   :header-rows: 1

   * - Element
     - Addresses
     - Operations at each address
   * - 0
     - 0 to 255
     - write 0
   * - 1
     - 0 to 255
     - read 0, write 1
   * - 2
     - 0 to 255
     - read 1, write 0
   * - 3
     - 255 to 0
     - read 0, write 1
   * - 4
     - 255 to 0
     - read 1, write 0
   * - 5
     - 255 to 0
     - read 0

``bist_enable``, ``bist_write``, ``bist_address`` and ``bist_data`` come
straight from flip-flops. During a read ``bist_data`` holds the expected
value. Every read presented while the select register is set is checked two
cycles later, when ``bist_check`` is high with that expected value on
``bist_expect``, and a ``bist_fail`` bit in that cycle sets the memory's
sticky fail bit at the end of it. ``DONE`` is set one cycle after the last
fail bit can change, so the two cross to ``tck`` in a consistent order. With
the usual sequence ``DONE`` rises on the 2,566th ``clk`` edge after ``START``
leaves the TAP (one more if the synchronizer resolves late). The test then
stops with every word of every memory at 0.

The test stops at the first edge at which the synchronized ``START`` or the
select register is 0. Checks of reads already presented still complete,
``DONE`` stays 0, and the fail bits keep what the test has found. A core
reset stops a test and clears ``DONE`` and the fail bits. If ``SELECT`` and
``START`` are still 1 after the reset, the select register sets again and a
new test begins. A TAP reset stops a test through the select register but
leaves ``DONE`` and the fail bits as they are.

The sequencer, the check pipeline, ``DONE`` and the fail bits are clocked
through the clock gate ``u_controller_gate``, which is open during reset,
from the beginning of a test until its last check, and in shift.

Test access port
~~~~~~~~~~~~~~~~

``gc_tap`` is an IEEE 1149.1 TAP on ``tck``. Its state register uses the
standard's state codes, and every register but ``tdo`` changes on the rising
edge of ``tck``. An Update-IR or Update-DR takes effect on the rising edge
that leaves the Update state, half a period after the standard's falling
edge. No scan sequence can tell the difference, and ``SELECT`` and ``START``
reach ``gc_mbist`` through synchronizers anyway.

The data registers share one 32-bit shift register. On Shift-DR it moves
towards bit 0, and ``tdi`` enters at the top bit of the selected register.
Capture-DR loads the register's present value for ``MBIST_CTRL`` and
``DONE`` with the fail bits, after their synchronizers, for
``MBIST_STATUS``. Only Update-DR of ``MBIST_CTRL`` loads a register.
``tdo`` comes from a flip-flop on the falling edge of ``tck``.
``MBIST_CTRL`` is kept through a Test-Logic-Reset reached by ``tms``, so that
a tester that resynchronizes the TAP that way does not stop a running test.

``trst_n`` enters through the reset synchronizer ``u_trst_sync`` on ``tck``.
Its output ``tap_sync_n`` passes two plain flip-flops, ``tap_reset_stage``
and ``tap_rst_n``, and while ``tap_rst_n`` is low every TAP register is
cleared at each rising edge of ``tck``. The synchronizer clears in the middle
of a cycle, and the two stages bring that edge onto a ``tck`` edge, so no TAP
register sees it untimed. The synchronizer output stays low until the second
rising edge after ``trst_n`` rises, so the stages are low from the first and
second edges after the fall and the registers clear on the third, however
short the pulse (see Resets for the whole sequence). After a pulse with
``tck`` stopped, ``tap_rst_n`` can still be high from before at the first two
edges, and the TAP then takes two more steps before it clears.

``SELECT``, ``START`` and ``tdo`` each leave the TAP through an AND with
``tap_sync_n``, ``tap_reset_stage`` and ``tap_rst_n``. They fall as soon as
``trst_n`` falls and stay low until the registers have cleared, so the
``MBIST_CTRL`` of before the reset never reaches ``gc_mbist`` and ``tdo``
reads 0. ``SELECT`` and ``START`` cross into ``clk`` through synchronizers,
which would take a glitch for a level, so their gate must not glitch. At
every ``tck`` edge of the sequence at least one input of each gate is low on
both sides of the edge, as the table shows for a reset with ``tck`` stopped
and ``MBIST_CTRL`` set.

.. list-table:: Gate inputs after a TAP reset with ``tck`` stopped
   :header-rows: 1

   * - Rising edge after ``tck`` starts
     - ``tap_sync_n``
     - ``tap_reset_stage``
     - ``tap_rst_n``
     - ``MBIST_CTRL``
     - Input low on both sides
   * - 1
     - 0
     - falls
     - 1 from before
     - old value
     - ``tap_sync_n``
   * - 2
     - rises
     - 0
     - falls
     - old value
     - ``tap_reset_stage``
   * - 3
     - 1
     - rises
     - 0
     - cleared
     - ``tap_rst_n``
   * - 4
     - 1
     - 1
     - rises
     - 0
     - ``MBIST_CTRL``

The ``tdo`` register changes on falling edges, so on a rising edge only the
three reset terms of its gate move, and it is cleared on the falling edge
after the second. A gate without ``tap_reset_stage`` would see ``tap_sync_n``
rise as ``tap_rst_n`` falls on the second edge. Release 2.3 gated ``SELECT``
and ``START`` with ``tap_sync_n`` alone, so the old ``SELECT`` reached the
core between the second and third edges, and ``tdo`` kept its value through
the reset. ``make tap-glitch`` proves the clearing, the release and the glitch
freedom of every gate from any start state, for every length of ``trst_n``
with ``tck`` stopped or running, and ``make test-tap-glitch`` sees the proof
fail on a gate without ``tap_reset_stage``. The proof takes each change of
``trst_n`` apart from the edges of ``tck``.

Because the TAP's registers keep their start state until ``tck`` runs, the
registers and ``mbist_fault`` runs of the bench are also run on the final
netlist from all zeros, all ones and three seeded random states
(``make gatesim-starts``), beside the random and all-ones starts of
sign-off's gate-level runs. Release 2.3's netlist failed them at the select
check and at ``tdo`` (record "Release 2.4: metal-only fix of the TAP
reset").

In ``test_mode`` the synchronizer is bypassed and ``tap_sync_n`` follows
``trst_n``. A pulse of ``trst_n`` with ``tck`` stopped then reaches no plain
stage, so the registers never clear, and ``SELECT`` and ``START`` come back
with ``trst_n``. In ``test_mode`` ``trst_n`` must therefore be low over three
rising edges of ``tck``. With ``trst_n`` low from power-up, the gates hold
``SELECT``, ``START`` and ``tdo`` at 0 while ``MBIST_CTRL`` is still unknown
in a four-state simulation.

``DONE`` and the 11 fail bits pass through two-flop synchronizers on ``tck``,
so a Capture-DR of ``MBIST_STATUS`` sees values at least two ``tck`` edges
old.

Scan
----

Every functional flip-flop is a scan flip-flop. There are 16 chains: chains 0
to 14 on ``clk``, which also carry the ``clk_lite`` registers because their
gate is open in shift, and chain 15 on ``tck``. The scan ports stand in the
RTL, with ``scan_out`` tied low there. Clock gates are ``clock_gate``
wrappers around the kit's ICG cell, with ``scan_en`` on its test enable.

The kit has no usable scan replacement, so the floorplan script swaps each
flip-flop for its scan twin on the database (``DFFHQN`` for ``SDFH``, same
drive and threshold voltage) and ties its scan enable to ``scan_en``. The
four flip-flops of the two reset synchronizers have an asynchronous clear and
no scan twin, so they stay out of the chains. After the first global
placement the chains are stitched by location, so that every later stage
times and repairs them:

* The ``clk`` flip-flops are sorted from west to east and cut into 15 stripes
  of equal flip-flop count. Each chain runs from its scan input up the west
  half of its stripe and down the east half.
* A flip-flop whose output only feeds the data pin of the next flip-flop on
  the same clock, such as a synchronizer's first stage, is followed by that
  flip-flop in its chain. No chain ends on a synchronizer's first stage, and
  its output reaches nothing else.
* Falling-edge flip-flops lead their chain. Chain 15 begins with ``tdo``.
* ``SDFH`` has only an inverted output, so each stage of a chain inverts.

Once the clock tree is built, the chains are stitched again along the tree,
with the same ports and lengths. Each core chain then begins and ends at the
flip-flop nearest its scan input and scan output, and a follower behind up
to two buffers or inverters also counts as a pair. A shift hop has only the clock-to-Q
delay of its source to cover the hold time, the clock uncertainty and the
derate of both clock paths below their common point. Between two leaves of
the tree that derate alone uses up the hold repair margin, so a chain ordered
by location took about 8,000 hold buffers. The new order walks the tree depth
first and takes all flip-flops of one leaf in a row, nearest first, so almost
every hop stays on one leaf. At each branch point the branches are taken
latest clocked first by their mean arrival, so that a hop between branches
mostly goes into a flip-flop clocked no later than its source. The sequence is then cut into the 15
``clk`` chains. Record "Scan chains along the clock tree" gives the hold
buffers before and after. The chain order file that the flow writes
(``scan_chains.txt``, and ``views/mysid_gc_scan_chains.txt`` for the tester)
lists the flip-flops of each chain from ``scan_in`` to ``scan_out``.

The tie cell that held a scan output low is removed, and the port moves to the
last flip-flop's output. The port buffers, inserted after stitching, sit
between each scan port and its chain.

.. list-table:: Chains of release 1.1, commit 43baead
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Shift at 100 MHz
   * - 0 to 14
     - ``clk``
     - 839 or 840
     - 8.40 us
   * - 15
     - ``tck``
     - 73
     - 0.73 us

The scan flip-flops are the registers of synthesis less the four
synchronizer flip-flops (12,663 in release 2.5). The ``clk`` chains are cut by flip-flop count
rather than by area, so they stay within one flip-flop of each other. The
chain order handed to the tester is ``views/mysid_gc_scan_chains.txt``
(integration notes, Hand-off views).

Spare cells and revision fields
-------------------------------

A late functional fix must go into the block as a metal-only change, with
every cell where it was and the base layers untouched. For that the block
carries groups of spare cells spread over the standard-cell area, and the
two revision fields that such a fix must change are held in tie cells with
an opposite tie cell beside each. The spares have no function until a fix
connects them. They stay tied off, so they only cost area and leakage.

Group content
~~~~~~~~~~~~~

The mix follows register revision 2, the fix that the plan was drawn from,
which took 32 cells: 13 NOR2, 14 OR2 and one each of NAND2, XNOR2, AND4, AND2 and
INV. The kit has no two-input multiplexer, so a multiplexer is an AO22 with
an inverter, and AO21 and OA21 cover the and-or terms that such fixes add.
The kit has no scan flop with a reset either, so a spare register is an SDFH
flop with an AND2 in front of its data pin for a synchronous reset. Every
spare is LVT, since a fix can land on an 833 ps path and a used spare flop
joins the LVT flops on the tree.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Used for
   * - ``NOR2x1``
     - 7
     - NOR terms, and AND4 with two NAND2
   * - ``OR2x2``
     - 7
     - OR terms
   * - ``NAND2x1``
     - 2
     - NAND terms
   * - ``AND2x2``
     - 2
     - AND terms, and the spare register's reset
   * - ``XNOR2x1``
     - 1
     - compares
   * - ``AO21x1``, ``OA21x2``, ``AO22x1``
     - 1 each
     - and-or terms, a multiplexer with the inverter
   * - ``INVx1``
     - 1
     - polarity, the multiplexer's select
   * - ``BUFx2``
     - 1
     - a long or loaded new net
   * - ``SDFHx1``
     - 1
     - a register
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

A group is 26 cells, 9.6 um of row, in two abutting rows of 4.97 and 4.64
um. Revision 2's mix fits in two groups: its 13 NOR2 and the AND4 (two NAND2
and a NOR2) take the 14 NOR2 and 3 of the 4 NAND2, its 14 OR2 take the 14
OR2, and the rest take one cell of a kind.

Pool and spread
~~~~~~~~~~~~~~~

One group stands at each point of a grid of 32 um across by 28 um up,
centred on the core. A point without rows under it (a macro, its keep-out or
a gap between macros) takes the nearest free pair of rows within 14 um in
each direction, which puts groups into the channels between facing macros
and along the macros' edges, where the read registers, BIST multiplexers and
hold buffers of the SRAM pins sit. A point with no free rows in that reach
gets no group. On this floorplan that is true of two points, in the 10 um
gaps between the north macros, where the floorplan leaves no rows. The rows
stop 2 um short of every macro, so no spare lies in a keep-out, and no group
covers a tap cell.

Worked on the final layout of release 2.0 (commit 767dfcf, 47,109 cells)
with the grid above, the pool and its spread come out as below. These are
planning figures of ``scripts/spare_plan.py``, which applies the grid rule to
that layout's rows and taps. The layout check measures the spread again on
each new layout. The radius
of a figure is the distance, centre to centre, within which a logic cell
finds that many groups. The rows for ``gc_update`` and ``gc_parser`` stand
for a fix of revision 2's size in the in-flight window and in the parser.

.. list-table:: Spare pool on release 2.0's layout
   :header-rows: 1

   * - Figure
     - Value
   * - Groups
     - 40 (42 grid points, 2 on the macro columns with no rows in reach)
   * - Spare cells
     - 1,040, 2.2% of 47,109
   * - Area
     - 104 um2, 0.27% of the core
   * - One group, every logic cell
     - within 23.0 um (99% within 19.2 um)
   * - Two groups (revision 2's mix), every logic cell
     - within 44.7 um (half within 21.7 um)
   * - Two groups from the centre of ``gc_regs``
     - 9.2 and 23.7 um
   * - Two groups from the centre of ``gc_update``
     - 4.3 and 25.8 um
   * - Two groups from the centre of ``gc_parser``
     - 18.1 and 22.2 um

The register unit lies along the south edge, so its second group is one grid
row up, at 23.7 um rather than about 20 um. A finer grid of 28 by 28 um
brought it to 10.5 um but took 46 groups (1,196 cells, 2.5%). The limits of
the layout check are one group within 25 um of every logic cell and two
within 50 um, with all 40 groups. A change that loses a group is a change of
this plan and must come back to it.

Placement and tie-off
~~~~~~~~~~~~~~~~~~~~~

The spare stage runs after the power grid and before global placement, so
the placer fills the rows around the groups. Each group's cells are placed
side by side in its two rows, with the tie cell first, and set ``FIXED``.
Every input of the group, the flop's clock, scan input and scan enable
included, is on the group's ``TIELOx1``, and every output is left open. The
gates and the tie cell are also marked don't-touch, so repair neither
resizes nor removes them. The flops are not, since the tree builder stops on
a don't-touch flop, but their clock is a tie net, so the tree never reaches
them, and nothing else repairs a cell whose outputs are open.

Every spare is named ``spare_GG_KIND_N`` (group, kind, index). The scan swap
only sees plain flops, and the stitch, the chain count, the chain order file
and the scan shift run leave out ``spare_*``. A spare flop is therefore in no
chain until a fix splices it in.

Revision fields
~~~~~~~~~~~~~~~

Two fields tell revisions apart: the ``IDCODE`` version (4 bits) in
``gc_tap`` and the revision byte of ``ID`` in ``gc_regs``, 12 bits in all.
Each bit is driven by the tie cell of its present value in the
``revision_field`` wrapper, which synthesis keeps with its output net. The
spare stage places each such tie cell with the opposite tie cell beside it
in the same row, both ``FIXED``. The partner is named
``revision_partner_FIELD_BIT`` and drives nothing. The four ``IDCODE``
pairs sit in one row beside the test port's pins and the eight ``ID`` pairs
beside the AXI4-Lite read data pins. Synthesis drops a tie cell that drives
nothing, so the pairs cannot be written in the RTL.

To change a bit, its net moves from one tie cell's output to the
partner's, whose pin is 0.162 um away. The router takes the net off the old
pin and re-routes it from the new one, on V1 and M2 to M7. The net runs to its
load (about 40 um for the ``IDCODE`` bits), so the re-routed wire is that long.
Routed with every other net held (Metal-only fixes), it moves no other wire.

The ``IDCODE`` version is raised with every change of chain order or capture
values, metal-only fixes included, and ``ID``'s revision byte with every
functional fix. Releases 1.0 to 2.0 changed chain order at 1.1 and 2.0 and
capture values at 1.2 but all read version 1, so a tester cannot tell their
pattern sets apart.

.. list-table:: Revision fields by release
   :header-rows: 1

   * - Releases
     - ``IDCODE``
     - ``ID``
   * - 1.0, 1.1
     - 0x1D47_C001
     - 0x4D47_4301
   * - 1.2 to 2.0
     - 0x1D47_C001
     - 0x4D47_4302
   * - 2.1 to 2.3
     - 0x2D47_C001
     - 0x4D47_4302
   * - 2.4 (metal-only fix of the TAP reset)
     - 0x3D47_C001
     - 0x4D47_4303
   * - 2.5 (new run, register read timing)
     - 0x4D47_C001
     - 0x4D47_4304

Metal-only fixes
~~~~~~~~~~~~~~~~

In ASAP7 a cell's pins lie on M1 inside the cell, and signals route on M2 to
M7 (M8 and M9 carry power only). A metal-only fix may change the signal
wiring on V1 and M2 to M7 and the vias between them. Everything below V1
(wells, diffusion, gates, local interconnect and M1, the cells' pins and the
M1 rails) stays identical, as do the power grid, the pins and every cell's
place and orientation.

A fix is made as follows:

1. Change the RTL, synthesize it, and compare the new netlist with the
   routed one to find the changed logic cones.
2. Map the new gates onto the nearest spare groups, and connect them in the
   database. A connected spare input leaves the tie net.
3. A used spare flop takes the clock of the register that it implements:
   the nearest leaf net of the same clock and the same clock gate in the
   tree (a free ``clk`` leaf, a gated one, ``clk_lite`` or ``tck``). Its scan
   enable moves from the tie net to ``scan_en``, and it is spliced into a
   chain of that clock between two flops of that leaf, so that full scan
   holds. It is renamed without the ``spare_`` prefix (the name is the
   database's alone), so that the chain count, the chain order view, the scan
   shift run and the clock report take it in like any other flop. That chain
   is then one flop longer than the others. The chain order view is written
   again and the ``IDCODE`` version raised by metal.
4. Route with placement fixed. The wires of every touched net are removed,
   and those nets are routed in a session of their own, in which every other
   net is held as fixed special wiring of exactly its shapes. Their wiring is
   then spliced back into the database. The global and detailed routers
   therefore lay the touched nets alone, and a layer limit binds them alone.
   On the routed database itself a layer limit stops at the old nets'
   guides, and the detailed router moves neighbouring wires aside.
5. Sign off with a configuration whose frozen table keeps the base layers,
   the placement, the pins, the outline and the clock tree of the release,
   and the supply layers M8, M9, V7 and V8. The masks that change are found
   by comparing the merged geometry of each layer of the two GDS files. A
   comparison of shapes would not do, since every new via on a pin draws its
   own M1 enclosure inside the pin. No layer below V1 may change, and
   every difference on V1 to M7 must touch the wiring of a net that differs
   between the two DEFs. ``make masks`` at commit fa38fb4 makes this
   comparison against the base release and names the nets behind each
   changed mask.

Release 2.4 fixed the TAP reset this way, with six spare gates on release
2.3's layout and its 16 nets routed on M2 and M3 (record "Release 2.4:
metal-only fix of the TAP reset"). Its stage (``flow/metal_fix.tcl``,
``flow/fix_route.tcl``, ``flow/fix_final.tcl``, ``flow/fix_check.tcl`` and
the scripts that they call), its checks and the patches in ``eco/`` stay in
the tree for the next fix, outside the build and CI, and run at commit
fa38fb4. Release 2.5 is a new run, so the fix is part of the
RTL and no spare is used.

Equivalence and a zero-delay simulation cannot see a glitch, so the TAP's
gates are also held to their structure on the final netlist
(``make fix-tree``). Each sink (the D pins of the first stages of the select
and start synchronizers, and the port ``tdo``) must be fed by a tree of AND,
OR, NAND, NOR and inverter cells, with buffers allowed as single-input
cells, in which each of its sources enters exactly once. The sources are the
control bit (or the ``tdo`` flop), the trst_n synchronizer's output and both
plain stages, and no other register or port may reach the cone. The
synchronizer output is the first net after its second stage that has more
than one load cell, so the test_mode bypass gate counts as part of it.
Synthesis makes each sink's gate one AND4 with inverters on three inputs.

Costs
~~~~~

The spares add 0.27 points of utilization and about 2% of the cells. From
the typical Liberty with every input low, a group leaks 32 nW, so the pool
leaks about 1.3 uW, 0.1% of the block's 1.49 mW. Inputs held low are the
NOR2 cells' leakiest state (3.6 times that with both inputs high), which at
this total does not matter. The spares draw no switching power, so their own
current adds nothing to the drop, but the drop moves with the new placement
that they cause. The figures of release 2.1's layout, the drop among them,
are in its run record.

Power recovery
--------------

The power recovery takes the routed layout (``build/mysid_gc/final``) and
gives back standard-cell power where its extracted timing has room. It was
planned on release 2.1's layout, first run in release 2.2 and corrected in
release 2.3 (Placement and routing), and in release 2.5 it runs on the new
layout of the same build. The function, the netlist logic, the clock tree's
cells, the pins, the outline, the macros, the power grid, the spare cells,
the tie pairs and the scan chain order stay those of the layout that it
starts from, so the test patterns stay valid and the revision fields do not
change. The recovery is a scripted stage (``make power``) on that database,
and its own checks compare the release with it (equivalence of the
netlists, the abstract byte for byte, the list of changed cells and the new
wires).

The release aims at 10% less standard-cell power at 833 ps on the sustained
workload (at most 26.66 mW), with leakage no higher than release 2.1's. It
keeps at 833 ps a setup slack of at least +25 ps in ``func`` and ``mbist``
at SS, hold of at least +8 ps at FF, TT and SS in every mode, and every port
budget, and the 941 ps grade on the same layout. The SLVT share may not rise
above release 2.1's 3.3%, and the static drop, skew and insertion limits of
this specification stand.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 2.1 draws 111.73 mW at 833 ps on the sustained workload at the
typical corner. The SRAMs' line (their view plus the stated access power) is
82.11 mW, and no change to the logic moves it. The standard cells take the
other 29.62 mW. The table splits them by kind, from the sign-off run's power
of each instance (``make power-parts`` on release 2.1's run).

.. list-table:: Standard-cell power of release 2.1 at 833 ps, TT
   :header-rows: 1

   * - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - Flip-flops
     - 12,673
     - 11.02
     - 2.10
     - 13.16
   * - Clock tree buffers and clock gates
     - 943 and 162
     - 1.79
     - 3.25
     - 5.04
   * - Logic
     - 23,670
     - 2.08
     - 3.67
     - 5.76
   * - Repair buffers
     - 3,893
     - 0.46
     - 3.06
     - 3.52
   * - Hold buffers
     - 4,281
     - 0.95
     - 0.72
     - 1.67
   * - Port buffers
     - 965
     - 0.19
     - 0.26
     - 0.45

Leakage is 0.06 mW of the standard cells at TT (1.42 mW of the 1.48 mW is
the SRAMs'). The flops' internal power is almost all spent at their clock
pins on every edge. Flops and clock tree together take 61% of the
standard-cell power, and the flops' internal power with the tree 54%. That
part changes only with more clock gating, which would change the netlist
logic, so this release leaves it. By unit, the
parser (2.80 mW), ingest (2.34 mW), output (2.18 mW) and repacker
(2.07 mW) spend most of the logic, repair, hold and port buffer power. Most
of the repair buffers' power is the switching of the long, busy nets that
they drive, which stays with the net whether or not the buffer does.

What each method can give
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_bounds.tcl`` applies each change to every cell that it could
touch, with no regard to timing, on release 2.1's sign-off database and
workload activity. Each step adds to the one before, so each figure is an
upper bound of what its method gives.

.. list-table:: Upper bounds on release 2.1, standard cells at 833 ps, TT
   :header-rows: 1

   * - Change
     - Standard cells (mW)
     - Step (mW)
   * - As signed off
     - 29.62
     -
   * - Every flop from LVT to RVT
     - 28.94
     - -0.68
   * - Every LVT and SLVT data cell to RVT
     - 28.76
     - -0.18
   * - Every hold buffer to the delay cell of its width
     - 28.19
     - -0.58
   * - Every data cell to the smallest size that the flow allows
     - 28.04
     - -0.14
   * - Every clock leaf buffer one size down
     - 27.60
     - -0.45

All of them together give 2.02 mW, 6.8%. Taking out hold buffers adds to
that, at most their remaining 1.10 mW, which would reach 10.5% only with
every hold buffer gone, and release 2.1's fast-corner hold of +10.2 ps needs
most of them. So the release's 10% (26.66 mW) cannot be reached by these
methods on this clock tree and flop count, and the release aims at as much
of the bound as timing allows. The last step of the script resizes every
BUFx12f and BUFx8 of the tree, trunk buffers included, so it bounds the
leaves loosely. Leakage does not limit anything here, because every change
lowers it.

How much slack may be used
~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 2.1's layout, with the layout session's own extraction
(``make slack-classes``), no cell has less than 35 ps of setup slack at the
slow corner in the functional and BIST modes, and 11,535 of the 12,673
flops and 18,902 of the 23,670 logic cells have 100 ps or more. Shift has
582 ps or more. Hold at the fast corner is the tight side: 488 flops have
less than 15 ps and the worst is 12.5 ps.

The layout session reads setup about 6 ps under sign-off (35.5 against
41.4 ps) and fast-corner hold about 2 ps over it (12.6 against 10.2 ps). A
change is therefore kept only where every slack that it touches stays at
30 ps or more for setup and 14 ps or more for hold, at every corner, or gets
no worse where it already stood lower. A touched slack is that of every
signal pin of the cell and of the drivers of its input nets, so a changed
input load is seen on the other branches of those nets. A change that moves
a pin (a delay cell, a smaller size, a smaller clock leaf) gets new wires,
which cost a first layout up to 15 ps on some paths, so it must keep 40 ps
of setup slack. The slew at the loads of a changed cell may rise to 270 ps
against the kit's 320 ps, or stay no worse than it was, and after each class
a missed slew, load or fanout limit puts the cell that drives the net back.
Cells with no timed path through them, such as the scan enable's tree, are
not changed.

A removal shortens its own path and adds a small load to its driver, so its
setup is judged on the routed result only. Once the touched nets are
routed, the wires are extracted again. Every
changed cell on a path under 24 ps of setup slack goes back to the base layout's
master and its nets are routed again, for up to three rounds. The stage
stops when the routed result has less than 24 ps of setup or 12 ps of hold
slack or misses a limit, which keeps sign-off's +25 ps and +8 ps.

An RVT flop's clock pin has about 3% less load than an LVT one's, so the
flop changes move the clock leaves a little, and a port path that counts its
budget from the tree's mean arrival can lose a few picoseconds without any
of its cells changing. The routed check covers this.

Methods, in the order of the stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Hold chains. Hold repair strung BUFx2 and BUFx4 cells in chains in front
   of the SRAM pins (573 chains, 0.83 mW), flop data pins (560, 0.28 mW),
   other logic (589, 0.51 mW) and scan inputs (264, 0.02 mW), with 28 more
   that end at several kinds, a port or nothing, 2,014 in all. Each buffer
   becomes the kit's delay cell of its width (HB2xp67 for BUFx2, HB3xp67 for
   BUFx3, HB4xp67 for BUFx4), which gives about 1.8 times a BUFx4's delay at
   the fast corner for a sixth of its switching energy. The platform bars
   these cells from repair for routing density; here each takes a buffer's
   place exactly, so the density does not change.
2. Flops from LVT to RVT where the slacks allow. RVT flops take less
   internal power at each edge for a slower clock-to-output and a longer
   setup time. A large flop driving a heavy net can lose 50 ps, so each flop
   is checked on its own.
3. LVT and SLVT data cells (logic, repair, port and hold buffers) to RVT.
4. Data cells down to the smallest size of their family that keeps the
   slacks, never to the sizes that the platform bars.
5. Clock leaf buffers down to the smallest of BUFx4, BUFx6f and BUFx8,
   where the leaf's latest flop stays no later than the latest free flop
   before the stage (the latest sink of all for a gated leaf), the slacks at
   its flops hold and its flops' clock slew stays under 50 ps or no worse,
   so that neither the skew nor the insertion delay grows (free-flop skew
   30 ps, all sinks 80 ps and insertion 350 ps at SS, against release 2.1's
   26.0, 59.3 and 287 ps). Leaves that feed clock gates keep their size.
   This step is the third attempt only (see below).
6. One hold buffer out of a chain, where its slow-corner delay, scaled to
   each corner (at least 1/1.3 of it at the typical corner and 1/1.8 at the
   fast one), fits that corner's hold slack less the 14 ps floor and 3 ps,
   where its output wire is under 2 fF, and where its driver can take the
   joined load (8 fF for a delay cell, 15 fF for another driver). Chains can
   stand in series on one path, so a removal is kept only where none of its
   endpoints has lost a buffer already. Its loads move to its input net. The
   slacks of a net whose loads moved are not valid until it is routed again,
   so this is the last change before routing.
7. Steps 2 and 3 once more on the extracted routed wires (release 2.3).
   Routing gave some paths more slack than the stage read before it, and a
   flavour swap needs no new wire, so the same floors apply and nothing is
   routed again. On release 2.1's layout this moved 290 more flops and 193
   more data cells to RVT, and on release 2.5's 276 more flops and 139 more
   logic and buffer cells.

The clock tree's buffers and gates, the spares and tie cells, the SRAMs and
the fill and tap cells are not touched in the release.

Since the bound misses the target, three attempts were made, each a superset
of the one before: flavours alone (steps 2 and 3, no new wires), then the
hold chains, sizes and removals (steps 1 to 4 and 6), then the clock leaves
as well. ``POWER_CLASSES`` names the steps of a run, so each attempt
rebuilds. The release is the second, whose standard cells drew 28.08 mW at
833 ps by sign-off in release 2.2, 5.2% less than release 2.1's, and draw
27.87 mW in release 2.5. The third gained about
0.05 mW, but
the resized leaves' parent nets, routed again for the new pin shapes, moved
other leaves by up to 5 ps, and the free-flop skew at SS came to 31.5 ps
against the plan's 30.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

No unchanged cell moves. A changed cell keeps its place and orientation and
is no wider than it was: a flavour swap keeps the cell's layout apart from
the threshold implant, a smaller size is narrower, and a delay cell has its
buffer's width. A removed buffer leaves a gap that fill and decap cells take.

The kit's L, R and SL variants of a cell have the same pin and obstruction
shapes on every routing and cut layer, and differ only in their threshold
implant layers. A flavour swap therefore leaves every wire connected and
clear, and its nets keep the base layout's wires. A smaller size or a delay cell
has other pin shapes, so the nets on its pins are routed again, as is the
input net of every removed buffer, which takes the buffer's loads. The stage
compares the masters' shapes itself, rather than trusting the names, and
makes the changes of footprint and the removals with the incremental global
router following them, after the flavour swaps. The router then routes
exactly those nets (6,456 in release 2.5), and the detailed router may move
a sound wire of another net aside to make way (393 nets, 11 of them clock
nets, each next to a marked net's changed wires or to a removed or resized
cell). Every other net, and every other clock net, keeps the base layout's
wires. The stage lists the nets
that it marks and the nets that the router laid again, and the new wires
check holds the release's DEF to those lists.

Release 2.2's stage opened the incremental global router before its first
edit, so the router took every swap as a change of pins and laid the nets of
every changed cell again: 17,262 nets had new wires (923 of them the removed
buffers' output nets), 152 of them clock nets by the new wires check.

The rounds after routing judge every changed cell on the new wires. A cell
that goes back to its old master in those rounds is routed again only where
the footprint changes. Every change goes to a list (instance, master before
and after, slack before and after), which is a hand-off view. The master
before is always the base layout's, also for a buffer that the stage first made
a delay cell or a smaller size and then removed, and the change list check
compares every line with both DEFs.

Checks of the result
~~~~~~~~~~~~~~~~~~~~

The new netlist is proved equal to the base layout's final netlist,
register by register with the scan paths included (``make equiv-eco``).
Releases 2.2 and 2.3 were signed off with a frozen table against release
2.1's final DEF (ports, pins, pin order, outline, placement, clock tree,
netlist logic and the supply layers) and goals on the moved, added and
removed cells. Release 2.5 is a new run, so it has no frozen table, and its
goals are the recovery's power and margins. ``make new-wires`` names every
net with new wires that the stage did not mark and every clock net whose
wiring differs from the base layout's, each with its cause, and ``make
change-list`` holds every line of the list of changed cells to both DEFs.
``make unchanged-views`` holds the abstract, the pins, the die area and the
rows to the base layout's byte for byte. Its
``equiv`` and ``rtl`` checks, the gate-level runs (scan shift through every
chain, the four-state reset run and MBIST on the final netlist), the clock
reports, the target checks (spares and tie pairs unchanged, chains and pin
order) and the model and constraint checks run as for every release.

Floorplan
---------

Outline
~~~~~~~

The core is sized so that the standard cells, counted at their scan twins'
area, and the 11 macros fill 53% of it, in a rectangle of about 4:3, wider
than tall. In the synthesis of commit 620c982 the cells take 7,299 um2. A
256x128 macro is 16.72 by 84 um and a 256x64 is 16.72 by 42 um, so the
macros take 8 x 1,404.5 + 3 x 702.2 = 13,343 um2. At 53% the core would be
38,947 um2, which is 170.9 um tall at 4:3.

The core must also hold two 256x128 macros stacked in one column with their
keep-outs, 2 x 84 + 2 x 2.16 = 172.32 um. Sizes snap to 2.16 um, where the
0.27 um row height meets the 0.048 um M4 pitch that the macros' pins follow.
The core is therefore 172.80 um tall, and its width follows from the
utilization: 224.64 um, 38,818 um2, an aspect of 1.30 to 1, near 4:3. A
margin of 2.16 um on every side gives a die of 228.96 by 177.12 um
(40,553 um2). An earlier outline kept the width at 4:3 of the height
(231.12 um) and started at 51.7%, short of the target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Core
     - 224.64 x 172.80 um, from (2.16, 2.16) um
     - floorplan, at RTL freeze
   * - Die
     - 228.96 x 177.12 um, 40,553 um2
     - floorplan, at RTL freeze
   * - Utilization at the floorplan
     - 53.0%
     - floorplan, RTL of commit 8cd5bd9
   * - Utilization after placement
     - 53.4%, with port buffers and repair buffers
     - detailed placement, commit 620c982
   * - Rows
     - 640 rows of 0.27 um, cut 2 um short of every macro
     - floorplan
   * - Tap and end cells
     - 7,958, taps at most 25 um apart
     - detailed placement, commit 620c982

The outline is fixed at RTL freeze. From release 2.1 the floorplan script
sets this core and die directly instead of deriving them from the cell area,
so that the spare cells, or any later change of the netlist, cannot move a
pin.

Macros
~~~~~~

The macros follow the data flow from west to east. Each keeps its long side
upright (R0, MX, MY or R180), so that its M4 pins stay on a vertical edge.
R0 puts the pins on the west edge and MY on the east edge. The two macros of
a pair face each other across a channel of 20 um, which leaves 16 um of rows
between the keep-outs for the read registers (256 flip-flops a half), the
BIST multiplexers and the hold buffers on the SRAM inputs.

.. list-table:: Macro placement (lower-left corner in um)
   :header-rows: 1

   * - Macro
     - Place
     - Position
     - Orientation
   * - ``u_ingest.u_buf_a_lo``
     - west, north
     - (20.14, 90.72)
     - MY, pins east
   * - ``u_ingest.u_buf_a_hi``
     - west, north
     - (56.86, 90.72)
     - R0, pins west
   * - ``u_ingest.u_buf_b_lo``
     - west, south
     - (20.14, 2.16)
     - MY, pins east
   * - ``u_ingest.u_buf_b_hi``
     - west, south
     - (56.86, 2.16)
     - R0, pins west
   * - ``u_liveness.u_desc_fifo``
     - centre west
     - (97.58, 66.96)
     - R0, pins west
   * - ``u_update.u_table_hash``
     - north centre
     - (87.75, 131.76)
     - MY, pins east
   * - ``u_update.u_table_info``
     - north centre
     - (124.47, 131.76)
     - R0, pins west
   * - ``u_output.u_buf_even_lo``
     - east, north
     - (155.36, 90.72)
     - MY, pins east
   * - ``u_output.u_buf_even_hi``
     - east, north
     - (192.08, 90.72)
     - R0, pins west
   * - ``u_output.u_buf_odd_lo``
     - east, south
     - (155.36, 2.16)
     - MY, pins east
   * - ``u_output.u_buf_odd_hi``
     - east, south
     - (192.08, 2.16)
     - R0, pins west

Ingest half A is in the north and half B in the south of the west column
pair, behind a strip of 18 um at the west edge for the ``rd_`` pins and the
port slots. The descriptor FIFO stands in the centre west with its pins
towards the parser, and the repacker fills the centre. The output halves,
even in the north and odd in the south, stand in the east before a strip of
18 um for the output registers and the ``pg_`` pins. The pending-update table
stands at the north edge in the centre, under the ``idx_``, ``ovw_`` and
``pgm_`` pins, with its two macros facing across a channel of 20 um. The
window does not fit in that channel (about 1,500 um2 of cells against 672 um2
of rows), so the placer spreads it east of the table, below the north pins,
with the index port. AXI4-Lite, the registers, MBIST, the TAP,
clocks and resets sit in the south centre above the south pins. The datapath
of 256 bits thus runs straight from west to east between the macro columns.

Every macro has a keep-out of 2 um on each side, where rows are cut and no
cell is placed. Rows are cut 2 um short of each macro, and every row piece is
ended by a tap cell, so every cell lies within 30 um of a tap, beside the
macros too.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

Pins are placed from the pin-order file ``pins/mysid_gc.pins``, which is
also the pin order handed to the top (Mysid-GC integration notes, Pins). The
``rd_`` pins are on the west edge and the ``pg_`` pins on the east edge, on
M4. The ``idx_``, ``ovw_`` and ``pgm_`` pins are on the north edge and the
clock, reset, scan, test and ``axil_`` pins on the south edge, on M5. Each
edge spreads its pins evenly over a stretch of its length. The closest are
about 0.54 um apart (349 pins on 80% of the north edge), against an M4 and
M5 pitch of 0.048 um.

Signals route on M2 to M7, and the clock on M4 to M7. Every third M7 track
across the whole die belongs to the controller's buses. M7 is vertical with
a pitch of 64 nm, so the reserved tracks stand 192 nm apart, 1,227 of them
from x = 0.016 um. The floorplan script blocks each with a routing
obstruction of the track's width over the full height of the die. The grid
keeps its M7 landing pads off these tracks (see Power grid). M8 and M9 carry
power only.

Power grid
----------

Bumps sit on a 50 um grid over the block, alternating VDD and VSS in a
checkerboard, and are the only feed points. Each bump has a 20 um square pad.
The array is centred on the die with as many rows and columns as keep every
pad inside it, which gives ``floor((228.96 - 20) / 50) + 1`` = 5 columns and
``floor((177.12 - 20) / 50) + 1`` = 4 rows. The first bump is at (14.48,
13.56) um and is VDD, and a bump is VDD where its row and column numbers add
up to an even number, so there are 20 bumps and 10 on each rail. An offset
that left only three rows would feed the top 47 um of the block from one side
and cost about 12 mV in M8 and M9 alone. The bump map is given in the
Mysid-GC integration notes (Power and bumps). A script writes it from the
die and the grid, together with the feed points for the sign-off drop
analysis, which are the points where a bump's own rail has M9 straps under
its pad (200 on VDD and 192 on VSS). The M9 pattern starts with the VDD
strap at x = 5.28 um, so the pads of the west column, from 4.48 to 24.48 um,
cover four straps of their rail like every other pad. ``scripts/bumps.py``
stops unless every pad covers exactly four.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one rail
     - Purpose
   * - M1, M2
     - across
     - 0.018 um
     - every row
     - Followpins on the cell rails
   * - M5
     - upright
     - 0.12 um
     - 5.376 um
     - Mesh, VDD and VSS 2.688 um apart, each centred between two reserved
       M7 tracks. It also takes the macros' M4 supply pins
   * - M6
     - across
     - 0.288 um
     - 5.4 um
     - Mesh
   * - M7
     -
     -
     -
     - No straps, only the landing pads of the via stacks
   * - M8
     - across
     - 1.6 um
     - 5.4 um
     - One strap in every gap between M6 straps
   * - M9
     - upright
     - 1.4 um
     - 5 um
     - VDD and VSS pairs at a tenth of the bump pitch, so each pad covers
       four straps of its own rail

The M5 pitch is 28 periods of the reserved M7 tracks (28 x 0.192 um). Each M5
strap lies 0.112 um past a multiple of 0.192 um from the die's edge, halfway
between two reserved tracks, and the via stacks above it use a single column
of cuts, so their M7 pads never touch a reserved track. Each M8 strap lies
between two M6 straps, since a via stack cannot pass through an M6 strap on
its way down to M5.

.. list-table:: Via stacks
   :header-rows: 1

   * - Between
     - Where
     - Cuts
   * - M1 and M2
     - Along the rails
     - One row
   * - M2 and M5
     - Every crossing of a rail and an M5 strap of its net
     - 3 on V2, 2 on V3, 2 on V4
   * - M5 and M6
     - Every crossing of their straps
     - 1 by 2
   * - M5 and M8
     - Every crossing of an M5 and an M8 strap of one net
     - One column of at most six cuts at 0.08 um on V5, V6 and V7, so
       the M6 pads stay within the 0.64 um width limit of M6
   * - M8 and M9
     - Every crossing of their straps
     - 14 by 14
   * - M4 and M5
     - Over the macros' supply pins, with a keep-out of 2 um
     -

Drop budget
~~~~~~~~~~~

The target is 3% static drop per rail at 1.25 times the peak workload's
power. Static drop is linear in current, so the limit at the workload's own
power is 3% / 1.25 = 2.4%, 16.8 mV of 0.7 V at the typical corner. At
1.2 GHz the SRAMs add 44.7 mW at full access (8 x 4.52 mW and 3 x 2.83 mW)
and the logic about 45 mW, the 40 mW of the 941 ps plan scaled with the
clock. The sign-off analysis takes M8 and M9 at 0.4 ohm a square, as thin as M7,
and the flow's own analysis uses the same figure.

We split the 16.8 mV of each rail as follows.

.. list-table:: Drop budget per rail, at the workload's power
   :header-rows: 1

   * - Part
     - Budget
     - Estimate
   * - M9 and M8, from the bumps to the via stacks
     - 6.0 mV
     - about 5 mV at the peak density
   * - Via stacks from M8 to M5, and the M5 and M6 mesh
     - 2.0 mV
     - 0.6 mV
   * - Vias from M5 to M2, and the M1 and M2 rails
     - 2.0 mV
     - 0.3 mV
   * - Held back for the workload's measured power and the final cell count
     - 6.8 mV
     -

The estimates are worked out at the peak current density. The logic's 57 mA
at 0.7 V over 7,299 um2 of cells, at the 62% density of global placement, is
4.9 uA/um2 of core at 941 ps and 5.5 uA/um2 at 833 ps, and a 256x128 draws
5.7 mA over 1,404 um2, 4.1 uA/um2. A VDD bump feeds about 2 x 50 x 50 um2,
which at that density is 27.6 mA at 1.2 GHz (the die's average is about
13 mA a bump). M9 straps of one rail every 5 um and M8 straps every 5.4 um,
each 0.25 ohm/um, act as a sheet of about 1.3 ohm a square, which drops
about 5 mV from a pad to the edge of the area it feeds. A via stack from M8 to M5 has about 1.4 ohm and feeds 5.376 by
5.4 um (0.2 mV), and an M5 strap between two stacks adds about 0.4 mV. A rail
segment of 5.376 um between two M5 straps, with M1 and M2 in parallel at 28
ohm/um, drops 0.13 mV, and its via stack to M5 about as much. The reserve is
large because the logic power is an estimate until the sustained run gives
its activity.

Drop at placement
~~~~~~~~~~~~~~~~~

The drop is analysed at placement with the bumps' feed points as the only
sources. Without an activity file yet, each SRAM takes its full-access power
and the logic shares 40 mW by cell area, 79.5 mW in all.

.. list-table:: Static drop at placement, commit 620c982 (estimate)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Place
     - Limit
   * - VDD
     - 5.93 mV
     - 0.85%
     - (109.8, 173.6) um, top of the channel between the two table macros
     - 16.8 mV, 2.4%
   * - VSS
     - 4.71 mV
     - 0.67%
     - (2.9, 112.3) um, west edge among the ingest port slots
     - 16.8 mV, 2.4%

At 1.25 times this power the worst drop would be 7.4 mV, 1.06%. The power
grid generator leaves out 379 vias from M2 to M5, most of them on the two M5
straps that run along the keep-outs of ``u_table_hash`` (x = 109.73 um) and
``u_buf_even_hi`` (x = 217.30 um). The worst VDD point lies beside the first
of these.

Drop on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command solves both rails of the routed layout for the power of
the sustained run at the typical corner, with the bumps' feed points as the
only sources. On the layout of release 2.5 at 1.2 GHz the run draws
110.00 mW and the worst drop is 12.17 mV (1.74%) on VDD and 9.37 mV (1.34%)
on VSS, which is 2.17% and 1.67% at 1.25 times that power, against 3%. At
941 ps the same layout draws 97.52 mW and drops 1.54% and 1.19% (1.92% and
1.48% at 1.25 times). The VDD peak is a repair buffer 2.3 um from the
keep-out of ``u_output.u_buf_odd_hi`` and the VSS peak a filler 2.4 um from
``u_ingest.u_buf_b_hi``. The figures are estimates, since the SRAMs take their views' own
power plus the stated power (runs, Static drop on the peak workload).

Budgets
-------

Cycle
~~~~~

The core cycle is planned at the slow corner for the 1.2 GHz grade, since
the same layout then meets 941 ps with room to spare. The scan flop
(``SDFHx1``, LVT) has 73 ps from clock to output and 24 ps of setup at SS,
and its output inverter adds 15 to 24 ps, about 115 ps in all. Skew between
leaves of one tree is about 30 ps. The 5% derate counts on the data and on
both clock paths below their common point. With 300 ps of insertion on each
side and no shared clock path that is 15 + 15 ps on the clocks and about
36 ps on 720 ps of data, 66 ps in all. Pairs under one branch share most of
their clock path and get that share back.

.. list-table:: Slow-corner cycle (plan, estimates)
   :header-rows: 1

   * - Item
     - 941 ps
     - 833 ps
   * - Setup uncertainty
     - 28
     - 28
   * - 5% OCV on launch clock, capture clock and data, no shared clock path
     - about 70
     - about 66
   * - Clock skew, one tree (between gated and free branches, up to 80)
     - about 30
     - about 30
   * - Scan flip-flop clock-to-output, its output inverter, and setup
     - about 115
     - about 115
   * - Left for logic and wire
     - about 700 (650 across a clock gate)
     - about 595 (545 across a clock gate)

Every class of path inside the block loses about 100 ps against the 941 ps
plan. A port path loses less, since its budget outside the block scales with
the period too (see Port budgets below). Release
1.2, built against 941 ps, had its worst paths at the slow corner in the
parser (the CRC state and the header decode, +64 to +78 ps, mostly RVT full
adders and XORs), the host-overwrite compare and the SRAM read data into
the aligners. Built against 941 ps, synthesis and repair stop once a path
meets, so those figures show where the logic is deep, not how fast it can
be. The plan therefore meets 833 ps without an RTL change, by building
against the 833 ps constraints from synthesis on:

.. list-table:: How each class of path reaches 833 ps
   :header-rows: 1

   * - Class
     - Depth on the first layout at 833 ps (cells)
     - Means
   * - Parser CRC state (32-bit CRC32C over a 256-bit beat)
     - 12
     - synthesis maps the XOR tree for 833 ps; RVT is enough on most of it
   * - Parser header decode (lengths into ``beats_left``)
     - 21
     - repair puts SLVT on the decode chain (19 of its 21 cells)
   * - Host-overwrite compare (registered hash into the 14-slot window)
     - 18
     - SLVT on the compare and squash merge; five copies of the
       registered hash bound the fan-out to four or five compares a bit
   * - Update retirement into the dead-copy log count
     - 16
     - LVT and SLVT by repair
   * - SRAM read data into the aligners
     - 2, then 9
     - read data is registered in the wrapper (320 ps with the derate),
       and the aligner starts from that register
   * - SRAM inputs (address, write data, enables)
     - up to 17
     - sizing and SLVT by repair; a hold check of 65 ps at every corner
       with the derate
   * - Port paths
     - up to 8
     - outputs come from flip-flops and data inputs go into them; the
       ready and AXI4-Lite handshake inputs pass up to seven gates

SLVT is bounded by the specification's 32% limit alone. Its leakage is
about ten times LVT's, but even at 32% of the cells it would add under
0.2 mW at the typical corner, where power and drop are analysed, and under
0.02 mV of drop (an estimate from the kit's typical leakage tables, not a
run). The first full build at 833 ps placed 4.9% SLVT cells,
against 3.0% in release 1.2.

Port budgets
~~~~~~~~~~~~

A port budget is the time outside the block, counted from the mean clock
arrival at the block's port registers (Mysid-GC integration notes, Timing
model), so the clock's insertion delay is not part of it. Inside the block a
port path has the period less the budget, the uncertainty and its flop's
setup or clock-to-output. ``lite_phase`` takes the notifications' budget,
the tightest of the ``clk`` ports.

.. list-table:: Room inside the block at the port register, before the derate (ps)
   :header-rows: 1

   * - Ports
     - Budget, 941 / 833 ps grade
     - Inputs, 941 / 833
     - Outputs, 941 / 833
   * - ``rd_``
     - 470 / 417
     - 419 / 364
     - 355 / 300
   * - ``pg_``
     - 425 / 377
     - 464 / 404
     - 400 / 340
   * - ``idx_``
     - 375 / 332
     - 514 / 449
     - 450 / 385
   * - ``ovw_``, ``pgm_``, ``lite_phase``
     - 330 / 293
     - 559 / 488
     -
   * - ``axil_`` (of 1882 / 1666 ps)
     - 750 / 664
     - 1080 / 950
     - 1016 / 886

A ``clk`` port keeps 55 to 71 ps less room at 833 ps, not the 100 ps of an
internal path. The tightest are the ready inputs, whose logic to the
enables is the input-port row of the table below.

.. list-table:: Worst path of each class at 833 ps, flow timing on the routed layouts (``make path-classes``)
   :header-rows: 1

   * - Class
     - Setup at SS, first layout (1fb42ee)
     - Setup at SS, release layout (767dfcf)
     - Cells LVT / RVT / SLVT on the path, 767dfcf
   * - Parser CRC state
     - +60.5
     - +48.8
     - 3 / 6 / 0
   * - Parser header decode
     - +55.0
     - +47.9
     - 9 / 0 / 13
   * - Host-overwrite compare
     - +77.1
     - +77.7
     - 6 / 3 / 9
   * - Update retirement into the log count
     - +54.9
     - +44.9
     - 7 / 1 / 10
   * - SRAM read data into the wrapper's register
     - +453.5
     - +381.1
     - 1 / 0 / 0
   * - From the SRAM read registers on
     - +111.1
     - +105.7
     - 5 / 4 / 0
   * - SRAM inputs
     - +73.2
     - +43.9
     - 2 / 1 / 16
   * - Input ports
     - +66.4
     - +50.2
     - 3 / 3 / 5
   * - Output ports
     - +103.0
     - +110.2
     - 1 / 2 / 0
   * - Every path
     - +54.9
     - +39.4 (a counter of the register unit)
     - 6 / 1 / 22

These are the flow's figures, which read up to 8 ps worse than sign-off's
on the same layout (sign-off: +62.6 ps at SS and hold +10.2 ps at FF on
1fb42ee, +45.4 ps and +12.6 ps on 767dfcf). Paths through the SRAMs rest on
their typical-only view, so those rows are estimates. The first layout timed
the SRAMs with a 10% derate, and the release layout with the derate below.

The kit's own flops are 1.40 times slower from clock to output at SS than at
TT, 1.47 times in setup, and about 0.73 times as fast at FF. A 10% derate
covers a third of that. With the SRAMs timed as if they spread the same way
and their hold check 1.3 times as long at FF, the layout of commit 8b29073
missed hold into an SRAM write-data pin at FF by 0.9 ps (``make
path-classes`` with the spread, commit 719945b). The constraints now derate
the SRAMs at every corner: clock to output 0.73 times early and 1.47 times
late, setup 1.47 times and hold 1.3 times, a little beyond the flops' 1.40
on clock to output. The flow repairs against that, and the SRAM rows remain
estimates (record "First layouts at 833 ps"). Hold does not depend on the
period. At the fast corner the worst hold of the release layout is +12.6 ps
into an SRAM address pin, +14.5 ps from an input port into its register and
about +15 ps on a shift hop between two flops.

Cells
~~~~~

The size is counted as placed cells without taps, fill and decap. The
synthesis counts of commit 620c982 put the gates with the registers that they
feed. The wrappers' BIST multiplexers count with the unit that holds the
macro.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesis, commit 620c982
   * - ``gc_ingest``
     - 3,000
     - 1,640
   * - ``gc_parser``
     - 12,000
     - 7,279
   * - ``gc_liveness`` (lookup queue and verdict queue)
     - 3,000
     - 6,059
   * - ``gc_repacker``
     - 5,000
     - 6,491
   * - ``gc_output``
     - 2,000
     - 2,389
   * - ``gc_update`` at 16 slots
     - 7,000
     - 8,020
   * - ``gc_index_port``
     - 1,500
     - 684
   * - ``gc_regs``
     - 3,000
     - 2,548
   * - ``gc_mbist`` and the wrappers' BIST multiplexers
     - 5,000
     - 1,296
   * - ``gc_tap``, ``gc_clock_reset`` and the top
     - 500
     - 291
   * - Synthesized total
     -
     - 36,697 (12,848 flip-flops, 164 clock gates)
   * - Buffers, repair and tree
     - 9,000 (14,000 before release 1.1)
     - 4,779 at placement
   * - Total
     - about 45,000 (56,000 before release 1.1)
     - 41,476 placed, before the clock tree and hold repair

The buffers at placement are about 3,800 from timing repair during global
placement, which also buffers the 273 nets that synthesis leaves to the
layout because they drive many register pins, 959 port buffers, 18 from
design repair and 2 behind tie cells. The clock tree, hold repair and the
ECO round add the rest. The plan had put the buffer line down mostly to hold
repair on the 1,326 SRAM inputs, about five buffers each, with about 2,000
more from scan. The routed layouts show otherwise:

.. list-table:: Buffers of the routed block, ``scripts/cell_count.py`` on the final netlist
   :header-rows: 1

   * - Buffers
     - Release 1.0, commit 917e23c
     - Release 1.1, commit 43baead
   * - Timing and design repair
     - 4,104
     - 4,080
   * - Clock tree, with the SRAM clock buffers
     - 1,277
     - 1,277
   * - Port buffers
     - 967
     - 967
   * - Hold repair, ending at scan inputs
     - 7,967
     - 69
   * - Hold repair, ending at flop data inputs
     - 784
     - 727
   * - Hold repair, ending at SRAM pins
     - 653
     - 737
   * - Hold repair, ending at other logic or several kinds
     - 1,162
     - 998
   * - All buffers
     - 16,914
     - 8,855

A hold buffer is counted by the pins at the end of its chain of hold
buffers. The SRAM inputs take about 700 (the macro's 50 ps hold check, with
the SRAM clocked 13 to 24 ps after the flops at the fast corner), not five
on each input. Scan took most in release 1.0, where the chains were ordered
by place alone (Scan). With the chains stitched along the clock tree, the
planned buffer line is about 9,000 and the planned size about 45,000 cells.

In the synthesis of commit 620c982, SLVT cells were 842 of the synthesized
cells (2.3%) and 1,384 of the placed cells (3.3%), against a limit of 32%.
Flip-flops and clock gates are LVT.

At 833 ps the block is built again from synthesis on. The table counts the
final netlists of release 1.2 (the ECO's layout rebuilt from commit c32f5bf)
and of the 1.2 GHz layout (commit 767dfcf) with ``scripts/cell_count.py``.
The units grow where repair and hold buffers land. The hold buffers of the
1.2 GHz layout come from three causes: the SRAM derates of the constraints,
which took the hold check at every SRAM pin from 50 to 65 ps; the chains'
first and last flops beside the scan ports, whose short port paths need
hold buffers; and the shorter period, after which setup repair leaves
faster data paths to pad. Nothing was added to reach a count.

Release 2.1 (layout of commit f302248) adds the 40 spare groups and the
revision fields' tie cells with their partners, counted apart. Its design
cells are 518 fewer than release 2.0's. The spares moved the placement, and
with it the clock tree and hold repair, which took 4,281 buffers against
4,824. Synthesis of the new RTL gave 36,614 cells against release 2.0's
36,520 (the sign-off figure ``synth_cells``); 12 of them are the revision
fields' tie cells, and the rest come from a slightly different mapping.

Release 2.2 (layout of the power recovery on release 2.1) changes no
logic. It has 923 fewer hold buffers, taken out of their chains, and every
other cell where release 2.1 had it, with 19,302 cells of another flavour,
size or kind (Power recovery). Its SLVT cells are 1,034, since the recovery
moves cells to RVT. Release 2.3 has release 2.2's cells by unit, with
19,777 of another master than release 2.1's and 978 SLVT cells, since its
stage moves more flops and data cells to RVT on the routed wires.

.. list-table:: Placed cells by unit, final netlists
   :header-rows: 1

   * - Unit or kind
     - Release 1.2 (941 ps)
     - 1.2 GHz layout (833 ps)
     - Release 2.1 (833 ps)
     - Release 2.2 (833 ps)
   * - ``gc_update``
     - 9,416
     - 9,479
     - 9,484
     - 9,334
   * - ``gc_parser``
     - 7,717
     - 8,051
     - 8,055
     - 8,041
   * - ``gc_liveness``
     - 7,186
     - 7,278
     - 7,202
     - 7,137
   * - ``gc_repacker``
     - 6,492
     - 6,485
     - 6,419
     - 6,419
   * - ``gc_output``
     - 4,079
     - 5,050
     - 4,747
     - 4,428
   * - ``gc_ingest``
     - 3,692
     - 4,543
     - 4,277
     - 4,020
   * - ``gc_regs``
     - 3,167
     - 3,093
     - 3,160
     - 3,143
   * - ``gc_index_port``
     - 1,500
     - 1,441
     - 1,583
     - 1,484
   * - ``gc_mbist``
     - 1,333
     - 1,327
     - 1,306
     - 1,306
   * - ``gc_tap``, ``gc_clock_reset`` and the top
     - 338
     - 362
     - 358
     - 356
   * - Design cells
     - 44,920
     - 47,109
     - 46,591
     - 45,668
   * - Spare cells
     - 0
     - 0
     - 1,040
     - 1,040
   * - Revision tie cells and their partners
     - 0
     - 0
     - 24
     - 24
   * - All cells
     - 44,920
     - 47,109
     - 47,655
     - 46,732
   * - Hold buffers ending at scan inputs
     - 69
     - 302
     - 325
     - 302
   * - Hold buffers ending at flop data inputs
     - 727
     - 1,500
     - 998
     - 654
   * - Hold buffers ending at SRAM pins
     - 737
     - 1,363
     - 1,161
     - 770
   * - Hold buffers ending at output ports
     - 0
     - 18
     - 7
     - 4
   * - Hold buffers ending at other logic or several kinds
     - 998
     - 1,641
     - 1,790
     - 1,628
   * - SLVT cells
     - 1,353 (3.0%)
     - 2,192 (4.7%)
     - 1,555 (3.3%)
     - 1,034 (2.2%)

.. list-table:: Update unit by window depth, unit synthesis
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - ``gc_update`` cells
     - ``gc_index_port`` cells
     - Cycles a page, update issue alone
   * - 8
     - 6,250
     - 741
     - 934
   * - 14
     - 7,995
     - 727
     - 531
   * - 16
     - 8,586
     - 736
     - 531
   * - 24
     - 10,616
     - 728
     - 531
   * - 32
     - 12,774
     - 733
     - 531

The table comes from synthesis of ``gc_update`` with ``gc_index_port``
beside it, at the slow corner. Each slot costs about 270 cells, most of them
the 108 bits of its entry and its 64-bit compare. The synthesis estimate of
these unit runs met 941 ps at every depth, with 2 to 10 ps to spare. At
833 ps only the block at 14 slots has been timed, so for the 1.2 GHz grade
the depth is fixed at 14 and the range of 8 to 32 is not established.
``WINDOW_DEPTH`` was to be chosen within 14 to 32 to come nearest 50,000
placed cells, once the clock tree and hold repair gave the final count. At 16 slots
the routed block had 53,880 cells without taps, fill and decap (commit
4cf17eb), about 11,600 of them hold buffers. Two slots fewer save about 600
cells, so even 14 slots stay above 50,000. ``WINDOW_DEPTH`` is therefore
14, the smallest depth that keeps the sustained run under 600 cycles a page
(538 measured), and for release 1.0 the planned size was corrected to about
53,000 cells rather than the function cut. The routed block at 14 slots had 52,945 cells
(commit ce29d57), and 52,928 in release 1.0. Release 1.1 stitches the scan
chains along the clock tree, which removes about 7,900 hold buffers, so the
block has 44,888 cells (commit 43baead), about 10% under 50,000. The
register ECO of release 1.2 adds 32 gates, 44,920 in all, and the full
build at 833 ps has 47,109 (see the table above). The window stays at 14
slots. It is sized for throughput, and it is not grown to
restore a count that hold buffers on the scan paths had filled.
