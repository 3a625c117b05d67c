Release 1.0 sign-off run
========================

This run signs off release 1.0. Release 1.0 is commit 822d634, which adds
only documents to commit 917e23c, the commit of this run. It is ``make
signoff`` with the release flag, from a fresh clone with an empty build
folder and an empty home folder, and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set. To rebuild release 1.0, check out
822d634 in a fresh clone and run:

.. code-block:: text

   git clone REPOSITORY mysid_gc && cd mysid_gc && git checkout 822d634
   make signoff SIGNOFF_FLAGS=--release

It rebuilds every stage from synthesis to GDS and the hand-off views in
about three minutes, runs the project's own checks, then the sign-off
command with its release bars (nothing may be open), then the drop maps,
their test and the picture of the layout. The sign-off command takes about
17 minutes with eight threads, and the whole run about 25 minutes. The
release went through three candidates first (see Release candidates); the
layout and every figure below are the same in all of them, since the flow
runs at a fixed thread count and the changes between them left the layout's
inputs alone.

The project's own checks
------------------------

Each passed:

.. code-block:: text

   ok   utilization at the floorplan 52.9%
   ok   11 macros upright, fixed and clear of cells within 2 um
   ok   every port on its edge and layer, in the order of pins/mysid_gc.pins
   ok   16 scan chains hold all 12669 scan flops
   ok   signals on M2-M7, all 1193 reserved M7 tracks blocked across the die and free of the grid
   ok   SLVT 1096 of 52928 cells, 2.1% (at most 32%)
   ok   slow clk: skew 20.7 ps over 3292 flops on free branches (at most 30)
   ok   slow clk: skew 52.4 ps over all 12607 sinks, gated branches and SRAMs included (at most 80)
   ok   slow clk: insertion delay 293.8 ps mean, 302.8 ps most (mean at most 350)
   check_targets: all targets met
   compare: func fast hold: 963 ports judged, largest difference 0.0 ps
   compare: every port within 0.5 ps optimistic and 0.5 ps pessimistic; table in .../sdc_slow.rst
   compare: every port within 0.5 ps optimistic and 0.5 ps pessimistic; table in .../sdc_typical.rst
   compare: every port within 0.5 ps optimistic and 0.5 ps pessimistic; table in .../sdc_fast.rst
   compare: every port within 3 ps optimistic and 50 ps pessimistic; table in .../table.rst
   ok: the depth runs fail on WINDOW_DEPTH x

The scan shift through all 16 chains and the four-state run after reset
passed on the final netlist, and the tests of these checks (a broken chain,
an unknown control output, a late flop, a model with a port's arcs removed,
bad slack tables) failed as they must. The drop maps and their test on a
missing, an empty and a header-only voltage file ran after the sign-off
command.

The sign-off command
--------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        63 of 63 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_page_cycles=538 synth_cells=36374 die_area_um2=40553 core_area_um2=38818
            cell_area_um2=8697.6 wire_length_um=5.3293e+05 power_mw=99.388 period_ns=0.941
            setup_slack_ns=0.063672 hold_slack_ns=0.010632 timed_endpoints=81820 exceptions=11
            excepted_endpoints=140 max_delays_ns=16.641
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults

The checks not applicable are the frozen design of an ECO (none is asked
for), antennas (the kit has no antenna rules), levels (no hardened block
inside) and planted faults (none is listed). The command's notes that bear on
the figures are kept here:

* SRAM power and drop rest on the views' own power and the specification's
  stated powers, so power and drop are estimates. SRAM timing rests on
  typical views under a 10% derate.
* The DRC deck ran on 83 of the die's 414 windows, and 41,105 markers in 12
  rules that stock blocks also break are not judged. A second draw of 83
  windows (``signoff run --only drc --seed 2`` on the build of cc6f622) also
  passed.
* The RTL check proves 39,759 of 39,791 compare points. The other 32, bits
  of the parser's CRC state, rest on 64 random runs of 20,000 cycles. The
  project's own equivalence check proves every output and register of the
  placed netlist, with ``scan_en`` held at 0 and the scan outputs left out.
