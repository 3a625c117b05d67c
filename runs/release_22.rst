Release 2.2: power recovery on release 2.1's layout
===================================================

Release 2.2 is release 2.1's routed layout with standard-cell power given
back where the extracted timing had room (Mysid-GC specification, Power
recovery). ``make`` rebuilds release 2.1 from the same code in
``build/mysid_gc/final``, checks that its DEF has release 2.1's digest
(394049793a9da2fa5ad34564c08e57ab), and ``flow/power.tcl`` makes the
changes, routes the touched nets and writes the release in
``build/mysid_gc/release``. This record gives the analysis, the three
attempts, the classes of change of the one released, and the sign-off runs.

Analysis
--------

Release 2.1's sign-off power at 833 ps (``make power-parts`` on the
1.2 GHz sign-off run of its release run) is 111.73 mW, of which the SRAMs'
line is 82.11 mW and the standard cells take 29.62 mW. Flops (13.16 mW,
11.02 of it internal) and the clock tree with its gates (5.04 mW) are 61% of
the standard cells, and leakage is 0.06 mW of them.
``scripts/power_bounds.tcl`` on the same run puts the upper bounds of the
flavour, size and delay-cell methods at 2.02 mW together, 6.8%. Reaching the
10% target (26.66 mW) would take most of the remaining hold buffers out as
well, which fast-corner hold does not allow.

.. code-block:: text

   as signed off          standard cells 29.618 mW
   flops RVT              standard cells 28.940 mW
   data cells RVT         standard cells 28.763 mW
   hold delay cells       standard cells 28.187 mW
   data cells smallest    standard cells 28.043 mW
   clock leaves down      standard cells 27.597 mW

``make slack-classes`` on release 2.1 found no cell under 35 ps of setup
slack at the slow corner in ``func`` and ``mbist`` (``shift`` 582 ps and
more), with 11,535 of the 12,673 flops at 100 ps or more. Hold at the fast
corner is the tight side, 12.5 ps at worst with 488 flops under 15 ps.

Attempts
--------

Each attempt ran the whole stage on release 2.1's rebuilt layout, with
``POWER_CLASSES`` naming its classes. The power is ``make power-estimate``
(standard cells at the typical corner with release 2.1's workload activity,
2 to 3% over sign-off's figure; every connected pin of each layout had the
run's activity), the slacks are the layout session's on the
routed result, and the skew is the free flops' at SS from the clock report.

.. list-table:: Attempts, each routed
   :header-rows: 1

   * - Attempt
     - Standard cells, estimate
     - Setup, slow
     - Hold, fast
     - Free-flop skew
   * - Release 2.1 (base)
     - 30.29 mW
     - +35.5 ps
     - +12.6 ps
     - 26.0 ps
   * - 1: flops and data cells to RVT
     - 29.76 mW (-1.7%)
     - +28.1 ps
     - +13.7 ps
     - not run
   * - 2: as 1, with hold chains to delay cells, sizes down and hold buffers
       out (released)
     - 28.96 mW (-4.4%)
     - +24.2 ps
     - +13.5 ps
     - 27.0 ps
   * - 3: as 2, with clock leaf buffers down
     - 28.91 mW (-4.6%)
     - +24.8 ps
     - +13.6 ps
     - 31.5 ps (miss)

The third attempt resized 264 of 638 leaf buffers, each where its flops
stayed within the latest free flop in the session. Routed, the parent nets
of those leaves, which take the new input pin shapes, moved their other
leaves too: the read registers of ``u_output.u_buf_odd_lo`` came 4.7 ps
earlier and the latest parser leaves 1.8 ps later, so the free-flop skew
went from 26.0 to 31.5 ps for 0.05 mW. It was dropped, and the release keeps
the clock tree's cells whole.

.. code-block:: text

   MISS slow clk: skew 31.5 ps over 3292 flops on free branches (at most 30)
   ok   slow clk: skew 64.9 ps over all 12607 sinks, gated branches and SRAMs included (at most 80)
   ok   slow clk: insertion delay 291.2 ps mean, 305.6 ps most (mean at most 350)

Before these attempts, two full stages failed. The first took 1,259 hold
buffers out one by one, each judged by the session's timing at once. Its
slacks were not valid, because a net whose loads had moved kept its old
extracted wires, and the routed layout missed setup by 115.4 ps behind a
delay cell that now drove 25.6 fF into an SRAM write input.
It also wrote its database after the extraction, which drops the router's
patches (design review, I2). The second judged the removals by per-corner
hold budgets and held removals to a short output wire and a light joined
load. Its routed check stopped it at +11.2 ps of setup: a delay cell behind
a downsized driver on an SRAM write input lost 15 ps to its new wire. Since
then, changes that move a pin keep 40 ps in the session, and up to three
rounds after routing put back the changed cells of any path under 24 ps (36
cells in one round in the release). A frozen-only sign-off trial on the
routed result of the third attempt counted the removed hold buffers and resized
leaves against ``placement`` and ``clock_tree``, which set the table's
allowed changes and goals.

The base digest check was run once on a DEF that is not release 2.1's and
stopped the build, as it must:

.. code-block:: text

   base DEF digest 508902eb40b4eaf1fd74afac4a35ae33 is not release 2.1's 394049793a9da2fa5ad34564c08e57ab

The release
-----------

.. list-table:: Classes of change, ``views/mysid_gc_power_changes.txt``
   :header-rows: 1

   * - Class
     - Cells
     - Setup at the cell, changed and routed (min)
     - Hold at the cell, changed and routed (min)
   * - Hold buffer to the delay cell of its width (1,745 BUFx2 to HB2xp67,
       837 BUFx4 to HB4xp67)
     - 2,582
     - 40.0 / 24.2 ps
     - 14.2 / 19.2 ps
   * - Flop LVT to RVT
     - 12,116 of 12,673
     - 30.0 / 24.2 ps
     - 12.6 / 13.5 ps
   * - Data cell LVT or SLVT to RVT (96 of them also smaller)
     - 2,842
     - 29.1 / 24.2 ps
     - 14.2 / 13.9 ps
   * - Data cell down in size
     - 1,762
     - 29.8 / 24.2 ps
     - 16.5 / 14.5 ps
   * - Hold buffer out of its chain
     - 923 of 4,281
     - 29.6 ps before
     - 34.3 ps before

No cell moved or was added, and sign-off's frozen check against release
2.1's DEF counts 923 cells removed and 19,302 of another master, with 17,262
nets rerouted. The stage marks 7,390 nets for new wires, but the incremental
global router follows every edit from the first one, flavour swaps included,
and lays the nets of every changed cell again, 170 clock leaf nets among
them. Setup and hold after the change are read at the cell's pins
on the routed layout in the layout session, which read the release's setup
4.8 ps under sign-off (+24.2 against +29.0 ps) and fast-corner hold 0.5 ps
over it (+13.5 against +13.0 ps).

.. list-table:: Cells by kind, ``scripts/cell_count.py`` on the final netlists
   :header-rows: 1

   * - Kind
     - Release 2.1
     - Release 2.2
   * - Design cells
     - 46,591
     - 45,668
   * - LVT, RVT, SLVT
     - 17,804, 27,232, 1,555
     - 3,366, 41,268, 1,034
   * - Hold buffers ending at scan inputs, data inputs, SRAM pins
     - 325, 998, 1,161
     - 302, 654, 770
   * - Hold buffers ending at output ports, other logic or several kinds
     - 7, 1,790
     - 4, 1,628
   * - Spare cells, revision tie cells
     - 1,040, 24
     - 1,040, 24

Sign-off
--------

Record runs of both grades on the build of commit 6fc6c15 (DEF
508902eb40b4eaf1fd74afac4a35ae33) ended in SIGNOFF PASS, 30 checks passed
each, frozen and goals included, and wrote ``runs/signoff.csv``
(commit 0fa9d1e).

.. code-block:: text

   PASS  frozen      12 of 12 items passed
   figures: cells_added=0 cells_removed=923 cells_resized=19302 cells_moved=0 nets_rerouted=17262
   SIGNOFF PASS mysid_gc_1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: Release 2.1 and release 2.2, sign-off record runs
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Power at 833 ps, total and standard cells
     - 111.73 mW, 29.62 mW
     - 110.18 mW, 28.08 mW (-5.2%)
   * - Power at 941 ps, total and standard cells
     - 99.05 mW, 26.23 mW
     - 97.68 mW, 24.86 mW (-5.2%)
   * - Flops, hold buffers, repair buffers, logic, ports at 833 ps
     - 13.16, 1.67, 3.52, 5.76, 0.45 mW
     - 12.56, 1.02, 3.38, 5.68, 0.43 mW
   * - Clock tree with its gates at 833 ps
     - 5.04 mW
     - 5.00 mW
   * - Leakage (SRAMs 1.42 mW of it)
     - 1.48 mW
     - 1.44 mW
   * - Setup at SS, ``func`` and ``mbist`` at 833 ps
     - +41.4 ps
     - +29.0 ps, +30.5 ps
   * - Setup at SS, ``shift``; 941 ps grade
     - +588.0 ps; +101.4 ps
     - +581.3 ps; +90.5 ps
   * - Hold at SS, TT, FF
     - +35.7, +21.9, +10.2 ps
     - +37.2, +22.3, +13.0 ps
   * - Free-flop skew, all-sink skew, insertion at SS (own check)
     - 26.0, 59.3, 287 ps
     - 27.0, 60.5, 288.7 ps
   * - Static drop, VDD and VSS, at 1.25 times the power, 833 ps
     - 2.18%, 1.59%
     - 2.49%, 1.58%
   * - SLVT share
     - 3.3%
     - 2.2%
   * - Cell area
     - 8,249 um2
     - 8,130 um2

The worst setup path runs from ``u_ingest.read_slot`` through the repair
buffers to a delay cell (``hold8343``, HB4xp67) on the write data of
``u_ingest.u_buf_a_hi``; the delay cell's own 199 ps at SS is what the hold
fix of that pin costs. The worst hold, +13.0 ps at FF, is between two
repacker flops.

Drop
~~~~

The drop fell on average (3.07 to 3.01 mV on VDD) but its worst point, the
node of ``clkbuf_0__13960_`` at (17.5, 81.8) um beside
``u_ingest.u_buf_b_lo``, rose from 12.22 to 13.92 mV. The supply wires are
identical (the SPECIALNETS sections of both DEFs match), and the power of
the cells whose DEF origin lies within 10 um of the point in x and in y fell
from 0.84 to 0.82 mW (4.24 to 4.21 mW with the macro ``u_ingest.u_buf_a_lo``,
whose origin lies there too). The solve carries
13 uA more on the M2 rail at y = 81.81 um between x = 13 and 15 um, and its
node set differs by the moved loads and new fill. Why the current takes that
rail was not found. The drop stays 0.51 points under the 3% limit.

Own checks
~~~~~~~~~~

On the same layout, before the record runs, every own check of ``make
signoff`` passed. The netlist equivalence with release 2.1's ended
equivalent (exit 0), every register paired by name and the scan paths
included. The abstract, pins, die area and rows are byte for byte release
2.1's. Scan shift through all 16 chains and the four-state reset run pass on
the final netlist, and the spares and tie pairs are unchanged since the
spare stage. The plain SDC agree with the flat block within 0.5 ps, and the
timing model is at most 1.4 ps optimistic at any port (fast corner, an index
input).

The port paths gave slack too. At SS in ``func`` of the 1.2 GHz grade the
flat block's worst port slack fell from 121.8 to 45.5 ps on the west stream
inputs, 137.0 to 57.9 ps on the east stream outputs, 74.5 to 35.0 ps on the
index inputs and 129.8 to 38.9 ps on the index outputs (``make
model-check``, release 2.1's release run against this build), and hold at FF
grew at most ports.

Not checked
~~~~~~~~~~~

- The attempts' power is the layout session's estimate with release 2.1's
  activity; only the released layout's power comes from sign-off.
- The stage's removal budgets scale each buffer's slow-corner delay to the
  other corners by fixed ratios. Sign-off's hold at every corner is what
  judges them.
- The drop's rise at its worst point is not explained.
- The stage reads neither the router's DRC report nor the antenna check;
  sign-off's ``routing`` judged both on the release.
- The limit check stops on a violation line of the report that it cannot
  read, or on a count of misses with no line read (added after the release
  run, whose stage gave the same DEF when run again with it). Neither guard
  has been seen to fail.
- The list of changed cells gives a removed hold buffer's delay-cell master,
  not release 2.1's buffer, and its slacks at the chain's head.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a fresh clone of commit
0fa9d1e (the record's commit), with an empty build folder and an empty home
folder. It synthesized and laid out release 2.1 again, whose DEF had release
2.1's digest, ran the power recovery, built the views, passed every own
check and ran sign-off of both grades with the release bars.

.. code-block:: text

   SIGNOFF PASS mysid_gc_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mysid_gc: 31 passed; not applicable: antenna, levels, faults
   EXIT 0 after 3985 s

Its release DEF has the digest 508902eb40b4eaf1fd74afac4a35ae33, that of the
record runs' build, and its LEF abstract is byte for byte release 2.1's.
Its drop maps and power breakdown gave the record's figures (VDD 2.49% and
VSS 1.58% at 1.25 times the 833 ps power, standard cells 28.08 and
24.86 mW). CI from a fresh clone of the same commit with an empty home folder
passed in 540 s.

.. figure:: layout.png

   Release 2.2's routed block, from the record runs' build.

.. figure:: drop_map_1200_vdd.png

   VDD drop at 1.2 GHz on the sustained run.
