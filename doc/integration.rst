Mysid-GC integration notes
==========================

Mysid-GC is the garbage-collection engine of the key-value SSD controller,
hardened as one flat block, ``mysid_gc``, in ASAP7. The die is 228.96 by
177.12 um and the block holds 11 SRAM macros. One layout serves two speed
grades of the controller: the core clock runs at 833 ps in the 1.2 GHz grade
and at 941 ps in the 1.0625 GHz grade, and the block is signed off under
both.
Its ports and registers are defined in the Mysid-GC interface document, and
its design in the Mysid-GC specification. These notes say what the chip's top
level must provide and what it gets back.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Input
     - What the top provides
   * - ``clk``
     - The core clock, 833 ps (1.2 GHz grade) or 941 ps (1.0625 GHz grade).
       In scan shift the tester drives 10 ns on the same port
   * - ``lite_phase``
     - High in every ``clk`` cycle that ends at a rising edge of the
       AXI4-Lite master's clock, low in the others. It is timed on ``clk``
       and must keep running while ``rst_n`` is low
   * - ``tck``
     - The test clock, at most 100 MHz, asynchronous to ``clk``

The AXI4-Lite master must run on the controller's divide-by-2 of ``clk``
(1,666 or 1,882 ps). The block divides ``clk`` itself and takes the phase from
``lite_phase``, so that its ``clk_lite`` rises on the same ``clk`` edges as
the master's clock. The divider has no reset and keeps its phase through a
core reset. A correct ``lite_phase`` only confirms the phase, and a wrong
start is corrected within three ``clk`` cycles. The ``axil_`` ports are timed
against ``clk_lite``, never against ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 16 cycles of ``clk``, with ``clk`` and ``lite_phase`` running
     - Asserted asynchronously, released synchronously. Release takes four
       ``clk`` cycles, after which the block accepts transfers again
   * - ``trst_n``
     - 5 cycles of ``tck`` if ``tck`` runs, any length if it is stopped
     - The TAP has no power-on reset. ``trst_n`` must be asserted once after
       power-up, or held low for as long as the TAP is not used

While the core is in reset every ready and valid output of the block is low,
so no port accepts a transfer. A core reset alone drops every page, record,
lookup, update, confirm and log entry in the block. The neighbours must take
part, or their answers would pair with new work after the release:

* The flash read path abandons the page that it is sending and starts the
  next one from beat 0, whenever ``rst_n`` is asserted.
* The index engine drops every request that it has accepted from the block
  and not yet answered, and sends no response for them, while ``rst_n`` is
  low or afterwards.
* The flash back end forgets every page tag of the block that it has not
  confirmed, and sends no confirm for them.
* The AXI4-Lite master abandons an access that has not completed.

A TAP reset does not touch the core. Holding ``trst_n`` low keeps the block
in functional use even with ``tck`` stopped. After a memory test the core
needs a reset before functional use, because the test overwrites every
memory.

Index engine and flash back end
-------------------------------

The block's conditional updates are only correct if its neighbours keep these
rules (Mysid-GC interface, Index port, Program confirm, and Updates and host
overwrites).

* The index engine answers every request exactly once, in request order.
* It executes each compare-and-swap atomically, in acceptance order with host
  writes.
* It sends a host-overwrite notification (``ovw_valid`` with ``ovw_hash``)
  only when the host write has committed, and no later than its response to
  any request that it accepted after that commit.
* It presents the notification of a host write that commits after it
  accepted a compare-and-swap of the same key no earlier than its response
  to that compare-and-swap.
* The flash back end sends a program confirm only after the page's last
  beat, and only once for each page.
* Notifications and confirms have no back-pressure. Every cycle with
  ``ovw_valid`` or ``pgm_valid`` high counts as one notification or
  confirm.

The block squashes an update two cycles after its notification reaches the
port, within the three cycles that the index engine's ordering assumes.

Pins
----

