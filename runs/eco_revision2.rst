Register revision 2 as an ECO on release 1.1
============================================

Release 1.1's views are in use at the top, so revision 2 of the register
unit has to go in without moving anything: a counter event in the cycle of a
``CTRL.CLEAR`` now restarts its counter at the event's count instead of
being lost, and ``ID`` reads 0x4D47_4302 (Mysid-GC interface, AXI4-Lite registers). The change needs
no new flip-flop, so the scan chains, the clock gates and the clock tree stay
as they are. We put it in as a functional ECO on the release 1.1 database.

How it is built
---------------

``rtl/``, ``tb/``, the flow and the block's sign-off configuration stay as
release 1.1 has them, and ``make`` rebuilds the release 1.1 layout from them
in ``build/mysid_gc``. ``make base`` checks that its DEF has the digest of
the release 1.1 run (``eco/release_1_1.md5``). Revision 2 is
``eco/rtl.patch``, and the testbench's changes are ``eco/tb.patch``. Make
copies ``rtl/`` and ``tb/`` to ``build/mysid_gc_eco/src`` and applies both
patches there. The synthesis of the patched RTL is the reference of the
equivalence checks, and ``flow/revision2.tcl`` edits the release 1.1
database. The ECO has its own sign-off configuration,
``signoff/mysid_gc_eco.toml``, with the same limits, a frozen table and its
own goals, and ``eco/design.json`` names the patched copies for it.

The netlist edits
-----------------

The release 1.1 netlist already holds every signal that the new logic needs.
A counter's bit 0 got 0 whenever ``s = clear | !rst_n`` was high, so its new
next state is the old one ORed with ``event & clear & rst_n``. Bit 1 of
``FRAMING_ERRORS`` does the same with ``framing_error & response_error``, and
its bit 0 with exactly one of them. ``read_hold[0]`` and ``read_hold[1]``
take ``ID``'s two changed bits through the decode of ``read_index == 0``.
The script finds each net by the register names of the RTL and the pins
around them, checks the kind of every gate that it walks through, and writes
a line for each edit to ``reports/eco_edits.txt``:

.. code-block:: text

   found clear | !rst_n as _16321_ from remap7304, rst_n as net3380
   add eco_restart_n NAND2x1_ASAP7_75t_R A=_16321_ B=net3380 Y=eco_restart_n_y
   add eco_restart_0 NOR2x1_ASAP7_75t_R A=_12591_ B=eco_restart_n_y Y=eco_restart_0_y
   add eco_count_0_0 OR2x2_ASAP7_75t_R A=_18358_ B=eco_restart_0_y Y=eco_count_0_0_y
   reconnect u_regs.g_counter\[0\].count\[0\]$_DFF_P_/D from _18358_ to eco_count_0_0_y
   found ~response_error as net4844, ~framing_error as _12255_, ~(both) as _17769_
   add eco_framing_one_n XNOR2xp5_ASAP7_75t_R A=_12255_ B=net4844 Y=eco_framing_one_n_y
   found read_index[7:2] == 0 as _16781_, read_index[9:8] == 0 as _16784_
   add eco_read_id AND4x1_ASAP7_75t_R A=_12107_ B=_12108_ C=_16781_ D=_16784_ Y=eco_read_id_y

.. list-table:: New cells
   :header-rows: 1

   * - Function
     - Cells
   * - ``restart_n = NAND(s, rst_n)``, shared by the 12 counters
     - 1 NAND2
   * - Bit 0 of each single counter: ``D = D_old | NOR(~event, restart_n)``
     - 11 NOR2, 11 OR2
   * - ``FRAMING_ERRORS`` bits 0 and 1
     - 1 XNOR2, 2 NOR2, 2 OR2
   * - ``read_hold[1:0]`` for ``ID``
     - 1 AND4, 1 INV, 1 AND2, 1 OR2

The 32 cells are RVT, like the logic around them. No start cell changes, and
every old gate keeps its loads, so nothing is removed but fill. The restart
gate takes the core reset from a buffered branch that already runs past the
counters, not from ``reset_final``'s output, so the reset's root keeps its
wire (review case E5).

Placement and routing
---------------------

