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
between them, so the whole 3% is the block's share, counted from the bump
pads to the cells. The top must therefore hold every bump at the nominal
supply. Any drop that the package or the bumps add comes on top of the
block's and must be budgeted by the chip outside this figure.

At placement, with estimated power (79.5 mW), the worst drop is 5.93 mV
(0.85%) on VDD and 4.71 mV (0.67%) on VSS. The sign-off figure on the routed
layout with the sustained run's power is not measured yet.

Hand-off views
--------------

``make`` builds the views from the block's own checkout. The flow reaches
detailed placement so far, so the views of the routed block are not built
yet.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - File
     - State
   * - Netlist, synthesized
     - ``make synth``
     - ``build/mysid_gc/synth/synth.v``
     - Built
   * - Netlist and DEF, placed, with scan chains and port buffers
     - ``make place``
     - ``build/mysid_gc/place.v``, ``build/mysid_gc/place.def``
     - Built
   * - SDC, one file for each mode
     -
     - ``constraints/func.sdc``, ``shift.sdc``, ``mbist.sdc``, which read
       ``constraints/mysid_gc.sdc``
     - Committed
   * - Layout picture
     - ``make picture``
     - ``build/mysid_gc/place.png``
     - Built
   * - GDS
     -
     -
     - Not built, no target yet
   * - LEF abstract
     -
     -
     - Not built, no target yet
   * - Liberty, slow, fast and typical corners
     -
     -
     - Not built, no target yet
   * - SPEF
     -
     -
     - Not built, no target yet
   * - Netlist, routed
     -
     -
     - Not built, no target yet

The SDC files read the sign-off command's SDC procedures for port budgets,
so they are read where that command is installed. The LEF abstract is to
show the reserved M7 tracks as free.

Timing model
------------

Every port is registered inside the block, so a port's timing is its wire
and buffers between the pin and one flip-flop. Until the Liberty model of the
routed block exists, the top times the block against its port budgets. A
budget is the time that the top may spend outside the block, counted from the
mean clock arrival at the block's port registers. The block assumes a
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

The Liberty model is to be written for each corner from the routed database,
with the same clocks and modes. It will carry setup and hold arcs at the
inputs and clock-to-output arcs at the outputs, against ``clk``, ``tck`` and
``clk_lite``, which the top derives from ``clk`` and its own phase. The
SRAMs have a typical view only, so timing through them carries a 10% derate
and is an estimate.
