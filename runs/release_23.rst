Release 2.3: hand-off corrections on release 2.2's stage
========================================================

Release 2.3 is again a power recovery on release 2.1's routed layout, made by
the same stage with six faults of release 2.2's hand-off mended. ``make``
rebuilds release 2.1 from the same code in ``build/mysid_gc/final``, checks
its DEF digest (394049793a9da2fa5ad34564c08e57ab), and ``flow/power.tcl``
writes the release in ``build/mysid_gc/release``. This record takes the
findings one by one, then gives the sign-off runs and what was not checked.

Layout scripts outside the tools folder
---------------------------------------

Release 2.2's ECO round, power stage, views, slack tables and power estimate
set the extraction rules with a command that only the layout tool has, the
Makefile filtered the route log on one of the layout tool's own messages,
the setup check dropped library notes by another, and two run records quoted
its router's messages. OpenROAD's interpreter runs none of these scripts as
they stood.

The rules now come from a hook in the tools folder, which the scripts
source. Under the layout tool it sets the rules as before; under OpenROAD
it passes them to every extraction. The route log filter and the setup
check's message list are variables there too, and the quoted lines moved to
its log excerpts ("Tools of the implementation flow", Log excerpts). A
portability check runs first in CI. It lists every command of both
interpreters when it runs and fails on a file outside the tools folder that
names one of the four tools, calls one of the 653 commands that the layout
tool has and OpenROAD lacks, or quotes one of the layout tool's 105 own
message ids (ids whose text is in the layout tool's binary and not in
OpenROAD's). Its bad-input test fails it on a script that calls the rules
command, a make rule that greps a router message, a quoted log line and a
tool name, and on a missing interpreter. In CI on this release's commits it
finds no hit.

Release 2.1's layout keeps its digest through the change: a fresh clone of
commit 74e4462 with an empty build folder rebuilt it from synthesis, with the
hook, and the build's own check passed (``base DEF is release 2.1's
(394049793a9da2fa5ad34564c08e57ab)``).

Nets routed again
-----------------

Release 2.2's stage opened the incremental global router before its first
edit. The router took every master swap as a change of pins, so the nets of
every changed cell were laid again. The new wires check, run on release 2.2
with the nets of its moved pins derived from its list of changes, counts
16,339 nets with new wiring and 923 removed nets (17,262, as sign-off's
frozen check), 152 of them clock nets.

The kit's L, R and SL variants of a cell have the same pin and obstruction
shapes on the routing and cut layers, while the delay cells differ from the
buffers that they replace. The stage does not rely on the names: it
compares the shapes of the two masters of every change. The stage now makes the
flavour swaps with the router closed, decides every change as before, and
then makes the changes of footprint (4,440 cells) and the removals again
with the incremental global router following them. It writes the nets that
it routes (``release/power_marked_nets.txt``) and a DEF of the layout just
before the router's first pass, and the make rule lists the nets that the
router's passes changed beyond the marked ones, from that DEF and the final
one (``release/power_relaid_nets.txt``). A net that changed before routing,
or that the stage changed in any other way, is therefore on neither list.

.. list-table:: Nets with new wires against release 2.1's DEF
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Nets with new wiring, still present
     - 16,339
     - 6,202
   * - Removed with their buffer
     - 923
     - 923
   * - Sign-off's ``nets_rerouted``
     - 17,262
     - 7,125
   * - Marked by the stage (new wiring / same wiring again)
     - 7,390 marked
     - 7,252 (5,821 / 1,431)
   * - Moved aside by the router
     - not listed
     - 381, each within 0.12 um of a marked net's changed wires or of a
       removed or resized cell
   * - Clock nets with new wiring
     - 152
     - 6
   * - Free-flop skew, all-sink skew, insertion at SS
     - 27.0, 60.5, 288.7 ps
     - 28.2, 61.7, 288.3 ps