The pin order is the committed file ``pins/mysid_gc.pins``, which the
floorplan script also places from. Each edge spreads its ports evenly over a
stretch of its length, in the order listed, with each bus from its least
significant bit up. West and east run from south to north, north and south
from west to east. Port *i* (from 0) of the *n* ports of an edge sits at
``(from + (i + 0.5) x (to - from) / n) x length``, on the nearest track of
its layer. Pins are 24 by 84 nm.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Stretch
     - Ports, in order
     - Pins
     - Spacing
   * - West
     - M4
     - 2% to 98%
     - ``rd_tvalid``, ``rd_tready``, ``rd_tlast``, ``rd_tuser``,
       ``rd_tdata``
     - 278
     - 0.61 um
   * - East
     - M4
     - 2% to 98%
     - ``pg_tvalid``, ``pg_tready``, ``pg_tlast``, ``pg_tuser``,
       ``pg_tdata``
     - 263
     - 0.65 um
   * - North
     - M5
     - 10% to 90%
     - ``pgm_valid``, ``pgm_tag``, ``pgm_page``, ``idx_req_valid``,
       ``idx_req_ready``, ``idx_req_data``, ``idx_rsp_valid``,
       ``idx_rsp_ready``, ``idx_rsp_data``, ``ovw_valid``, ``ovw_hash``
     - 349
     - 0.54 um
   * - South
     - M5
     - 25% to 75%
     - ``scan_in``, ``scan_en``, ``test_mode``, ``tck``, ``tms``, ``tdi``,
       ``trst_n``, ``tdo``, ``rst_n``, ``lite_phase``, ``clk``, then
       ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``,
       ``axil_wvalid``, ``axil_wready``, ``axil_wstrb``, ``axil_wdata``,
       ``axil_bvalid``, ``axil_bready``, ``axil_bresp``, ``axil_arvalid``,
       ``axil_arready``, ``axil_araddr``, ``axil_rvalid``, ``axil_rready``,
       ``axil_rresp``, ``axil_rdata``, then ``scan_out``
     - 148
     - 0.80 um

The west edge faces the flash read path and the ECC engine across the die,
the east edge the flash back end, and the north edge the index engine next to
the block.

Scan
----

The block has 16 scan chains: chains 0 to 14 on ``clk`` with 839 or 840
flip-flops each, and chain 15 on ``tck`` with 73, which begins with
``tdo``'s falling-edge flip-flop. In shift, ``scan_en`` and ``test_mode``
are both held high: ``scan_en`` selects the scan inputs and opens the clock
gates, and ``test_mode`` bypasses the reset synchronizers. Each stage
inverts, since the scan flip-flop has only an inverted output. The order of
each chain, from ``scan_in[i]`` to ``scan_out[i]``, is the file
``views/mysid_gc_scan_chains.txt``, with brackets in instance names escaped
as in the DEF. The flow stitches the chains again after the clock tree, so
the order is that of the routed netlist and not of placement. Each core chain
begins and ends at a flip-flop within 19 um of its scan ports (Manhattan
distance from the pin to the cell's origin, 16.5 um on average at the inputs
and 12.8 um at the outputs, release 2.5), and runs along the clock tree in between. ``make views`` traces every chain in
the final netlist and fails if it differs from the file. Every new run
stitches new chains, so release 2.5's order differs from release 2.4's,
which was release 2.1's, and test patterns must be made again. The
``IDCODE`` version tells the tester which set the block takes (Mysid-GC
specification, Revision fields). The 40 spare flops are in no chain.

Routing over the block
----------------------

Inside the block, signals route on M2 to M7. The top keeps every third M7
track across the whole block for the controller's DRAM and flash-channel
buses. These are the tracks at x = 0.016 + 0.192 *k* um for *k* = 0 to 1226,
32 nm wide, over the full height of the die. The block leaves them empty, and
its power grid keeps its M7 via pads off them. The top must not route over
the block on any other track of M1 to M7. M8 and M9 over the block carry the
block's own power grid and nothing else.

Power and bumps
---------------

The block is fed only from bumps over it, on a 50 um grid with 20 um square
pads, alternating VDD and VSS in a checkerboard. Each bump feeds the M9
straps of its own rail under its pad. The table gives the pad centres.

.. list-table:: Bump map (pad centres in um)
   :header-rows: 1
   :stub-columns: 1

   * - Row at y
     - x = 14.48
     - x = 64.48
     - x = 114.48
     - x = 164.48
     - x = 214.48
   * - 163.56
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 113.56
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 63.56
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 13.56
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The drops of the levels of a hierarchy add, so the drop limit is divided
between them. The target is 3% static drop per rail at 1.25 times the
peak workload's power, which is 2.4% (16.8 mV of 0.7 V) at the workload's
own power. The bumps feed the block directly and no grid of the top lies
between them, so the top's share is zero and the whole 3% is the block's,
counted from the bump pads to the cells. The top must therefore hold every bump at the nominal
supply. Any drop that the package or the bumps add comes on top of the
block's and must be budgeted by the chip outside this figure.

On the routed layout of release 2.5 the sign-off command solves both rails
for the sustained run's power, fed only at the bump pads. In the 1.2 GHz
grade the worst static drop is 12.17 mV (1.74%) on VDD and 9.37 mV (1.34%)
on VSS at 110.00 mW, which is 2.17% and 1.67% at 1.25 times that power,
against 3%. In the 1.0625 GHz grade it is 1.54% and 1.19% at 97.52 mW
(1.92% and 1.48%). The VDD peak is at a repair buffer 2.3 um from the
keep-out of ``u_output.u_buf_odd_hi``, and the VSS peak 2.4 um from
``u_ingest.u_buf_b_hi``. Both are local.
The SRAM power in these figures is an estimate: each macro's typical view
plus the specification's stated power at full access (4.52 and 2.83 mW at
1.2 GHz, 4.0 and 2.5 mW at 1.0625 GHz), 82.1 and 72.8 mW in all. ``make
drop-maps`` draws the maps of both rails and their figures from a sign-off
run's output; the record "Release 2.5: register reads of their own cycle
and the west M9 straps" has the figures of release 2.5 and its VDD map at
1.2 GHz, and the record
"Static drop on the peak workload" the method.

Release 2.0 and the speed grades
--------------------------------

Release 2.0 is a full build of the block against the 1.2 GHz grade's
constraints, with register revision 2 in the RTL itself (a counter event in
the cycle of a ``CTRL.CLEAR`` restarts its counter, and ``ID`` reads
0x4D47_4302, as in release 1.2). It is a drop-in for release 1.2: outline,
pins, pin order, modes, margins and corners are the same, and so is the
behaviour at every port in the functional and BIST modes, cycle by cycle.
In scan shift the chains' order is new (see Scan). The same layout is signed off under
the 1.2 GHz grade and the 1.0625 GHz grade.

The grades differ only in the core clock and the port budgets, which keep
their share of the period, rounded up to the picosecond (the table in Timing
model).
Each grade's numbers are set once, in ``constraints/grade_1200.sdc`` and
``constraints/grade_1062.sdc``. The functional and BIST modes of each grade
are ``func_GRADE.sdc`` and ``mbist_GRADE.sdc``, and ``shift.sdc`` serves
both. The sign-off configurations are ``signoff/mysid_gc_1200.toml`` and
``signoff/mysid_gc.toml``.

What the top reloads for release 2.0:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.2
   * - Pin order
     - Identical, byte for byte
   * - LEF abstract
     - Identical, byte for byte (release 1.2's rebuilt from commit c32f5bf
       and compared)
   * - Netlist, DEF, GDS, parasitics
     - New: every stage from synthesis on was built again
   * - Liberty, each corner
     - New. Arcs are independent of the grade
   * - Plain SDC
     - One file for each mode of each grade and corner; the 1.0625 GHz
       files replace release 1.2's
   * - Scan chain order
     - Changed in every chain (see Scan)

Release 2.1, spare cells and revision fields
--------------------------------------------

