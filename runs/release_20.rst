Release 2.0 sign-off run
========================

This run signs off release 2.0. It is ``make signoff`` with the release
flag on commit 5df7d75, from a fresh clone with an empty build folder and an
empty home folder, and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set. It builds the one layout from synthesis to GDS and the
hand-off views, runs every own check on it, then the sign-off command for
the 1.2 GHz grade (``signoff/mysid_gc_1200.toml``) and for the 1.0625 GHz
grade (``signoff/mysid_gc.toml``), each followed by its drop maps, and
draws the layout picture.

.. code-block:: text

   git clone REPOSITORY mysid_gc && cd mysid_gc && git checkout COMMIT
   make signoff SIGNOFF_FLAGS=--release

The record of figures, ``runs/signoff.csv``, was written first by sign-off
runs of their own with ``--record`` on the build of commit 767dfcf (both
SIGNOFF PASS). The layout of this run (DEF) is byte for byte that of the
record runs' build (digest 508a3163). The commits after 5df7d75 change
documents, comments, the path-class report and the way the synthesis step
prints its summary; a fresh clone of 1493cf8 rebuilt the same DEF.

The project's own checks
------------------------

Each passed:

.. code-block:: text

   ok   utilization at the floorplan 52.9%
   ok   16 scan chains hold all 12669 scan flops
   ok   SLVT 2192 of 47109 cells, 4.7% (at most 32%)
   ok   slow clk: skew 24.4 ps over 3292 flops on free branches (at most 30)
   ok   slow clk: skew 53.5 ps over all 12607 sinks, gated branches and SRAMs included (at most 80)
   ok   slow clk: insertion delay 276.9 ps mean, 289.3 ps most (mean at most 350)
   SCAN PASS
   RESET PASS
   compare: every port within 0.5 ps optimistic and 0.5 ps pessimistic (sdc_slow, sdc_typical, sdc_fast)
   compare: every port within 3 ps optimistic and 50 ps pessimistic; table in .../table.rst
   ok: the depth runs fail on WINDOW_DEPTH x

The tests of the checks (a broken chain, a swapped chain order, an unknown
control output, a late flop, a model with a port's arcs removed, bad slack
tables, a bad window depth) failed as they must.

The sign-off command, 1.2 GHz grade
-----------------------------------

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       30 of 30 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mysid_gc_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The sign-off command, 1.0625 GHz grade
--------------------------------------

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       30 of 30 items passed
   PASS  sdc          30 of 30 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults

The drop maps and their test on a missing, an empty and a header-only
voltage file ran after each grade's run, and the whole ``make signoff``
took 48 minutes. Its exit status was not captured, but make printed no
error, which it does for any failing part. The hand-off views were written
by the same run. CI (``.ci/run``) from a fresh clone with an empty home
folder finished every target on 5df7d75 in 7 minutes with no error printed,
and passed with exit 0 on 95b2b2a and on 1493cf8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.0625 GHz grade
   * - Worst setup, ``func`` and ``mbist`` at SS
     - +45.4 ps
     - +113.1 ps
   * - Worst hold at SS, TT and FF, every mode
     - +37.2, +21.8, +12.6 ps
     - the same
   * - Power on the sustained run, typical corner
     - 112.35 mW
     - 99.60 mW
   * - Static drop, VDD and VSS, at 1.25 times the power
     - 1.95% and 1.86%
     - 1.72% and 1.65%
   * - Placed cells, cell area, utilization
     - 47,109, 8,203 um2, 56.1%
     - the same
   * - Wire length
     - 558,751 um
     - the same
   * - Throughput
     - 538 cycles a page
     - the same

.. figure:: layout.png

   The routed block: the 11 SRAM macros, cells by kind, the M8 and M9
   supply straps and the pins.

.. figure:: drop_map_1200_vdd.png

   Static drop on VDD at the 1.2 GHz grade's sustained run.

.. figure:: drop_map_1200_vss.png

   Static drop on VSS at the 1.2 GHz grade's sustained run.

Not checked
-----------

The SRAM figures rest on typical-only views and stated powers. Window
depths other than 14 were not timed at 833 ps. Test patterns for the new
chain order were not made, since the block has no ATPG of its own. The
sign-off DRC deck ran on 83 of the die's 414 windows, and markers of rules
that stock blocks also break are not judged.
