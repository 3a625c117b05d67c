Release 2.5: register reads of their own cycle and the west M9 straps
=====================================================================

Release 2.4 had two faults, one in the register file and one in the power
grid. The grid fault moves M9 straps and vias, which a metal-only change
could carry, but the register fault needs new registers and a wider select
in the update unit, far more logic than the spare pool holds near the log.
So release 2.5 is a new run from the RTL, with release 2.4's TAP fix folded
into ``rtl/`` and ``tb/``. ``make`` builds the routed layout into
``build/mysid_gc/final`` and the power recovery into
``build/mysid_gc/release``, with no digest checks and no fix stage.

Stale register reads
--------------------

``gc_regs`` registered ``idle``, ``log_count``, ``log_location`` and
``log_length`` once more on ``clk`` before the read select, because they
arrive over long paths (the busy flags of every unit, the log's 16-way
select). A read whose address is taken on ``clk_lite`` edge E' captures its
value on E'+1, so it saw the state of the cycle from E'-1 to E', one cycle
older than the specification's timing. With the log holding 14 entries, a
``LOG_POP`` write on E (the log loses its entry on E+2) and a read of
``LOG_LOCATION`` taken on E+2 returned the popped entry, and ``STATUS``
returned ``LOG_COUNT`` 14. Software that reads the next entry without
waiting for the write response reports one dead copy twice and never reads
the next. A dead copy of an update answered on R was first seen on R+3, and
``IDLE`` was late the same way. ``CTRL`` and the counters were right.

The register file now reads ``idle`` and ``log_count`` directly. The update
unit keeps ``log_location`` and ``log_length`` in registers loaded with the
oldest entry that the log holds after each edge: the entry at the next read
pointer, or the slot being copied into the log when that entry is written on
the same edge, or zero when the next count is zero. The 16-way select thus
stays beside the log, and two assertions hold the registers to the entry at
the read pointer in every cycle. No other register of the map had the extra
stage. ``ID`` reads 0x4D47_4304 (revision 4).

The tests
~~~~~~~~~

The top-level bench could not see the fault: its AXI4-Lite master ran one
access at a time, so after a ``LOG_POP`` on E its first read was taken on
E+4, where the stale value was already right, and the reference model held
no timing for these reads. The master now places a write's handshakes and a
read's address on chosen ``clk_lite`` edges, and the model keeps the log
edge by edge (an update answered on R retires with its entry on R+2, a pop
written on E removes the oldest entry on E+2, a read taken on E returns the
state after E). The last part of the ``registers`` run fills the log with 14
dead copies and places nine pops, each with one read of ``LOG_LOCATION``,
``STATUS`` or ``LOG_LENGTH`` on E, E+2 (the write's response still open) or
E+4, then releases single responses on chosen edges R with reads on R to
R+3, and reads ``STATUS.IDLE`` as the block's last update retires. The
``gc_regs`` unit bench changes the idle flag and the log inputs on the
read's own edge, and the ``gc_update`` unit bench compares the log outputs
with an in-order copy in every cycle.

On release 2.4's register file (commit 19bc729's ``gc_regs.sv`` and
``gc_update.sv``, with the revision byte set to 4 so that the ``ID`` check
passes) the ``registers`` run fails in two and four states::

    read_timing: LOG_LOCATION read on E+2 after a LOG_POP written on E reads 40009000 on edge 27898, expected 40009010
    read_timing: STATUS read on E+2 after a LOG_POP written on E reads 00000d03 on edge 27922, expected 00000c03
    read_timing: LOG_LOCATION read on R+2 after a dead copy answered on R reads 00000000 on edge 29434, expected 4000a000
    read_timing: STATUS read on R+2 after a live update answered on R reads 00000000 on edge 34684, expected 00000001
    BENCH FAIL 7 placed reads of STATUS, LOG_LOCATION or LOG_LENGTH differ from the documented timing (edge 35898)