The six clock nets are ``clknet_0__14012_``, ``clknet_leaf_0__14007_``,
``clknet_leaf_5__13932_``, ``clknet_leaf_7__13954_``,
``clknet_leaf_8__13960_`` and ``sram_clock_7``, each moved aside for a
marked net at 0.00 um (``make new-wires`` names the net for each). The new
wires check (``make new-wires``) compares every net's wires, vias and
patches in both DEFs, and fails on a net with new wires that is on neither
list, on a net moved aside with no marked net, removed cell or cell of
another footprint within three global routing cells (1.71 um), and on
changed connections of a net that is not marked. A net moved aside that is
on the pins of a removed or resized cell fails too, since the stage marks
every net of such a cell. A flavour swap is no cause; the check tells it by
the cell names, where the stage compares shapes.
Its bad-input test fails it on a clock net moved far from any change, on
the same net listed as moved aside, on a marked net left off its list and
on a net moved aside next to a resized cell.
Sign-off bounds ``nets_rerouted`` by the sum of the two lists (7,633).

The skew did not fall back to release 2.1's 26.0 ps. The clock tree's wires
are release 2.1's but for the six nets above, while 12,402 scan flops are RVT,
whose clock pins load the leaves about 3% less than LVT ones; which leaves
set the 28.2 ps was not traced. Sign-off's own clock skew figure was
28.0 ps both in this release and in a trial without the flavour pass on the
routed wires. The plan's 30, 80 and 350 ps hold.

Flavours on the routed wires
----------------------------

With flavour swaps free of routing, the stage runs its flop and logic
flavour classes once more on the extracted routed layout, under the same
floors. On the rebuilt base this moved 290 more flops and 193 more data
cells to RVT. ``make power-estimate`` on the stage's databases with and without this
step, with the workload activity of a sign-off trial of the release without
it, put the standard cells at 28.933 mW against 28.956 mW,
and the stage's own slack went from +24.6 to +24.3 ps of setup and from
+13.3 to +13.8 ps of hold. Without it, a sign-off trial of the release
measured 28.0787 mW against release 2.2's 28.0774 mW, 1.3 uW more; the
difference was not traced.

The list of changed cells
-------------------------

Release 2.2's list gave a removed hold buffer's master as the one it had when
removed. The change list check (``make change-list``) finds 751 bad lines of
20,225 in release 2.2's list: 605 removed buffers listed as delay cells
(580 HB2xp67, 25 HB4xp67) and 146 BUFx4 listed as the BUFx2 that the stage
had first made them. The stage now takes every changed cell's master from
release 2.1's, and the check compares every line with both DEFs and fails on
a cell whose master changed or that went without a line. On release 2.3 it
reads 20,700 lines with no problem. Its bad-input test fails it on a wrong
master before, a wrong master after and a removal left off the list.

The drop at release 2.1's worst VDD point
-----------------------------------------

Release 2.2's worst VDD drop rose from 12.22 to 13.92 mV at the workload's
power (2.18% to 2.49% at 1.25 times it) at the node of
``clkbuf_0__13960_``, at the edge of the keep-out of ``u_ingest.u_buf_b_lo``.
``make drop-trace`` solves each layout's grid in OpenROAD with the power,
activity and feed points of its own sign-off run at 1.25 times the power,
and writes the node's drop as the sum of every instance's current times its
transfer resistance to the node, found by one more solve with a unit
current at the node. The shares add up to the solve: 15.20 mV for release
2.1 and 17.33 mV for release 2.2, within 0.1 mV of sign-off's.

