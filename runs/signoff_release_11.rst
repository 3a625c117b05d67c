Release 1.1 sign-off run
========================

This run signs off release 1.1. It is ``make signoff`` with the release
flag on commit 0e0e785, from a fresh clone with an empty build folder and an
empty home folder, and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set. The release commit, 427f430, adds only documents to
0e0e785. Release 1.1 differs from release 1.0 in its layout, where
the scan chains are stitched again along the clock tree (record "Scan chains
along the clock tree"), in the chain order view and its check, in the shift
hop report and in the place of the pending list. RTL, testbench,
constraints, margins, outline, floorplan and pins are those of release 1.0.

.. code-block:: text

   git clone REPOSITORY mysid_gc && cd mysid_gc && git checkout COMMIT
   make signoff SIGNOFF_FLAGS=--release

The record of figures, ``runs/signoff.csv``, was written first by a sign-off
run of its own with ``--record`` on the build of commit 43baead (SIGNOFF
PASS, 29 passed, the record itself not applicable), since a release run
compares with it. The layout of this run (DEF) is byte for byte that of the
record run's build, and every figure equals the record.

The project's own checks
------------------------

Each passed:

.. code-block:: text

   ok   utilization at the floorplan 52.9%
   ok   16 scan chains hold all 12669 scan flops
   ok   SLVT 1353 of 44888 cells, 3.0% (at most 32%)
   ok   slow clk: skew 20.7 ps over 3292 flops on free branches (at most 30)
   ok   slow clk: skew 50.9 ps over all 12607 sinks, gated branches and SRAMs included (at most 80)
   ok   slow clk: insertion delay 294.7 ps mean, 303.4 ps most (mean at most 350)
   SCAN PASS
   RESET PASS
   swapped chain order: the check failed on the bad input, as it must
   compare: every port within 0.5 ps optimistic and 0.5 ps pessimistic (sdc_slow, sdc_typical, sdc_fast)
   compare: every port within 3 ps optimistic and 50 ps pessimistic; table in .../table.rst
   ok: the depth runs fail on WINDOW_DEPTH x

``make views`` traced all 16 chains in the final netlist and found them as
the chain order file lists them (``views/chain_order.txt``). The scan shift
through every chain and the four-state run after reset passed on the final
netlist, and the tests of the checks (a broken chain, a swapped chain
order, an unknown control output, a late flop, a model with a port's arcs
removed, bad slack tables, a bad window depth) failed as they must. The
drop maps and their test on a missing, an empty and a header-only voltage
file ran after the sign-off command.

The sign-off command
--------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_page_cycles=538 synth_cells=36374 die_area_um2=40553 core_area_um2=38818
            cell_area_um2=8055.2 wire_length_um=5.4537e+05 power_mw=98.859 period_ns=0.941
            setup_slack_ns=0.064107 hold_slack_ns=0.007946 timed_endpoints=81820 exceptions=11
            excepted_endpoints=140 max_delays_ns=16.641
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults

The lock now holds the released testbench too, and the pending list is
``tb/pending``, empty. The command's notes that bear on the figures are
those of release 1.0:

* SRAM power, drop and timing are estimates on typical views and stated
  powers.
* The DRC deck ran on 83 of 414 windows, and 41,333 markers in 12 rules
  that stock blocks also break were not judged.
* The RTL check rests 32 compare points of the parser's CRC state on random
  simulation.
* Mutants 8 (``gc_liveness`` line 409) and 105 (``gc_repacker`` line 276)
  survive, as argued in record "Surviving mutants and coverage".

Drop
----

.. code-block:: text

   VDD: worst 9.59 mV (1.371%) at _56497_ (17.685, 55.890) um, 2.5 um from u_ingest.u_buf_b_lo.u_macro
   VDD: at 1.25 times 11.99 mV (1.713%), 1.287 points under 3.0% (9.01 mV)
   VSS: worst 7.69 mV (1.098%) at PHY_EDGE_ROW_425_2_Left_2345 (38.934, 117.180) um, 2.1 um from u_ingest.u_buf_a_lo.u_macro
   VSS: at 1.25 times 9.61 mV (1.373%), 1.627 points under 3.0% (11.39 mV)
   SRAM in all: views 33.30 mW + stated 39.50 mW = 72.80 mW of 98.86 mW

The VDD peak is an XNOR of the parser's CRC tree; the VSS peak is a row-end
cell against the SRAM's keep-out. The median drop over the die is 2.9 mV on
VDD and 3.1 mV on VSS.

.. figure:: release_11_drop_vdd.png

   VDD drop of release 1.1 at the workload's power (``make drop-maps``).

.. figure:: release_11_drop_vss.png

   VSS drop of release 1.1 at the workload's power.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold-repair buffers, on scan inputs
     - 10,566, 7,967
     - 2,531, 69
   * - Placed cells, cell area
     - 52,928, 8,698 um2
     - 44,888, 8,055 um2
   * - Setup, ``func`` and ``mbist`` at SS
     - +63.7 ps
     - +64.1 ps
   * - Hold, FF, TT and SS
     - +10.6, +17.6, +27.0 ps
     - +7.9, +14.7, +13.1 ps
   * - Power, total and logic
     - 99.39 mW, 26.58 mW
     - 98.86 mW, 26.06 mW
   * - Drop at 1.25 times the power, VDD and VSS
     - 1.72%, 1.36%
     - 1.71%, 1.37%
   * - Wire length
     - 532,927 um
     - 545,372 um
   * - ``page_cycles``, coverage, mutants
     - 538, 100%, 29 of 30 and 19 of 20
     - the same

Release candidates
------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - What followed
   * - 6002104
     - SIGNOFF PASS with the release bars, every own check passed, make
       exited 0, the same layout and figures as above
     - a reading of the whole change found figures in the record that no
       run had printed, a wrong cause for the lower hold at SS, a shift hop
       report that left out 38 scan inputs without a word and could file an
       untimed hop as a half-cycle one, a chain trace that did not compare
       each chain's length with its header, and a chain order view that did
       not follow its inputs. The checks were made stricter (8b264cb) and
       the documents mended (0e0e785).
   * - 0e0e785
     - SIGNOFF PASS with the release bars, every own check passed, make
       exited 0; the DEF, the picture and the drop figures are byte for byte
       those of 6002104
     - the release commit

CI (``.ci/run``) passed on 0e0e785 from a fresh clone with an empty home
folder, in about seven minutes.

Rebuild from the commit
-----------------------

Once the register ECO of release 1.2 was under way, a fresh clone of
0e0e785 was rebuilt with ``make signoff`` and the release flag, with an
empty build folder and an empty home folder. It ended in SIGNOFF PASS (30
passed) with every own check passing and make exiting 0. Its DEF is byte for
byte that of the release run, and its figures are those above.

Not run
-------

The timing model at the typical corner and in ``shift`` and ``mbist``, and a
dynamic drop analysis, were not run, as for release 1.0. Four more draws of
DRC windows, ``signoff run --only drc --seed N`` for N from 2 to 5 on the
build of the release layout (the same DEF), passed, with 42,056 to 44,984
markers in 12 or 13 rules that stock blocks also break left unjudged. The
draws overlap, so some windows were never checked.