Release 2.1 is a full build of release 2.0's design that adds what a late
functional fix needs to go in as a metal-only change: 40 groups of spare
cells spread over the standard-cell area, and the two revision fields in tie
cells that a metal change can flip. The ``IDCODE`` version is raised to 2.
Function, outline, pins, pin order, modes, margins and both grades are
release 2.0's, and the behaviour at every port in the functional and BIST
modes is the same cycle by cycle. In the TAP, ``IDCODE`` reads 0x2D47_C001,
and the scan chains' order is new.

What the top reloads for release 2.1:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.0
   * - Pin order
     - Identical, byte for byte
   * - LEF abstract
     - Identical, byte for byte (compared with release 2.0's, the layout of
       commit 767dfcf)
   * - Netlist, DEF, GDS, parasitics
     - New: every stage from synthesis on was built again
   * - Liberty, each corner
     - New
   * - Plain SDC
     - New files for the same modes, grades and corners
   * - Scan chain order
     - Changed in every chain (see Scan)
   * - Spare cells and revision tie pairs
     - New: ``views/mysid_gc_spares.txt``

Release 2.2, power recovery
---------------------------

Release 2.2 is release 2.1's routed layout with standard-cell power given
back where timing had room: 12,116 flops and 2,842 data cells moved from LVT
or SLVT to RVT, 1,762 data cells to a smaller size, 2,582 hold buffers to
the delay cell of their width, and 923 hold buffers out of their chains
(Mysid-GC specification, Power recovery). No cell moved, the clock tree's
cells are release 2.1's (some of its leaf nets have new wires), and the netlist is proved equal to release 2.1's register by
register, scan paths included. The function, the scan chains and their
order, the revision fields (``IDCODE`` 0x2D47_C001, ``ID`` 0x4D47_4302), the
spare cells and tie pairs, the outline, the pins and the power grid are
release 2.1's, so the test patterns stay valid.

What the top reloads for release 2.2:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.1
   * - Pin order
     - Identical, byte for byte
   * - LEF abstract
     - Identical, byte for byte (``make unchanged-views``)
   * - Scan chain order, spare cells and revision tie pairs
     - Identical
   * - Netlist, DEF, GDS, parasitics
     - New: cells of other masters, fewer hold buffers, new wires on the
       touched nets
   * - Liberty, each corner
     - New: the port arcs move by a few picoseconds (see Timing model)
   * - Plain SDC
     - Same modes, grades and corners; the reference registers' latencies
       move with the new layout
   * - Changed cells
     - New: ``views/mysid_gc_power_changes.txt``, one line each with the
       master and the worst slacks before and after

The block draws 110.18 mW at 833 ps and 97.68 mW at 941 ps on the sustained
workload at the typical corner, against release 2.1's 111.73 and 99.05 mW;
the standard cells' part fell 5.2% at both periods. The static drop at 1.25
times that power is 2.49% on VDD and 1.58% on VSS at 833 ps (see Power and
bumps). Setup at SS is +29.0 ps at 833 ps and +90.5 ps at 941 ps, and hold
+13.0 ps at FF. The recovery spent slack on the port paths too: at SS in
``func`` of the 1.2 GHz grade, the worst port slack inside the block fell
from 121.8 to 45.5 ps on the west stream inputs, from 137.0 to 57.9 ps on
the east stream outputs, from 74.5 to 35.0 ps on the index inputs and from
129.8 to 38.9 ps on the index outputs (``make model-check``, flat block,
release 2.1's release run against release 2.2's build). Every port budget is
met, and hold at FF grew at the ports. The top must time the block again with
the new Liberty.

Release 2.3, hand-off corrections
---------------------------------

Release 2.3 is made by the same power recovery on release 2.1's layout,
with the stage's routing, its list of changes and the views corrected
(Mysid-GC specification, Power recovery). The function, the scan chains and
their order, the revision fields (``IDCODE`` 0x2D47_C001, ``ID``
0x4D47_4302), the spare cells and tie pairs, the outline, the pins, the pin
order, the abstract and the power grid are release 2.1's, so the test
patterns stay valid. Only the nets whose pins moved have new wires, and 381
nets that the router moved aside for them, six of them clock nets; every
other net keeps release 2.1's wires.