No current near the node rose: the standard cells within 25 um drew 5.96 mA
against 6.26 mA, and changed currents lowered the drop by 0.21 mV. No
supply wire changed either: the SPECIALNETS and VIAS sections of both DEFs
are the same, byte for byte. The rise, 2.34 mV, is in the paths. The node
lies at the dead end of a rail stub: the M1 and M2 followpins at
y = 81.81 um run from x = 2.16 to 18.09 um and reach the grid only through
the via stacks at x = 7.600 and 12.976 um, and the M5 strap at
x = 18.352 um has no vias down to the rails, so the last 4.5 um rest on the
two rails alone. The solver places its rail nodes from the cells' pins along
the stub, and in release 2.2 they sit at other places from x = 2.6 um on,
where the stage made ``hold9653`` a BUFx2 and put a filler in its room. The
solve then keeps 37 links between M1 and M2 on the stub instead of 47, and
the node's transfer resistance rises from 103.5 to 135.3 ohm.
Applying that one change to release 2.1's layout gives 149.9 ohm; applying
the changes on the stub itself leaves 103.55 ohm.

.. list-table:: VDD shares at the node at 1.25 times the power, largest changes
   :header-rows: 1

   * - Instance
     - Master, 2.1 to 2.2
     - Current (uA)
     - Path (ohm)
     - Share (mV)
   * - ``clkbuf_0__13960_``
     - BUFx12f_ASAP7_75t_L
     - 50.51 to 50.93
     - 103.5 to 135.3
     - 5.230 to 6.893
   * - ``clkbuf_leaf_7__13960_``
     - BUFx8_ASAP7_75t_L
     - 22.82 to 22.51
     - 67.4 to 92.5
     - 1.538 to 2.083
   * - ``u_parser.beat_data[128]$_DFF_P_``
     - SDFHx2, L to R
     - 6.46 to 6.17
     - 79.2 to 106.5
     - 0.512 to 0.657
   * - Node
     -
     -
     -
     - 15.203 to 17.330

The cause is therefore the solver's model of a stub that release 2.1's grid
left with one end open, not a change of the layout's wires or currents. Two
18 nm rails in parallel cannot give less than 27.9 ohm/um, which puts at
least 126 ohm between the node and its nearest stack, so release 2.1's solve
was the optimistic one. The stage does not change the grid, since a via
stack from the M5 strap to the rails would cross the routed signal wires on
M2 to M4. Release 2.3's trace is in Sign-off below.

The timing model in every mode
------------------------------

The Liberty views were compared with the flat block in ``func`` at 833 ps
at the slow and fast corners only, and the top had no model of scan shift.
``make views`` now also writes a shift model at each corner, and ``make
model-check`` compares the model in a wrapper with the flat block in
``func`` and ``mbist`` of both grades and in ``shift``, at the slow, typical
and fast corners, setup and hold, 30 rows against +3 ps optimistic and
-50 ps pessimistic at every port but the two resets. The functional models
serve ``mbist`` too: models written from ``func_1062`` and ``mbist_1200``
have the same arcs at every port and corner. The shift models differ from
the functional ones only in the resets' recovery arcs. Every row passed on
release 2.3, at most 1.6 ps optimistic; its bad-input test adds a shift
model without ``scan_in[0]``, one with short hold arcs on ``tdi`` and an
unknown mode.

.. code-block:: text

   func  1200  slow    setup 963  25.8   21.1   -4.7  -45.3 to 0.8  +3 / -50  pass
   func  1200  fast    hold  963  15.7   15.8    0.2  -25.1 to 1.2  +3 / -50  pass
   shift both  slow    hold  963  52.6   53.0    0.4  -10.6 to 1.6  +3 / -50  pass
   shift both  fast    hold  963  17.7   17.9    0.2  -11.1 to 1.2  +3 / -50  pass

New tests
---------

The tests below were written from the interface specification and run on
the released RTL. Two of them fail, and stand in ``tb/pending`` with their
cases. The block goes out without a fix for either.

.. list-table::
   :header-rows: 1

   * - Test
     - Where
     - Result
   * - Key and value lengths drawn in two statements; both simulators now
       draw the same 1,486 record sizes (before: key 29 against 32 at the
       first draw)
     - errors and registers runs
     - pass
   * - Every counter forced to full scale, then through its wrap, alone and
       all together; ``FRAMING_ERRORS``'s double event from two and one below
       full scale; ``CTRL.CLEAR`` at full scale with events before, in and
       after its cycle
     - register unit bench
     - pass
   * - ``CTRL.CLEAR`` in the first and the last cycle of a core reset, of a
       TAP reset with ``tck`` stopped and of both, and in the first cycle
       after each (core resets at the 16-cycle minimum)
     - registers run
     - pass
   * - After a TAP reset with ``tck`` stopped, the BIST select stays low and
       ``MBIST_CTRL`` captures 00 once ``tck`` runs
     - registers and mbist_fault runs
     - fail
   * - Parser clears with a second shape: a good record of 100 bytes ending
       in lane 0 of beat 3, a CRC failure over five beats and a header that
       runs past the page end, each with the clear one edge before, on and
       after its pulse
     - registers run
     - fail

The first failure: a good record that ends in lanes 0 to 6 of its last beat
pulses ``record_good`` in the cycle that ends at *T+5*, where *T* takes that
beat at ``rd_``, one cycle before the specification's Record parser gives.
A clear on edge *T+6* then misses the record and ``RECORDS_GOOD`` reads 0
against 1. A record ending in lane 7 pulses at *T+6*. Either the RTL or that
paragraph is wrong, and the interface document gives no delay from a port
event to its counter.

The second: ``trst_n`` falls with the BIST select set while ``tck`` is
stopped, and rises. Once ``tck`` runs again, the ``trst_n`` synchronizer
releases one ``tck`` edge before the two plain stages clear ``MBIST_CTRL``,
so the old select reaches the core for one ``tck`` period and ``rd_tready``
is 0 on edge 8606 where it must be 1. With ``START`` set, this could start a
test again. The interface allows a TAP reset of any length while ``tck`` is
stopped. In four states the registers run fails on the same path, since its
TAP was never clocked.

With the registers run failing, sign-off cannot measure coverage and
mutants, so whether the new tests kill either survivor (``gc_liveness``
line 409, ``gc_repacker`` line 276) is not measured. The bench still has
twelve runs; the registers run simulates 21 us against 17 us, and
sign-off's RTL simulation of every run (``rtl_simulation_s``) took 2.72 s at
833 ps and 2.67 s at 941 ps, against release 2.2's 2.75 and 2.77 s.

Sign-off
--------

Record runs of both grades on the build of commit e281847 (release DEF
1caed0d6a3dc04305d04efd03aef51a6) wrote the record of figures
(runs/signoff.csv, commit d7ecdab). That build was made in a fresh clone
of commit 74e4462 with an empty build folder and home folder, from
synthesis; the clone was then brought to commit 14ac92b, whose flavour pass
on the routed wires redid the power stage and the views, and to e281847,
which changed tests and documents and redid no stage but synthesis, with the
same netlist. Before them, every own check of ``make
signoff`` passed on the same layout, the new change list, new wires and
model checks with their bad-input tests among them. Both runs ended in
SIGNOFF OPEN, every check passed but the rows of the two failing tests:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 208 s
   OPEN  bench        14 of 16 items passed, 1260 s
   OPEN  coverage     1 of 2 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1822 s
   OPEN  mutants      0 of 1 items passed, 1971 s
   OPEN  gatesim      20 of 24 items passed, 2030 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN mysid_gc_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults, record

.. list-table:: Release 2.2 and release 2.3, record runs
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Standard cells at 833 ps / 941 ps
     - 28.077 / 24.858 mW
     - 28.048 / 24.832 mW
   * - Total at 833 ps / 941 ps
     - 110.18 / 97.68 mW
     - 110.15 / 97.65 mW
   * - Leakage
     - 1.443 mW
     - 1.442 mW
   * - Setup at SS, 833 ps: ``func``, ``mbist``, ``shift``
     - +29.0, +30.5, +581.3 ps
     - +29.8, +29.8, +581.5 ps
   * - Setup at SS, 941 ps
     - +90.5 ps
     - +89.8 ps
   * - Hold at SS, TT, FF
     - +37.2, +22.3, +13.0 ps
     - +37.3, +22.3, +13.4 ps
   * - Drop at 1.25 times the 833 ps power, VDD and VSS
     - 2.49%, 1.58%
     - 2.49%, 1.58%
   * - Cells of another master, removed, moved, added
     - 19,302, 923, 0, 0
     - 19,777, 923, 0, 0
   * - ``nets_rerouted``
     - 17,262
     - 7,125
   * - LVT, RVT, SLVT design cells
     - 3,366, 41,268, 1,034
     - 2,944, 41,746, 978
   * - Free-flop skew, all-sink skew, insertion at SS
     - 27.0, 60.5, 288.7 ps
     - 28.2, 61.7, 288.3 ps

