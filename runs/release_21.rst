Release 2.1: spare cells and revision fields
============================================

Release 2.1 is release 2.0's design built again from synthesis with 40
groups of spare cells and the revision fields' tie pairs (Mysid-GC
specification, Spare cells and revision fields). This record compares the
plan's figures with the layout, gives the one miss that the first layout
had and its fix, and ends with the release run.

The first layout
----------------

The spare stage (commit a399187) placed the plan's pool exactly. Two grid
points, in the row-less gaps between the north macros, got no group, as the
plan expected.

.. code-block:: text

   spares: no free rows within 14 um of grid point (82.48, 158.56)
   spares: no free rows within 14 um of grid point (146.48, 158.56)
   spares: 40 groups placed, 2 grid points without free rows
   spares: 12 revision tie pairs placed
   spares: 1040 spare cells

.. list-table:: The plan against the layout
   :header-rows: 1

   * - Figure
     - Plan, on release 2.0's layout
     - Release 2.1's layout
   * - Groups, spare cells
     - 40, 1,040
     - 40, 1,040 (``make check-targets``)
   * - One group, every logic cell
     - within 23.0 um
     - within 22.8 um, median 10.6 um
   * - Two groups, every logic cell
     - within 44.7 um, median 21.7 um
     - within 44.8 um, median 21.7 um
   * - Utilization at the floorplan, spares counted
     - 53.2% (release 2.0's 52.9% and 0.27 points for the spares)
     - 53.3% (spare stage's DEF)
   * - Spare leakage, typical corner
     - about 1.3 uW
     - 1.27 uW (sign-off's power, per instance)

The outline, now set in the floorplan script, is release 2.0's, and the
floorplan alone (no spares) is at 53.0%. The abstract is byte for byte
release 2.0's LEF, and the pin order file is unchanged.

Every own check passed on this layout but one: the skew of the flops on free
branches of ``clk`` at the slow corner.

.. code-block:: text

   MISS slow clk: skew 30.5 ps over 3292 flops on free branches (at most 30)

Skew of the free flops
----------------------

The tree was balanced to 17.6 ps on estimated wires, and the tree builder
itself warned that routing could add 24.5 ps. Routed and extracted, the free
leaves spread from 272.9 ps (a leaf of 18 read registers of
``u_output.u_buf_odd_lo``, south-east) to 303.3 ps (a leaf of 9 parser
window flops in the west strip). The mean arrival at the flops of a few
leaves, timed on the tree stage's database with placement estimates and in
the first layout's clock report, shows where the spread comes from. The long
trunks to the south and east came out about 12 ps faster than estimated,
since the router takes them on the upper layers, while the west leaves kept
their estimate within 3 ps.

.. code-block:: text

   leaf                 estimated   extracted
   clknet_leaf_227_clk   299.7 ps    302.0 ps   west strip, 11 levels
   clknet_leaf_164_clk   285.0 ps    272.9 ps   south-east, 8 levels
   clknet_leaf_55_clk    288.2 ps    275.9 ps   south, 7 levels

Resizing the leaf buffers towards the median was tried first in the ECO round.
The late west leaves were the weakest drivers (BUFx4), and their siblings
share a parent with the latest leaf, so upsizing ten of them loaded that
parent and made the latest leaf later: 35.5 ps. That change was dropped.

The fix (commit 2661714) delays early leaves alone. In the ECO round, on the
extracted wires, every free leaf whose earliest flop arrives more than 26 ps
before the latest free flop gets a buffer in front of its leaf buffer. The
new buffer's input loads the parent about as the leaf buffer did, so only
that leaf moves. A leaf that would then pass the latest flop keeps its old
path.

.. code-block:: text

   skew trim: clknet_leaf_53_clk left as it was, 278.2 to 303.9 ps would pass the mark of 303.3 ps
   skew trim: clknet_leaf_55_clk delayed, 275.6-276.2 to 301.2-301.7 ps against a mark of 303.3 ps
   skew trim: clknet_leaf_157_clk delayed, 275.4-276.3 to 301.0-301.9 ps against a mark of 303.3 ps
   skew trim: clknet_leaf_162_clk delayed, 275.6-276.3 to 301.2-301.9 ps against a mark of 303.3 ps
   skew trim: clknet_leaf_164_clk delayed, 272.9-273.1 to 298.8-299.1 ps against a mark of 303.3 ps
   skew trim: 4 of 186 free leaves delayed

.. list-table:: Clock and margins before and after the trim
   :header-rows: 1

   * - Figure
     - Release 2.0
     - 2.1, first layout
     - 2.1, with the trim
   * - Free-flop skew of ``clk``, SS, TT, FF
     - 24.4, 19.9, 17.2 ps
     - 30.5, 19.3, 14.7 ps
     - 26.0, 22.5, 22.8 ps
   * - Skew over all sinks, SS
     - 53.5 ps
     - 63.7 ps
     - 59.3 ps
   * - Insertion delay, SS mean
     - 276.9 ps
     - 287.1 ps
     - 287.2 ps
   * - Setup at 833 ps, SS, sign-off
     - +45.4 ps
     - not run as a whole
     - +41.4 ps
   * - Hold, SS, TT, FF, sign-off
     - +37.2, +21.8, +12.6 ps
     - not run as a whole
     - +35.7, +21.9, +10.2 ps

The figures of release 2.0 are those of its record runs and of its own
clock reports, kept from its build.
At the fast corner the four delayed leaves are now the latest free leaves,
and the free-flop skew there rose to 22.8 ps, still under 30 ps. The trim was measured with the flow's own
extraction, which agreed with the final clock report to 0.3 ps on these
leaves.

Record runs
-----------

The record of figures (``runs/signoff.csv``, commit f302248) comes from whole
sign-off runs of both grades with the record flag on this layout, built from
the layout inputs of commit 2661714, which no later commit changed. Both
ended in SIGNOFF PASS with 29 checks passed.

.. code-block:: text

   SIGNOFF PASS mysid_gc_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=8248.5 ... power_mw=111.73 period_ns=0.833 setup_slack_ns=0.041379 hold_slack_ns=0.010214 ...
   SIGNOFF PASS mysid_gc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... cell_area_um2=8248.5 ... power_mw=99.05 period_ns=0.941 setup_slack_ns=0.10138 hold_slack_ns=0.010214 ...

.. list-table:: Drop at the workload's power, ``make drop-maps`` on the record runs
   :header-rows: 1

   * - Grade
     - Release 2.0, VDD and VSS
     - Release 2.1, VDD and VSS
     - Release 2.1 at 1.25 times the power
   * - 1.2 GHz
     - 1.56%, 1.49%
     - 1.75%, 1.27%
     - 2.18%, 1.59%
   * - 1.0625 GHz
     - 1.38%, 1.32%
     - 1.55%, 1.13%
     - 1.93%, 1.41%

The worst VDD point is a clock buffer 2.6 um from ``u_ingest.u_buf_b_lo``
in both releases, 7 um from the nearest spare group. The new placement put
more current beside it (12.22 mV against 10.90 mV), and the VSS peak moved
to the parser's cells beside ``u_ingest.u_buf_b_hi``.

What the spares cost
--------------------

Against release 2.0, the 1.2 GHz grade's setup margin fell from +45.4 to
+41.4 ps and the worst hold at FF from +12.6 to +10.2 ps (an SRAM address
pin, as before). The spares are fixed before global placement and take
0.27 points of the core, so they change where the placer puts the rest, and
the tree and repair follow. The layout also took 543 fewer hold buffers. We
read the margins' change as that of a new placement rather than of the
spares' area, but no run separates the two (a build without spares on the
fixed outline was not made). Power on the sustained run at the typical corner is 111.73 mW against
112.35 mW, and the spares' own leakage is 1.27 uW.

Not checked
-----------

- No metal-only fix was made on this layout, so the procedure of the
  specification (Metal-only fixes) and a frozen sign-off of its result were
  not run. The revision bits were not flipped in a layout either.
- The spares' pins were not checked for access by the router beyond the
  routing of their tie nets, which the sign-off command's ``routing`` check
  passed.
- The skew trim's margin rests on one layout; a different placement can
  give a different set of early leaves.
- The cost of the spares was not separated from that of the new
  placement.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
f302248 (the record of figures and all layout inputs), with an empty build
folder and an empty home folder, and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set. It built the layout from synthesis to
GDS and every hand-off view, ran every own check, then the sign-off command
under both grades with the release bars, each with its drop maps, and drew
the layout picture. Make's exit status was captured: 0, after 3,170 s.

.. code-block:: text

   ok   utilization at the floorplan 53.3% (within 2 points of 53%)
   ok   slow clk: skew 26.0 ps over 3292 flops on free branches (at most 30)
   ok   spare group content: 40 of 40 groups hold exactly the 26 cells of the plan by kind and master
   ok   spares unchanged since the spare stage: 1064 of 1064 spares, revision ties and partners at the same master, place and orientation and FIXED
   ok   spread: second spare group within 44.8 um, median 21.7 um (at most 50)
   ok   revision tie pairs abutting in one row: 12 of 12
   SCAN PASS
   RESET PASS
   SIGNOFF PASS mysid_gc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults
   EXIT 0 after 3170 s

Every check of both configurations passed, ``lock`` and ``record`` among
them, so the figures lie within 2% of the record. The DEF is byte for byte
that of the record runs' build (digest 39404979), and the LEF abstract is
byte for byte release 2.0's. The tests of the own checks failed on their
bad inputs as they must. The commits after f302248 change documents, the
landing flow's check of unclocked pins, the bad-layout cases of the target
check and the planning script; none is an input of the layout. The
bad-layout cases of commit ad2cf5d were run on this layout's build and
failed as they must. CI (``.ci/run``) on a fresh clone of f302248 with an
empty home folder passed with exit 0 in 548 s.

Release 2.0 rebuilt from its commit
-----------------------------------

To show that release 2.0 still rebuilds from its code, ``make signoff
SIGNOFF_FLAGS=--release`` ran the same way on a fresh clone of 5df7d75. It
exited 0 after 3,445 s, with every own check of that release passed and
SIGNOFF PASS under both grades (30 passed each), and its DEF is byte for byte
release 2.0's (digest 508a3163).