* Two mutants survive in the draw, 8 (``gc_liveness`` line 409) and 105
  (``gc_repacker`` line 276). Record "Surviving mutants and coverage" argues
  that neither can change a port (105 there is 104).

Figures against the last pass
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final whole sign-off run, commit fdd4c88
     - This run
     - Why it moved
   * - Setup, ``func`` and ``mbist`` at SS
     - +55.2 ps
     - +63.7 ps
     - the ECO no longer resizes paths that met (record "Seventh whole
       sign-off run")
   * - Hold, FF
     - +9.6 ps
     - +10.6 ps
     - new placement after the RTL change
   * - Worst static drop, VDD
     - 1.74%, 12.2 mV
     - 1.38%, 9.64 mV
     - new placement of the worst cells (record "Static drop on the peak
       workload")
   * - Power on the sustained run
     - 99.2 mW
     - 99.4 mW
     -
   * - ``page_cycles``
     - 539
     - 538
     - the testbench rounds the mean once (review case C4)
   * - Cells after synthesis, placed
     - 36,520, 52,821
     - 36,374, 52,928
     - padded reads in the update unit (review case C1), new placement
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 100%, 100%
     - new stimulus in three runs (record "Surviving mutants and coverage")
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - the draw changed with the RTL

The figures of this run equal those of the run on commit 8a5b5a9 (record
"Seventh whole sign-off run") but for ``page_cycles``. The record of
figures, ``runs/signoff.csv``, was written by a sign-off run of its own with
``--record`` on the build of the first candidate, since a release run
compares with the record and may not write it.

Release candidates
------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - What followed
   * - 725a809
     - SIGNOFF PASS with the release bars, every own check passed
     - the record of figures, the documents
   * - cc6f622
     - the same, with the same figures, drop maps and picture
     - a reading of the whole change found that the plain SDC files, written
       with the slow corner's reference registers, read the fast-corner hold
       of ``scan_out[5]`` 15.0 ps optimistic (review case C7), that the
       two new pointer assertions of the update unit failed at power-up in
       four-state runs, which ``tb/run.sh`` did not see, and that two run
       records quoted tool messages. All were mended.
   * - bcc1718
     - SIGNOFF PASS with the release bars, but ``make signoff`` failed: the
       model check found no Liberty view
     - the per-corner plain views had taken the variable ``mode``, which the
       flow's own constraints also set, so the Liberty sessions wrote SDC
       files in place of the models, and the view rules did not see that
       their file was missing. The plain views' mode now has a name of its
       own, and each view rule fails when its file is not written.
   * - 917e23c
     - SIGNOFF PASS with the release bars, every own check passed, the
       Liberty views equal to those of cc6f622
     - the documents of the release

Run on the release commit
-------------------------

The same command from a fresh clone of the release commit itself, 822d634,
ended in SIGNOFF PASS with the release bars, every own check
passed and make exited 0. The layout (DEF) is byte for byte that of 917e23c,
and the figures are the same:

.. code-block:: text

   figures: bench_page_cycles=538 synth_cells=36374 die_area_um2=40553 core_area_um2=38818
            cell_area_um2=8697.6 wire_length_um=5.3293e+05 power_mw=99.388 period_ns=0.941
            setup_slack_ns=0.063672 hold_slack_ns=0.010632 timed_endpoints=81820 exceptions=11
            excepted_endpoints=140 max_delays_ns=16.641
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run``) passed on the same commit from a fresh clone with an empty
home folder, in about seven minutes.

Rebuild after release 1.1
-------------------------

After release 1.1, with the specification's lock that now holds the
testbench, the same command on a fresh clone of 822d634 ended again in
SIGNOFF PASS with the release bars and every own check passed, make exiting
0, with the figures above:

.. code-block:: text

   figures: bench_page_cycles=538 synth_cells=36374 die_area_um2=40553 core_area_um2=38818
            cell_area_um2=8697.6 wire_length_um=5.3293e+05 power_mw=99.388 period_ns=0.941
            setup_slack_ns=0.063672 hold_slack_ns=0.010632 timed_endpoints=81820 exceptions=11
            excepted_endpoints=140 max_delays_ns=16.641
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults
