Window depth and page_cycles
============================

Each compare-and-swap holds one slot of the update window from the edge on
which it is presented at the index port until it retires, so a window of
``WINDOW_DEPTH`` slots keeps up with the port's pace of one update every second
edge only if a slot turns over in at most ``2 * WINDOW_DEPTH`` cycles. The
hand-off sheet (Function, Throughput) expects about 800 cycles a page at 8
entries, and the update unit's own testbench measures 934. We ran the
sustained workload of the top-level testbench at 8, 14 and 16 entries and
traced the update path to see where a slot's time goes.

What was run
------------

``make throughput`` at commit 5f76a55, whose RTL and testbench are those of
commit 1c00901. It runs ``+test=workload`` with seed 1 at the 941 ps period
on the project's four-state simulator (see tools/), once per depth. The
testbench instantiates the block without parameters, so a second top module
sets ``WINDOW_DEPTH`` by a defparam and prints it back from the block. The
logs are in ``build/throughput``.

.. code-block:: text

   workload, seed 1, commit 5f76a55

   depth  page_cycles  verdict
   8      910          over the limit, closing checks not run
   14     539          pass
   16     539          pass

As a cross-check the testbench was also built as the sign-off command builds
it (Verilator 5.046, four build threads), with the default of ``WINDOW_DEPTH``
changed in a copy of ``rtl/mysid_gc.sv`` outside the repository, since the
two-state build takes no defparam below its top. It gave the same three
figures. For the trace, a module outside the repository printed at every
falling edge the table reads, the entries taken into the issue queue, each
presentation with its slot, each request taken by the index engine, each
response at the port, each answered slot and each retirement, numbered by
the edge that ends the cycle. Adding it changed no figure. The update unit's
testbench was run again at 8 and 14 slots and gave 934 and 531, as in the
specification (Budgets).

.. list-table:: Sustained workload by window depth
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - ``page_cycles``
     - Mean
     - Limit
     - Set by
   * - 8
     - 910
     - 909.8
     - over 600
     - the window, 28 cycles a slot
   * - 14
     - 539
     - 538.0
     - met
     - the port, one update every second edge
   * - 16
     - 539
     - 538.0
     - met
     - the port, one update every second edge

The testbench added 0.5 to the mean before a cast that itself rounds, so an
exact mean of 538.0 printed as 539. The mean column is worked out from the
response edges of each page's last update in the trace. The testbench now
rounds the mean once, so the same runs print 538 at 14 and 16 entries.

Where a slot's time goes
------------------------

At 8 entries the window works in rounds. Eight updates are presented every
second edge, and the window is then full for 12 cycles until the first of
them retires. A few lines of the trace, one update per line, show one slot
in the middle of a page.

.. code-block:: text

   224 slot 0 taken 1626 presented 1640 accepted 1641 response 1665 answered 1666 retired 1667 next 1668
   232 slot 0 taken 1654 presented 1668 accepted 1669 response 1693 answered 1694 retired 1695 next 1696
   240 slot 0 taken 1682 presented 1696 accepted 1697 response 1721 answered 1722 retired 1723 next 1724

The presentation at 1640 loads ``idx_req_data``, and the index engine takes
the request on the next edge. Its response is sampled by the port's response
register 24 edges after that, and ``update_response_valid`` marks the slot
answered on the following edge. Retirement reads the answered flag, so the
slot is freed one edge later. ``slot_free`` comes from ``slot_valid``, so the
next update is presented into the slot on the edge after that. Every one of
the 2,560 updates took exactly 27 cycles from presentation to retirement,
and 2,416 of the 2,552 that had a successor in their slot left it to that
update one edge later.

.. list-table:: Slot time of one update at 8 entries, from the trace
   :header-rows: 1

   * - Part
     - Cycles
     - Where it comes from
   * - Presented to taken by the index engine
     - 1
     - Request register at the port. The engine never stalls in this run
   * - Index round trip
     - 24
     - From the edge that takes the request to the edge that samples the
       response
   * - Response to answered
     - 1
     - Response register at the port
   * - Answered to retired
     - 1
     - In-order retirement from the answered flag. No update waited longer
       for an older one
   * - Logging
     - 0
     - No new copy is dead in this run, and a live one retires without the
       log
   * - Retired to the next update presented in the slot
     - 1
     - ``slot_free`` is read from the slot's valid flop
   * - Arbitration against lookups
     - 0
     - Once a page a lookup holds the turn when a slot frees, which delays
       that round by 1 cycle
   * - Slot period
     - 28
     -

The issue queue lies before the slot. Its three entries are taken while the
window is full, and so wait about 14 cycles for the first three updates of
a round and 2 for the others (6.3 on average). That costs no throughput,
because within a page the queue head was ready whenever a slot was free.

A page of 256 updates is 32 rounds of 28 cycles, 896 cycles. The page
boundary adds 13. The table holds one page, so the next page's last
relocation enters only after the last table read of the page before (edge
1734), and that page closes at 1740. Its program confirm is sampled at 1760,
and its first update is presented at 1765, the C+5 of the specification
(Conditional update). Slot 0 was freed at 1751 and waited 14 cycles
instead of one, so every slot lost 13 cycles. With the lookup's turn, that
gives 896 + 13 + 1 = 910 cycles a page. The last two pages met no lookup at
a freed slot and took 909, hence the mean of 909.8.

At 14 entries, 14 presentations at every second edge take exactly the 28
cycles of a slot period, so the port sets the pace. A page takes 512 cycles
of presentations and the boundary adds 26 (the last update of a page is
presented at 1365, the first of the next at 1393), 538 in all. At 16 each
freed slot waits 5 cycles for its turn, so two slots are spare.

Against about 800
-----------------

The hand-off sheet's 800 cycles matches 256 x 25 / 8, a slot held for the
round trip and one cycle more. The RTL holds it for four cycles more: the
request register, the response register, the answered flag and the valid
flop that presentation reads. At 32 rounds a page, the three cycles more than
the sheet allows cost 96 cycles, and the page boundary and the lookup's turn
another 14, so 8 entries give 910. The specification's estimate of
``256 * 27 / WINDOW_DEPTH`` (864 at 8) counts presentation to retirement but
not the cycle from retirement to the next presentation. The update unit's
testbench keeps a lookup waiting in every cycle, so there a freed slot also
waits one cycle for its turn at the port. Its slot period is 29 cycles, which
gives 928 of its 934 cycles a page. Its other 6 cycles a page were not
traced.

The block stays at ``WINDOW_DEPTH`` 14, and nothing here asks for an RTL
change. At 8 entries a page would take 910 cycles, over the
specification's 600.

Not run
-------

At 8 entries the testbench stops at the page_cycles failure, so its closing
checks were not run (counters, page closes, the index contents and the
registers at the end). The checks it makes during the run passed up to that
point. Only the workload run and seed 1 were run at 8 and 16, outside the
sign-off command, and only on RTL. No synthesis or netlist run was made at
these depths.

Run after the rounding fix
--------------------------

``make throughput`` at commit 50970ef, with the testbench that rounds the
mean once and the depth runs that fail on a miss at the block's own depth:

.. code-block:: text

   workload, seed 1, commit 50970ef

   depth  page_cycles  verdict
   8      910          over the limit, closing checks not run
   14     538          pass
   16     538          pass
