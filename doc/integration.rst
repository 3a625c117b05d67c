Mysid-GC integration notes
==========================

Mysid-GC is the garbage-collection engine of the key-value SSD controller,
hardened as one flat block, ``mysid_gc``, in ASAP7. The die is 228.96 by
177.12 um, the core clock runs at 941 ps, and the block holds 11 SRAM macros.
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
     - The core clock, 941 ps. In scan shift the tester drives 10 ns on the
       same port
   * - ``lite_phase``
     - High in every ``clk`` cycle that ends at a rising edge of the
       AXI4-Lite master's clock, low in the others. It is timed on ``clk``
       and must keep running while ``rst_n`` is low
   * - ``tck``
     - The test clock, at most 100 MHz, asynchronous to ``clk``

The AXI4-Lite master must run on the controller's divide-by-2 of ``clk``
(1,882 ps). The block divides ``clk`` itself and takes the phase from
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
the order is that of the routed netlist and not of placement. ``make views``
traces every chain in the final netlist and fails if it differs from the
file.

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

On the routed layout the sign-off command solves both rails for the
sustained run's power, fed only at the bump pads. In the release run (see
Routed block) the worst static drop is 9.59 mV (1.37%) on VDD and
7.69 mV (1.10%) on VSS at 98.9 mW, which is 1.71% and
1.37% at 1.25 times that power, against 3%. The VDD peak is a
cell of the parser's CRC tree 2.5 um from ``u_ingest.u_buf_b_lo``, at the
edge of its keep-out. The VSS peak is the row-end cell of a row against the
keep-out of ``u_ingest.u_buf_a_lo``. Both are local, and the median drop
over the die is about 3 mV on each rail.
The SRAM power in these figures is an estimate: each macro's typical view
plus the specification's 4.0 or 2.5 mW, 72.8 mW in all. The drop maps of
both rails and the figures of each run are in the record "Static drop on the
peak workload", and ``make drop-maps`` draws them from a sign-off run's output.

Release 1.2 and the register ECO
--------------------------------