and the ``gc_regs`` unit bench gives ``UNIT FAIL gc_regs: 9 errors``. On
the mended RTL all 23 placed reads agree, and every run of the bench and
every unit bench passes. ``make test-read-timing`` keeps this: the
unchanged copy passes, a copy with the old register stage misses all seven
reads on E+2 and R+2, and a copy that shows the log count a cycle early
misses the read on R+1. The reads on E, R, R+1, R+3 and E+4 bound the change
from the other side and cannot fail on the old register file.

The west M9 straps
------------------

``flow/pdn.tcl`` set the M9 offset to ``fmod(first_column - pad / 2 + 0.8 -
core_x, pitch) + pitch``. On this outline the remainder is already positive
(3.12 um), so the added pitch moved the whole pattern 5 um east and the pair
at x = 5.28 um (VDD) and 7.78 um (VSS) was never drawn. Each pad of the west
column covered three straps of its rail, which gave 190 VDD and 182 VSS feed
points. The offset now adds the pitch only to a negative remainder, and the
M5 offset, written the same way, keeps its value (0.064 um), since its
remainder is negative. ``scripts/bumps.py`` stops unless every pad covers
exactly four straps of its rail. ``make test-bumps`` removes the first strap
pair from the built grid, which gives the old west column, and one inner
strap::

    bumps test: west case stops: 4 pads short
    bumps test: inner case stops: 2 pads short

and on the old geometry the writer names the pads::

    B0_0 (VDD) at x = 14.48 um covers 3 straps of its rail and 15 feed points
    B1_0 (VSS) at x = 14.48 um covers 3 straps of its rail and 15 feed points