The worst VDD point is again at the end of the stub beside
``clkbuf_0__13960_``, 13.93 mV at the workload's power (``make drop-maps``). The drop trace on release 2.3
(``make drop-trace`` with release 2.3's build and record run) gives the
same picture as release 2.2's:

.. code-block:: text

   VDD node clkbuf_0__13960_: 17.346 mV against the reference's 15.203 mV
   change from currents -0.199 mV, from paths to the node +2.341 mV
   supply boxes within 25 um: 2728, the same as the reference's

The node's transfer resistance is 135.3 ohm, as in release 2.2, and the
clock buffer at the node draws 51.05 uA against release 2.1's 50.51 uA.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
6d4f0ca, with an empty build folder and an empty home folder, rebuilt
release 2.1's layout from synthesis (``base DEF is release 2.1's
(394049793a9da2fa5ad34564c08e57ab)``), ran the power recovery, whose release
DEF is the record build's (1caed0d6a3dc04305d04efd03aef51a6), built every
view and passed every own check. Under the release bars an open row fails,
so both grades failed on the rows of the two failing tests and passed every
other check, the record included:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mysid_gc_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults
   SIGNOFF FAIL mysid_gc (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

Make's exit status was 2, after 5,286 s. Its drop maps gave the record's
figures (VDD 2.49% and VSS 1.58% at 1.25 times the 833 ps power). An
earlier release run of commit f96ffa5 was stopped in its second grade when
the relaid list and the post-route limit guard changed; its first grade had
given the same verdict. The commits after 6d4f0ca change documents and the
drop trace's bad-input test, which ``make signoff`` does not run.

Not checked
-----------

- The portability check reads commands, not options: ``extract_parasitics
  -for_timing``, ``report_checks -corner``, ``write_timing_model -corner``,
  ``find_timing_paths -corner`` and ``clock_tree_synthesis -max_skew`` are
  the layout tool's options on OpenROAD's commands and stand in the layout
  scripts. A message that the layout tool rewords from OpenROAD's counts as
  its own, and one that no log of a whole layout run holds is caught only by
  its text. A new version of either tool fails the check until its message
  list is made again.
- Release 2.2's figures of the new wires check (16,339 nets with new
  wiring, 152 clock nets) came from one run with a list of release 2.2's
  moved-pin nets derived for it outside the project; the counts of nets
  with new wiring do not depend on that list, the causes do.
- The hook's OpenROAD branch was run on a DEF only, since OpenROAD cannot
  read the layout tool's database.
- The drop trace covers the worst node of each rail only, and it has no
  bad-input case for shares that do not add up or a missing worst node
  (its test sees it fail on another layout's run, limits without the SRAMs'
  power, missing feed points, a cut shares table and a reference node that
  the layout lacks).
  The stub's true resistance was not found apart from the solver's nodes;
  scaled to the 149.9 ohm case, the node would read about 2.6% at 1.25
  times the power.
- The existing core-reset runs hold ``rst_n`` low for 15 clock periods,
  under the 16-cycle minimum; the new cases use 16. A clear next to a
  Test-Logic-Reset reached through ``tms``, a CRC failure that ends inside a
  beat and the new stimulus on netlists were not tested.
- The model check cannot tell a shift model from a functional one by its
  judged arcs alone, since only the resets' arcs differ and they are not
  judged.