Release 1.2 is release 1.1 with revision 2 of the register unit put in as a
functional ECO: a counter event in the cycle of a ``CTRL.CLEAR`` restarts
its counter instead of being lost, and ``ID`` reads 0x4D47_4302 (Mysid-GC
interface, AXI4-Lite registers). Ports, pins, outline, placement, clock tree,
scan chains and the supply grid are those of release 1.1. The ECO adds 32
gates in place of fill and decap cells and routes their nets on M1 to M6;
M7, M8 and M9 are unchanged (record "Register revision 2 as an ECO on
release 1.1").

The RTL of release 1.1 stays in ``rtl/``, frozen, with its testbench in
``tb/``, and the flow rebuilds the release 1.1 layout from them in
``build/mysid_gc``, which ``make base`` checks against the release run's
DEF. The RTL of release 1.2 is ``rtl/`` with ``eco/rtl.patch`` applied,
and its testbench is ``tb/`` with ``eco/tb.patch``. Make applies both to
copies in ``build/mysid_gc_eco/src``, and that is the RTL which the ECO's
sign-off proves the layout equal to. A later full build, which would stitch
new chains and rebuild the tree, starts by applying the patch to ``rtl/``.

What the top reloads for release 1.2:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - LEF abstract, pin order, scan chain order
     - Identical, byte for byte
   * - Netlist, DEF, GDS
     - Changed: the 32 new gates and the wires of 67 nets
   * - Parasitics
     - Changed on those nets
   * - Liberty, each corner
     - Written again from the new parasitics. At slow and fast some tables
       now have other load points, so the files differ widely as text. The
       model check of the release run finds the model at most 1.4 ps
       optimistic at any port, as for release 1.1
   * - Plain SDC, each mode and corner
     - ``shift`` at fast identical. The other eight changed only in the
       reference register of the ``clk`` port budgets, another register at
       the mean clock arrival; every number is the same

Test patterns made for release 1.1, if any, mismatch at the capture of the
13 counter flip-flops and the two read flip-flops that the ECO feeds, and
the new gates have no stuck-at coverage. The block has no ATPG of its own.
The chains, their order and the shift are unchanged. The TAP's ``IDCODE``
stays 0x1D47_C001; only the register ``ID`` gives the revision.

Hand-off views
--------------

``make all`` builds the netlists, DEF, GDS, abstract, parasitics, timing
models and plain SDC of the frozen design from the block's own checkout, in
``build/mysid_gc``, and ``make BUILD=build/mysid_gc_eco all`` those of the
ECO, which release 1.2 hands off. The drop maps need a sign-off run's
output, and ``make signoff`` builds both from an empty build folder, then
the drop maps and the pictures after its sign-off run of the ECO. The files
below are under ``build/mysid_gc_eco`` for release 1.2.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - File
   * - Netlist and DEF, routed, with scan chains
     - ``make final``
     - ``final/final.v``, ``final/final_pg.v`` (with supplies),
       ``final/final.def``
   * - GDS, cell layouts merged
     - ``make gds``
     - ``final/final.gds``
   * - LEF abstract, with the reserved M7 tracks open and the supplies on
       their M9 straps
     - ``make views``
     - ``views/mysid_gc.lef``
   * - Parasitics
     - ``make views``
     - ``views/mysid_gc.spef``
   * - Liberty timing model, one file for each corner
     - ``make views``
     - ``views/mysid_gc_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - SDC, plain, one file for each mode and corner
     - ``make views``
     - ``views/mysid_gc_MODE_CORNER.sdc`` for ``func``, ``shift`` and
       ``mbist`` at ``slow``, ``typical`` and ``fast``
   * - Scan chain order, from each scan input to its scan output
     - ``make views``
     - ``views/mysid_gc_scan_chains.txt``
   * - Pin order
     - committed
     - ``pins/mysid_gc.pins``
   * - Drop maps and figures of the peak run
     - ``make drop-maps``
     - ``drop_maps/``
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

Every port is registered inside the block, so a port's timing is its wire
and buffers between the pin and one flip-flop. The port budgets below are
what the block was signed off against, and what the Liberty model and the
plain SDC files carry. A budget is the time that the top may spend outside
the block, counted from the mean clock arrival at the block's port
registers. The block assumes a
``BUFx2_ASAP7_75t_L`` driving each input and a load of 2 fF on each output,
and a minimum delay of 0 outside for hold.

.. list-table:: Port budgets in ``func`` and ``mbist``
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``rd_``
     - ``clk``
     - 470 ps each way
   * - ``pg_``
     - ``clk``
     - 425 ps each way
   * - ``idx_``
     - ``clk``
     - 375 ps each way
   * - ``ovw_``, ``pgm_``, ``lite_phase``
     - ``clk``
     - 330 ps
   * - ``axil_``
     - ``clk_lite``
     - 750 ps of 1,882 ps, each way
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470 ps, and 2,000 ps of 10 ns in shift
   * - ``scan_in[15]``, ``scan_out[15]``, ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 2,000 ps. ``tdo`` is launched on the falling edge of ``tck``
   * - ``rst_n``, ``trst_n``
     -
     - Asynchronous. Inside the block the wire to the synchronizer is held to
       700 ps and 5,000 ps
   * - ``scan_en``, ``test_mode``
     -
     - Static in each mode

Each corner's Liberty model is written in a session of its own, from the
functional constraints without a driving cell, so that the fast view keeps
the fast clock-to-output and the arcs do not carry the input's driver. Every
port has setup and hold arcs or clock-to-output arcs against ``clk`` or
``tck``. The ``axil_`` ports also relate to ``clk``, because the divider sits
inside the block. The top must therefore time them against its own
divide-by-2 clock, defined on the block's clock pin, and cut the paths
between that clock and ``clk`` at those pins.

The clock-to-output arcs come without the block's 5% derate, while its setup
and hold arcs carry it. The top must derate the block instance's delay arcs
(``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05`` on the
instance) and leave its check arcs alone. ``make model-check`` times the
model and abstract in a wrapper of its own that holds the port budgets, in
``func``, setup at slow and hold at fast, and compares every port with the
flat block. In the release run, with the derate, the model was within 1.4 ps
of the flat block at every input, and 3 to 44 ps pessimistic at outputs,
worst on AXI4-Lite, because the model cannot give the credit for the clock
path shared inside the block. At no port was it more than 1.4 ps optimistic
(record "Timing model check" for the method). The model can therefore be
trusted for setup and hold at the block's inputs and outputs in ``func`` at
both corners, with a margin of 2 ps.
The reset arcs do not express the block's own bound on ``rst_n`` and
``trst_n``, which is met inside the block. The typical corner, ``shift`` and
``mbist`` were not compared. The SRAMs have a typical view only, so timing
through them carries a 10% derate and is an estimate.

The clock latency that the model states (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``) is what the top's tree must be balanced
to. In the release run it is 236 to 298 ps at slow and 141 to 178 ps at
fast, at the smallest input slew of the tables.

Routed block
------------

The figures come from the release run of release 1.2, ``make signoff`` with
the release flag from a clean checkout at commit c32f5bf, which
ended in SIGNOFF PASS (record "Register revision 2 as an ECO on release
1.1"). Release 1.1's figures differ only where the table says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 228.96 x 177.12 um, 224.64 x 172.80 um
   * - Placed cells, cell area
     - 44,920, 8,058 um2 (44,888 and 8,055 um2 in release 1.1)
   * - Worst setup slack, ``func`` and ``mbist`` at SS
     - +64.1 ps
   * - Worst hold slack, FF
     - +7.9 ps
   * - Clock insertion delay and skew of ``clk`` at SS
     - 295 ps mean, 20.7 ps over the free flops
   * - Power on the sustained run, typical corner (estimate)
     - 98.9 mW, 72.8 mW of it in the SRAMs
   * - Worst static drop, VDD and VSS
     - 1.37% and 1.10% at the run's power
   * - Sustained throughput
     - 538 cycles a page