The grid as built gives 200 VDD and 192 VSS feed points (the two VSS pads of
the bottom row lose the point below the strap's lower end). The new strap's
west edge lies 0.1 um inside the pad, as every column's first strap does.

The run
-------

A first build, before the ``IDCODE`` version was raised, reached the ECO
round with +20.6 ps of setup at 833 ps in the layout session; its worst
path was the 32-bit incrementer of ``UPDATES_SQUASHED``, with a repacker
queue entry at +25.2 ps and
the new head register ``log_location[0]`` at +26.9 ps. The version change
alters only tie cells, but the placement that follows differs. The build of
the release:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS, 833 ps (session)
     - Hold at FF (session)
     - Overflow
     - Router violations
   * - Clock tree and repair
     - +18.6 ps
     - +11.2 ps
     -
     -
   * - Global route and repair
     - +38.9 ps
     - +10.8 ps
     - 35 edges, 35 tracks
     -
   * - Detailed route and ECO round
     - +42.2 ps
     - +13.3 ps
     -
     - 0
   * - Power recovery
     - +26.6 ps
     - +13.4 ps
     -
     - 0

The recovery took 2,703 hold buffers to delay cells, 12,401 flops and 4,180
logic and buffer cells to RVT, and routed 6,456 nets again, of which 959
came out with their old wires. Release 2.5 has
46,118 cells (release 2.4 46,732) and 36,779 after synthesis (36,757).

Sign-off
--------

The record runs of both grades ran on the main build (release DEF
fe9da0e5b1ab8d0b65d85d8abb55c6b8, the code of commit 7c4468d, whose
layout equals that of the build at a9245c3) and wrote the record committed
at dd0a317. They gave SIGNOFF PASS with 29 checks passed each::

    SIGNOFF PASS mysid_gc_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    goals setup_slack_ns | 0.032325 (at least 0.025)
    goals power_mw | 110 (at most 111.73)
    ir drop/VDD | 1.7386 % (at most 2.4), 12.2 mV at rebuffer5380 (189.729, 85.59)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4, 833 ps
     - Release 2.5, 833 ps
     - Release 2.4, 941 ps
     - Release 2.5, 941 ps
   * - Setup at SS, ``func`` and ``mbist``
     - +29.9 ps
     - +32.3 ps
     - +92.8 ps
     - +92.5 ps
   * - Hold at FF
     - +13.4 ps
     - +13.0 ps
     - +13.4 ps
     - +13.0 ps
   * - Power, sustained run, TT
     - 110.15 mW
     - 110.00 mW
     - 97.65 mW
     - 97.52 mW
   * - Standard cells
     - 28.05 mW
     - 27.87 mW
     - 24.83 mW
     - 24.68 mW
   * - Worst drop, VDD, at the workload's power
     - 1.99%
     - 1.74%
     - 1.76%
     - 1.54%
   * - Worst drop, VSS
     - 1.26%
     - 1.34%
     - 1.12%
     - 1.19%
   * - Feed points, VDD and VSS
     - 190, 182
     - 200, 192
     - the same
     - the same
   * - Cell area, wire length
     - 8,130 um2, 554,583 um
     - 8,080 um2, 558,819 um
     - the same
     - the same

The worst setup path at 833 ps runs from ``u_index_port.response_valid`` to
a bit of a register file counter, and the worst hold at FF is a scan hop
between two repacker flops. The worst VDD point is a repair buffer 2.3 um
from the keep-out of ``u_output.u_buf_odd_hi``, 24 um from a feed point, and
the worst VSS point a filler 2.4 um from ``u_ingest.u_buf_b_hi``. In the
strip between the west die edge and ``u_ingest.u_buf_b_lo``, where every
earlier release had its worst VDD point, the worst node of the 833 ps
record run's VDD voltages (``ir/VDD.voltage.csv``, nodes west of x = 20 um)
reads 11.79 mV (2.10% at 1.25 times the power) at (17.66, 83.43) um,
against release 2.4's worst VDD node of 13.93 mV there (its record runs). The two placements differ, so the figures do not separate
the strap's share from the cells'.

.. figure:: release_25_drop_1200_vdd.png

   VDD drop of the 833 ps record run, with the four straps under each west
   pad

The VSS peak rose by 0.53 mV with the new placement; no VSS strap was
removed.

Own checks
----------

Every own check passed on the main build (``make -k`` of the list in the
Makefile, exit 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``, ``make check-targets``
     - utilization 53.0% (53.3% with spares), SLVT 3.1%, free-flop skew
       25.3 ps, all sinks 52.7 ps, insertion 275.3 ps mean, 1,040 spares
       free within 22.8 and 44.8 um
   * - ``make scan-shift``, ``make reset-x``
     - pass through all 16 chains, no control output unknown after reset
   * - ``make sdc-check``, ``make model-check``
     - plain SDC within 0.5 ps of every mode's own, 30 model comparisons
       within +3 / -50 ps, none timed from the resets alone
   * - ``make equiv-eco``, ``make unchanged-views``, ``make change-list``,
       ``make new-wires``
     - the recovery's netlist equal to the base's, abstract the same (9,772
       lines), 21,252 listed changes, 5,890 nets with new wires, each marked
       or next to a change (11 clock nets)
   * - ``make tap-glitch``, ``make fix-tree``
     - proof and cover pass; each TAP gate is one AND4 with every source
       once
   * - ``make gatesim-starts``
     - registers and mbist_fault from five starts, 10 of 10 pass
   * - ``make bench-four-state``
     - all twelve runs pass in four states
   * - ``make test-bumps`` and every other bad-input test
     - each case fails as it must


The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
8fb7df0, with an empty build folder and an empty home folder. It rebuilt
the layout (release DEF fe9da0e5b1ab8d0b65d85d8abb55c6b8, the record
build's), built every view, passed every own check, and gave SIGNOFF PASS
under both grades with the release bars. make's exit status was 0 after
113 minutes::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mysid_gc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults
    make exit 0

Its figures equal the record's in both grades. The commits after 8fb7df0
change documents, comments and the wording of two test messages; CI passed
from a fresh clone of commit 174c092 with an empty home folder (exit 0,
16 minutes).

Not checked
-----------

The fault of the grid was not measured on release 2.4 with the strap added
alone, so the drop figures above compare two placements. The stale reads
were found by a case worked by hand and shown by the new tests, not by a
run of software against the block. The margin goal of +25 ps at 833 ps rests
on one placement; the first build of this RTL gave 21.6 ps less at the ECO
round. ``STATUS.IDLE`` is timed only as the last update of a batch retires,
from the specification's retire edge; the other busy flags behind it are
not timed by the placed reads. The model checks ordinary log reads only in
the ``registers`` run (151 reads); in ``overwrites`` the log fills first,
so its 294 log reads are not compared with the model.