Each new cell goes into a run of fill and decap cells of exactly its width,
in the row nearest the middle of the pins that it drives, cells with loads
among the new cells after those loads. That leaves no gap and moves no start
cell. The 36 fill cells that made room, 31 of them DECAPx2, are listed in
the edit record, each with the gate that took its place. The new gates sit
within 0.3 to 3.2 um of their loads.

.. figure:: eco_region.png

   The ECO's region, 124 to 156 um by 0 to 27 um (``make picture-eco``):
   the 32 new cells and the nets on their pins over the placed cells. The
   read path gates are at the bottom, by the AXI4-Lite pins, and the counter
   gates above them. The long wires run to the event flip-flops of the
   other units.

Routing is incremental: the global router starts from the routed database,
and the detailed router keeps the wires of every net whose pins did not
change. A first try took away the wires of the 35 existing nets that gained
a pin and rerouted them whole, on M1 to M7, and three neighbours moved. With
those wires kept, the global router still took off the wires of four of
those nets and parts of the wires of others, and the detailed router routed
20 nets on from what was left. The changes stay on M1 to M6, no neighbour
moved, and the detailed router ended with no violation. The supply
grid is the same on every layer (``make grid-same`` compares the special
nets with the base's).

The frozen check
----------------

.. code-block:: text

   PASS  frozen       12 of 12 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass layer/M7: 0 changes
           pass layer/M8: 0 changes
           pass layer/M9: 0 changes
           pass layer/V6: 0 changes
           pass layer/V7: 0 changes
           pass layer/V8: 0 changes
   figures: cells_added=32 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=67

The check does not compare fill cells, so the 36 removed fill cells need no
``except`` entry; a first table that listed them failed for names that
matched no change. Its ``layers`` are the layers that must stay as they were,
so they name M7 to M9 and their vias, and not M1 to M6, where the ECO routes.
The 67 rerouted nets are the 32 new ones and the 35 that gained a pin.

Timing and power, release 1.1 against 1.2
-----------------------------------------

Release 1.1 is its own release run, rebuilt from commit 0e0e785 after this
work began (SIGNOFF PASS, the same DEF and figures as the release). Release
1.2 is the release run of the ECO's configuration on commit c32f5bf.
Worst slack in ps, with sign-off's extraction and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - ``func`` SS
     - +64.1
     - +64.1
     - +13.1
     - +13.3
   * - ``func`` TT
     - +209.3
     - +209.2
     - +15.6
     - +15.6
   * - ``func`` FF
     - +269.1
     - +269.1
     - +7.9
     - +7.9
   * - ``shift`` SS
     - +583.7
     - +583.7
     - +13.1
     - +13.1
   * - ``shift`` TT
     - +621.4
     - +621.4
     - +14.7
     - +16.4
   * - ``shift`` FF
     - +641.0
     - +641.0
     - +7.9
     - +7.9
   * - ``mbist`` SS
     - +64.1
     - +64.1
     - +13.1
     - +13.3
   * - ``mbist`` TT
     - +209.3
     - +209.2
     - +15.6
     - +15.6
   * - ``mbist`` FF
     - +269.1
     - +269.1
     - +10.9
     - +11.0

No worst path goes through a new gate. The ECO stage times the new paths
itself, in the flow's combined mode on extracted wires: the least setup slack
through a new gate is +163.9 ps at the slow corner (``read_index`` into
``read_hold[0]``), and the least hold slack +41.8 ps at the fast corner
(``u_liveness.record_live`` into bit 0 of ``RECORDS_LIVE``), so no repair was
needed. The small hold changes elsewhere come from the new loads on 35
existing nets and their extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the sustained run, typical corner
     - 98.859 mW
     - 98.862 mW
   * - Of it SRAMs, clock, leakage
     - 72.80, 4.829, 1.478 mW
     - 72.80, 4.829, 1.478 mW
   * - Worst static drop, VDD
     - 9.59 mV, 1.37%
     - 9.59 mV, 1.37%
   * - Placed cells, cell area
     - 44,888, 8,055.2 um2
     - 44,920, 8,058.0 um2
   * - Wire length, vias
     - 545,372 um, 527,246
     - 545,699 um, 527,505
   * - Wire on M7
     - 59,532.7 um
     - 59,532.7 um
   * - ``page_cycles``, coverage, mutants
     - 538, 100% and 100%, 29 of 30 and 19 of 20
     - the same, with the same two survivors

The testbench
-------------

The testbench's changes are ``eco/tb.patch`` against the frozen ``tb/``.
Every run keeps its stimulus and its checks, and the bench keeps twelve runs.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Why
   * - ``tb/gc_model.sv``
     - Each counter event is kept with the edge that counts it, from the
       port event and the latency that the specification states (list
       below). A clear restarts each counter at the events counted on its
       own edge. The parser's three events are counted six edges after their
       deciding beat instead of at beat 0.
     - The new rule depends on the edge of each event
   * - ``tb/gc_read_path_model.sv``, ``tb/gc_index_engine_model.sv``,
       ``tb/gc_back_end_model.sv``
     - A beat, a response or a confirm can be held and let go on an exact
       edge, and the edge on which each was taken is recorded
     - To place an event on a chosen edge from the ports alone, which the
       gate-level runs need
   * - ``tb/mysid_gc_tb.sv``
     - ``ID`` expects 0x4D47_4302 in its three checks. The ``registers`` run
       goes on, after its own unchanged sequence, with 41 clears, each
       written to act on a planned edge *E+1*. For every one of the 12
       counters an event is placed one edge before, on, and one edge after
       that edge, the two-event case of ``FRAMING_ERRORS`` included, and
       every counter is then read and compared with exact values
     - The directed test of the change
   * - ``tb/unit/gc_regs_tb.sv``
     - ``ID`` expects 0x4D47_4302. The check that an event in the clear's
       cycle was lost now expects it counted, and new clears drive events of
       all 12 counters in the cycle before, in and after the clear, alone,
       together, both framing events and 16 random mixes
     - The same rule at the unit, where every event can be driven directly

The latencies come from the specification: good, CRC-failed and malformed
records six edges after the deciding beat (Record parser), ``PAGES_IN`` and
framing two edges after the beat (Ingest events), a response error one edge
after the response (Index port), verdicts three (Liveness), ``PAGES_OUT`` one (Output),
update retirement three (Update issue) and ignored confirms two (Pending-update
table and page tags). Five of them were worded so that a reading one cycle
off was possible, and a first reading of two of them failed on the patched
RTL; the specification now gives each as the exact cycle, and the bench
agrees with all of them at every offset.

``make test-revision1`` builds the patched bench on the frozen ``rtl/``.
Its ``registers`` run fails on the ``ID``, and with the ``ID`` alone put
forward it fails on the 14 events placed in a clear's own cycle and passes
the ones before and after:

.. code-block:: text

   revision 1 test: revision1 fails, as it must: BENCH FAIL ID reads 4d474301, expected 4d474302 (edge 28)
   counter_clear: misplaced rd_tlast counted on the clear's edge: FRAMING_ERRORS reads 0, expected 1
   counter_clear: last beat, missing rd_tlast and unknown response counted on the clear's edge: PAGES_IN reads 0, expected 1
   counter_clear: last beat, missing rd_tlast and unknown response counted on the clear's edge: FRAMING_ERRORS reads 0, expected 2
   counter_clear: unknown response counted on the clear's edge: FRAMING_ERRORS reads 0, expected 1
   counter_clear: live record counted on the clear's edge: RECORDS_LIVE reads 0, expected 1
   counter_clear: dead record counted on the clear's edge: RECORDS_DEAD reads 0, expected 1
   counter_clear: output page counted on the clear's edge: PAGES_OUT reads 0, expected 1
   counter_clear: successful update counted on the clear's edge: UPDATES_OK reads 0, expected 1
   counter_clear: failed update counted on the clear's edge: UPDATES_FAILED reads 0, expected 1
   counter_clear: squashed update counted on the clear's edge: UPDATES_SQUASHED reads 0, expected 1
   counter_clear: ignored confirm counted on the clear's edge: CONFIRMS_IGNORED reads 0, expected 1
   counter_clear: good record counted on the clear's edge: RECORDS_GOOD reads 0, expected 1
   counter_clear: CRC error counted on the clear's edge: CRC_ERRORS reads 0, expected 1
   counter_clear: malformed record counted on the clear's edge: MALFORMED reads 0, expected 1
   counter_clear: 41 clears, 14 counter readings differ
   revision 1 test: revision1_counters fails, as it must: BENCH FAIL 14 counter readings after a clear differ from the placed events (edge 19466)

The release run
---------------

The record of figures for the ECO's configuration was written first by a
sign-off run of its own with ``--record`` on the ECO build of commit 72979d5
(SIGNOFF PASS, 30 passed, the record itself not applicable) and committed as
rows of ``runs/signoff.csv`` in 5d3f53d, next to those of the frozen
design. The release run is ``make signoff`` with the release flag on commit
c32f5bf, from a fresh clone with an empty build folder and an empty home
folder. It rebuilt release 1.1 and checked its digest, ran the ECO and every
own check, and the sign-off command ended:

.. code-block:: text

   digest: build/mysid_gc/final/final.def matches eco/release_1_1.md5 (28a5458a371c0be16029cf2543271e8e)
   grid: 2 special nets with 90610 wires and vias, as in build/mysid_gc/final/final.def
   SCAN PASS
   RESET PASS
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       16 of 16 items passed
   figures: bench_page_cycles=538 synth_cells=36396 die_area_um2=40553 core_area_um2=38818 cell_area_um2=8058
            wire_length_um=5.457e+05 power_mw=98.862 period_ns=0.941 setup_slack_ns=0.064107 hold_slack_ns=0.007948
            timed_endpoints=81820 exceptions=11 excepted_endpoints=140 max_delays_ns=16.641
   SIGNOFF PASS mysid_gc_eco: 31 passed; not applicable: antenna, levels, faults
   VDD: at 1.25 times 11.99 mV (1.713%), 1.287 points under 3.0% (9.01 mV)
   VSS: at 1.25 times 9.61 mV (1.373%), 1.627 points under 3.0% (11.39 mV)

Make exited 0. Release 1.2 is commit dea383a, which adds only documents to
c32f5bf. The ECO's DEF is byte for byte that of the record run's build,
and every figure equals the record. CI (``.ci/run``) passed on c32f5bf from a
fresh clone with an empty home folder in 15 minutes.

A first release run, on 5d3f53d, ended in SIGNOFF PASS with the same figures
and layout, but make stopped after it: the drop map script wanted one DEF
among the run's inputs, and a run with a frozen table lists the start DEF
too. Commit c32f5bf has the map find the given DEF among them, and its test
a run that read none.

Earlier runs on the way: a sign-off run of the layout, timing and deck
checks, before the testbench had its patch, passed all of them but power and
drop, whose workload run stopped on the ``ID`` that the old bench expected.
A whole sign-off run of the ECO's configuration then failed only because the testbench then had a thirteenth run, where the
command allows twelve, and because the record had no rows yet; the
directed clears now run at the end of the ``registers`` run. Release 1.1,
rebuilt from commit 0e0e785 in a fresh clone with ``make signoff`` and the
release flag, ended in SIGNOFF PASS with its own figures and its DEF.

What was not checked
--------------------

* No mutant of the sign-off draw falls in the new RTL lines. The directed
  tests are shown failing on revision 1 instead (``make test-revision1``,
  by hand, since its two builds take about half an hour).
* The directed clears place each parser event in one shape only: a 64-byte
  record on a beat boundary and an overrun header at the start of a beat,
  with the parser waiting. A core reset in a clear's own cycle has no test.
  The equivalence proofs cover the netlist against the patched RTL, not the
  RTL against the specification.
* A counter at 0xFFFF_FFFF with a clear and an event in one cycle, and a
  clear when a counter wraps, have no test of their own.
* The sign-off DRC deck samples windows of the die, and whether the draw
  covered the ECO's region was not determined; the detailed router ended
  with no violation there.
* Test patterns for the 15 flip-flops that the ECO feeds, and stuck-at
  coverage of the 32 new gates: the block has no ATPG.
* The TAP's ``IDCODE`` keeps version 1; only the register ``ID`` carries the
  revision.