What the top reloads for release 2.3, against release 2.2:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.2
   * - Pin order, LEF abstract, scan chain order, spare cells and revision
       tie pairs
     - Identical (all still release 2.1's)
   * - Netlist, DEF, GDS, parasitics
     - New: 478 more design cells are RVT (41,746 against 41,268), and 10,137
       fewer nets have new wires against release 2.1
   * - Liberty, each corner
     - New, and the shift models are new views (see Timing model)
   * - Plain SDC
     - Same modes, grades and corners
   * - Changed cells
     - New: a removed buffer's master is now release 2.1's
   * - Nets routed again
     - New: ``release/power_marked_nets.txt`` and
       ``release/power_relaid_nets.txt`` in the build folder

The model check now compares the timing models with the flat block in
every mode of both grades at the slow, typical and fast corners, setup and
hold (see Timing model). The block draws 110.15 and 97.65 mW at 833 ps and
941 ps on the sustained workload at the typical corner (release 2.2: 110.18
and 97.68 mW). Setup at SS is +29.8 ps at 833 ps and +89.8 ps at 941 ps,
and hold +13.4 ps at FF. The static drop at 1.25 times the 833 ps power is
2.49% on VDD and 1.58% on VSS, as in release 2.2.

Release 2.4, metal-only fix of the TAP reset
--------------------------------------------

Release 2.4 is release 2.3's routed layout with the block's first metal-only
fix. A TAP reset with ``tck`` stopped used to clear only the ``trst_n``
synchronizer, so when ``tck`` ran again the old ``SELECT`` of
``MBIST_CTRL`` reached the core for one ``tck`` period and took all 11
memories. Six spare gates now hold ``SELECT``, ``START`` and ``tdo`` low
until the TAP registers have cleared (Mysid-GC interface, Resets). No cell
moved, was added or was removed, and the chain order is unchanged.

What changes for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Against release 2.3
   * - Function at the TAP
     - After ``trst_n`` falls, ``SELECT``, ``START`` and ``tdo`` are low at
       once and stay low until the TAP registers clear on the third rising
       edge of ``tck``, whether ``tck`` runs or not. The TAP follows ``tms``
       from the fifth rising edge after ``trst_n`` rises (the third in
       ``test_mode``). In ``test_mode`` ``trst_n`` must be low over three
       rising edges of ``tck``.
   * - Revision values
     - ``ID`` reads 0x4D47_4303 (revision 3) and ``IDCODE`` 0x3D47_C001
       (version 3). Test patterns that capture ``ID``, ``IDCODE`` or the
       TAP's gates take the new values; the chain order is the same.
   * - Masks
     - V1, M2, V2, M3, V3, M4, V4 and M5 change, on the fix's 16 nets only
       (``views/mysid_gc_changed_masks.rst``). No layer below V1 and none of
       the supply layers M8, M9, V7 and V8 changes.
   * - Pin order, LEF abstract, outline, scan chain order
     - Identical (checked byte for byte against release 2.3's)
   * - Netlist, DEF, GDS, parasitics, Liberty, plain SDC
     - New. ``tdo`` now has an arc from the rising edge of ``tck`` as well as
       from its falling edge, and an arc from ``trst_n`` through the
       synchronizer's ``test_mode`` bypass. The Liberty model reads that arc
       12.0 ps faster than the flat block at the slow corner, so the top
       should time it with that margin (it has 2.7 ns of slack on its bound).
   * - Spare cells
     - Six used (``spare_09_and2_0``, ``spare_09_and2_1``, ``spare_09_nor2_6``,
       ``spare_02_inv_0``, ``spare_02_nand2_0``, ``spare_02_nor2_0``), 1,034
       of 1,040 free; the spare view marks them

Release 2.5, register read timing and the west M9 straps
--------------------------------------------------------

Release 2.5 is a new layout built from the RTL, with release 2.4's TAP fix
in the RTL. Reads of ``STATUS``, ``LOG_LOCATION`` and ``LOG_LENGTH`` now
return the state of their own cycle, and every bump pad covers four M9
straps of its rail.

What changes for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Against release 2.4
   * - Function at the registers
     - A read taken on the ``clk_lite`` edge after a ``LOG_POP`` write (with
       the write's response still open) returns the next entry and a
       ``LOG_COUNT`` one lower, and a dead copy of an update answered on R is
       seen by a read taken on R+2. Release 2.4 returned both one ``clk``
       cycle late (Mysid-GC interface, AXI4-Lite registers)
   * - Revision values
     - ``ID`` reads 0x4D47_4304 (revision 4) and ``IDCODE`` 0x4D47_C001
       (version 4)
   * - Scan chains
     - New chains of the new placement (``views/mysid_gc_scan_chains.txt``),
       so test patterns are made again
   * - Pin order, outline
     - The same pin file, outline and pin placement scripts as release 2.4
   * - Power grid and bumps
     - The same bump map; one more VDD and VSS M9 strap pair at x = 5.28 and
       7.78 um under the west column, 200 VDD and 192 VSS feed points
   * - Netlist, DEF, GDS, LEF abstract, parasitics, Liberty, plain SDC
     - New
   * - Spare cells
     - All 1,040 free, at new places (``views/mysid_gc_spares.txt``)

Metal-only fixes
----------------

A fix may change the signal wiring on V1 and M2 to M7 and the vias between
them. The cells' own layers up to M1, the M1 and M2 rails, the power grid on
M5, M6, M8 and M9, the pins and every cell's place stay as released. The
reserved M7 tracks stay free, as they are routing obstructions in the
database. The steps are those of the specification (Metal-only fixes): the
changed cones from the resynthesized RTL, the new gates mapped onto the
nearest spare groups, a used spare flop on the leaf of its register's clock
and clock gate with its scan enable on ``scan_en`` and spliced into a chain
of that clock, routing with placement fixed, and sign-off with a frozen table
that keeps the base layers, placement, pins and outline.

The spares are listed with instance, kind, master and place in
``views/mysid_gc_spares.txt``, and drawn in the layout picture. Each of the
40 groups holds 7 NOR2, 7 OR2, 2 NAND2, 2 AND2, one each of XNOR2, AO21,
OA21, AO22, INV and BUF, one scan flop (SDFH without a reset, so an AND2 in
front gives a synchronous one) and the TIELO that holds every input low. The
groups stand on a 32 by 28 um grid, in two rows each, the channels between
facing macros and the port strips included, so two groups, enough
for a fix of register revision 2's 32 cells, are within 45 um of every logic
cell. A connected spare input leaves the group's tie net, and an output is
open until a fix uses it. After a fix the same file marks each spare used,
with the net that it drives, or free, and names the groups that the fix
partly used, so the next fix can see what is left near its logic.

Each bit of the ``IDCODE`` version (4 bits) and of ``ID``'s revision byte (8
bits) is driven by a tie cell, with the opposite tie cell beside it in the
same row. The same file lists each pair, and whether the tie cell or the
partner drives the bit. To change a bit, its net moves from the tie cell's
output to the partner's, and the router re-routes it. A fix
raises ``ID``'s revision byte, and raises the ``IDCODE`` version when it
changes chain order or capture values, which a used spare flop always does.

Hand-off views
--------------

``make all`` builds the netlists, DEF, GDS, abstract, parasitics, timing
models and plain SDC from the block's own checkout, in ``build/mysid_gc``.
It builds the routed layout in ``final/`` first (``make final``) and the
power recovery on it in ``release/`` (``make power``), which every view is
taken from.
The drop maps need a sign-off run's output, and ``make signoff`` builds
everything from an empty build folder, then the drop maps of each grade's
sign-off run and the picture. The files below are under
``build/mysid_gc``.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - File
   * - Netlist and DEF, routed, with scan chains
     - ``make power``
     - ``release/final.v``, ``release/final_pg.v`` (with supplies),
       ``release/final.def``
   * - GDS, cell layouts merged
     - ``make gds``
     - ``release/final.gds``
   * - Cells that the power recovery changed, with masters and slacks
     - ``make views``
     - ``views/mysid_gc_power_changes.txt``
   * - LEF abstract, with the reserved M7 tracks open and the supplies on
       their M9 straps
     - ``make views``
     - ``views/mysid_gc.lef``
   * - Parasitics
     - ``make views``
     - ``views/mysid_gc.spef``
   * - Liberty timing model of ``func`` and ``mbist``, both grades, one
       file for each corner
     - ``make views``
     - ``views/mysid_gc_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - Liberty timing model of ``shift``, one file for each corner
     - ``make views``
     - ``views/mysid_gc_shift_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - SDC, plain, one file for each mode of each grade and each corner
     - ``make views``
     - ``views/mysid_gc_MODE_CORNER.sdc`` for ``func_1200``,
       ``mbist_1200``, ``func_1062``, ``mbist_1062`` and ``shift`` at
       ``slow``, ``typical`` and ``fast``
   * - Scan chain order, from each scan input to its scan output
     - ``make views``
     - ``views/mysid_gc_scan_chains.txt``
   * - Spare cells and revision tie pairs, with their places, used or free
     - ``make views``
     - ``views/mysid_gc_spares.txt``
   * - Pin order
     - committed
     - ``pins/mysid_gc.pins``
   * - Drop maps and figures of the peak run, for each grade
     - ``make drop-maps``
     - ``drop_maps/mysid_gc_1200/``, ``drop_maps/mysid_gc/``
   * - Layout picture
     - ``make picture-final``
     - ``layout.png``

The SDC files of ``constraints/`` read the sign-off command's SDC procedures
for the port budgets, so the top reads the plain SDC files of the views
instead. They hold the clocks, case analysis, port delays as numbers and the
exceptions, and need nothing but a timer. Each port budget is written as a
number against a reference register of the block, whose clock arrival stands
for the mean arrival at the port registers. The sign-off command picks that
register in each corner's session, so each corner has a file of its own.
``make sdc-check`` times every port of the final netlist, setup and hold,
with each plain file and with the mode's own constraints at that corner, and
they agree exactly (record "Timing model check", Plain constraints).

Timing model
------------

Every output comes from a flip-flop and every data and valid input goes into
one, so their timing is the wire and buffers between the pin and one
flip-flop. The ready inputs (``pg_tready``, ``idx_req_ready``,
``axil_bready``, ``axil_rready``) and the AXI4-Lite valid inputs also pass
up to seven gates to the enables that they steer. The port budgets below are
what the block was signed off against in each grade, and what the Liberty
model and the plain SDC files carry. A budget is the time that the top may spend outside
the block, counted from the mean clock arrival at the block's port
registers. The block assumes a
``BUFx2_ASAP7_75t_L`` driving each input and a load of 2 fF on each output,
and a minimum delay of 0 outside for hold.

.. list-table:: Port budgets in ``func`` and ``mbist``, outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - 1.2 GHz grade
     - 1.0625 GHz grade
   * - ``rd_``
     - ``clk``
     - 417 ps each way
     - 470 ps each way
   * - ``pg_``
     - ``clk``
     - 377 ps each way
     - 425 ps each way
   * - ``idx_``
     - ``clk``
     - 332 ps each way
     - 375 ps each way
   * - ``ovw_``, ``pgm_``, ``lite_phase``
     - ``clk``
     - 293 ps
     - 330 ps
   * - ``axil_``
     - ``clk_lite``
     - 664 ps of 1,666 ps, each way
     - 750 ps of 1,882 ps, each way
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 416 ps
     - 470 ps
   * - ``scan_in[15]``, ``scan_out[15]``, ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 2,000 ps
     - 2,000 ps
   * - ``rst_n``, ``trst_n``
     -
     - Asynchronous
     - Asynchronous
   * - ``scan_en``, ``test_mode``
     -
     - Static in each mode
     - Static in each mode

In ``shift`` every port has 2,000 ps of the tester's 10 ns. ``tdo`` is
launched on the falling edge of ``tck``. Inside the block the wire from
``rst_n`` and ``trst_n`` to their synchronizers is held to 700 ps and
5,000 ps.

Each corner's Liberty model is written in a session of its own, from the
functional constraints without a driving cell, so that the fast view keeps
the fast clock-to-output and the arcs do not carry the input's driver. These
functional models serve ``func`` and ``mbist`` of both grades, because
models written from ``func_1062`` and from ``mbist_1200`` have the same arcs
at every port (record "Timing model check", Every mode and corner).

The top times ``shift`` with the shift models
(``views/mysid_gc_shift_CORNER.lib``), with ``scan_en`` and ``test_mode`` at
1 and the ``axil_`` ports against ``clk``, since the divider's gate is open.
In shift ``test_mode`` takes the reset synchronizers out of the path, so the
recovery arcs of ``rst_n`` and ``trst_n`` differ from the functional models.
The other port arcs are the same.

Every port has setup and hold arcs or clock-to-output arcs against ``clk`` or
``tck``. The ``axil_`` ports also relate to ``clk``, because the divider sits
inside the block. The top must therefore time them against its own
divide-by-2 clock, defined on the block's clock pin, and cut the paths
between that clock and ``clk`` at those pins.

The clock-to-output arcs come without the block's 5% derate, while its setup
and hold arcs carry it. The top must derate the block instance's delay arcs
(``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05`` on the
instance) and leave its check arcs alone. ``make model-check`` times each
model and the abstract in a wrapper of its own that holds the port budgets
of the mode, in ``func`` and ``mbist`` of both grades and in ``shift``, at the
slow, typical and fast corners. It compares the setup and hold slack at every
port with the flat block, 30 comparisons in all, and fails when the model
reads a port more than 3 ps more optimistic or 50 ps more pessimistic than
the flat block, or times it in one run only. On the layout of release 2.5
every comparison passed. The model was at most 2.0 ps optimistic at any port
(hold at slow) and up to 39.8 ps pessimistic at outputs, worst on AXI4-Lite
(``axil_arready`` at slow), because the model cannot give the credit for the
clock path shared inside the block (record "Timing model check", Every mode
and corner, has the method). The model can therefore be trusted for setup and
hold at the block's inputs and outputs in every mode and at every corner,
with a margin of 3 ps.
The reset arcs do not express the block's own bound on ``rst_n`` and
``trst_n``, which is met inside the block, so their rows are listed but not
judged. The SRAMs have a typical view only, so timing
through them is an estimate. The block's constraints derate them as the
kit's own flops spread from TT (clock to output 0.73 times early and 1.47
times late, setup 1.47 times and hold 1.3 times), and the model carries
that.

The clock latency that the model states (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``) is what the top's tree must be balanced
to. On the layout of release 2.5 it is 223 to 283 ps at slow and 132 to
167 ps at fast, at the smallest input slew of the tables.

Routed block
------------

The figures come from the sign-off runs of both grades with the record flag
on the build of release 2.5 (release DEF fe9da0e5), which ended in SIGNOFF
PASS and wrote the record of figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.0625 GHz grade
   * - Die, core
     - 228.96 x 177.12 um, 224.64 x 172.80 um
     - the same
   * - Placed cells, cell area
     - 46,118 with 1,040 spares and 24 revision tie cells, 8,080 um2
       (release 2.4: 46,732 and 8,130 um2)
     - the same
   * - Worst setup slack, ``func`` and ``mbist`` at SS
     - +32.3 ps
     - +92.5 ps
   * - Worst hold slack, FF, TT and SS
     - +13.0, +22.5, +36.4 ps
     - the same
   * - Clock insertion delay and skew of ``clk`` at SS
     - 275 ps mean, 25.3 ps over the free flops
     - the same
   * - Power on the sustained run, typical corner (estimate)
     - 110.00 mW, 82.13 mW of it in the SRAMs
     - 97.52 mW, 72.84 mW in the SRAMs
   * - Worst static drop, VDD and VSS, at the run's power
     - 1.74% and 1.34%
     - 1.54% and 1.19%
   * - Sustained throughput
     - 538 cycles a page
     - 538 cycles a page
