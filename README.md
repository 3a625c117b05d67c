# Mysid-GC

Mysid-GC is the garbage-collection engine of a key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. This repository holds the whole block `mysid_gc` at full
size: RTL, testbench, constraints by mode and speed grade, and the flow that
takes it to GDS in ASAP7 with 11 SRAM macros, with its sign-off
configurations. One layout serves two speed grades of the controller, 1.2 GHz
(833 ps) and 1.0625 GHz (941 ps), and is signed off under both. It carries
spare cells and metal-programmable revision fields, so that a late fix can
go in as a metal-only change. The current release, 2.3, is release 2.1's
routed layout with standard-cell power recovered by a scripted ECO stage, as
in release 2.2, with six faults of release 2.2's hand-off mended.

![Routed block: the 11 SRAM macros, cells by kind with the spare groups in pink, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 2.3

`make` rebuilds release 2.1 from the same code, checks that its DEF has
release 2.1's digest, and the power recovery stage (`make power`,
`flow/power.tcl`) then changes cells where the extracted timing has room.
What changed from release 2.2:

- The layout scripts take the extraction rules from a hook in `tools/`,
  and a portability check in CI fails on a file outside `tools/` that names
  one of the team's tools, calls a command that the layout tool has and
  OpenROAD lacks, or quotes one of its messages.
- Only the nets whose pins moved are routed again. The kit's flavours of a
  cell have the same pins and obstructions, so the stage makes flavour swaps
  without the router, and 7,125 nets have new wires against release 2.1
  (release 2.2: 17,262), 6 of them clock nets moved aside for a marked net
  (release 2.2: 152). The stage lists the nets that it marks and those that
  the router laid again, and `make new-wires` names the cause of each.
- The stage runs its flavour classes once more on the routed wires, which
  moved 483 more cells to RVT and brought the standard cells to 28.05 mW at
  833 ps (release 2.2: 28.08 mW).
- The list of changed cells gives release 2.1's master for every cell, and
  `make change-list` holds it to both DEFs.
- The rise of the worst VDD drop in release 2.2 is traced (`make
  drop-trace`): no current near the node rose and no supply wire changed;
  the grid solver's model of a dead-end rail stub beside an ingest macro
  changed with a filler 15 um away.
- `make views` writes a timing model of scan shift at each corner, and the
  model check covers every mode of both grades at every corner.
- New tests from the interface specification: clears next to each counter
  event, clears in the first and last cycle of each reset and after it, each
  counter through its wrap, and the same stimulus in both simulators. Two of
  them fail on the released block (see Status) and stand in `tb/pending`.
  The block goes out without a fix for them.

No cell moves, and the function, the netlist logic, the clock tree's cells,
the spares, tie pairs, pins, outline, grid, scan chain order and revision
fields are release 2.1's, as in release 2.2. The plan is in the
specification (Power recovery), the review in the design review (cases J1
to J6), and the findings with their figures in the record "Release 2.3:
hand-off corrections on release 2.2's stage".

The sign-off runs of both grades with the record flag on the build of
commit e281847 (a fresh clone built from commit 74e4462 on, its stages
redone as the code changed) ended in SIGNOFF OPEN: every check passed (26 in each) but
the bench, coverage, mutant and gate-level rows of the two failing tests,
which are open. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of
commit 6d4f0ca, with an empty build folder and an empty home folder,
rebuilt release 2.1's layout from its code (digest checked), ran the power
recovery, built every view and passed every own check, with the same
release DEF (1caed0d6). Under the release bars an open row fails, so both
grades ended in SIGNOFF FAIL with 27 checks passed, the record among them,
and bench, coverage, mutants and gate-level runs failed on the two tests;
make's exit status was 2, after 88 minutes (record "Release 2.3: hand-off
corrections on release 2.2's stage", The release run). The block is
therefore not signed off in release 2.3. CI passed from fresh clones of
commits 94cd014 and 577b40e with an empty home folder (exit 0, 11 and 8
minutes); the commits after them change documents only.

## Earlier releases

Release 2.2 is commit 03117c9 (code of 0fa9d1e), release 2.1 is commit
58344c4 (code of f302248), release 2.0 is commit cf19fa3 (code of 5df7d75),
release 1.2 is commit dea383a (code of c32f5bf), release 1.1 is commit
427f430 (code of 0e0e785) and release 1.0 is commit 822d634 (code of
917e23c). To rebuild one, check out its code commit in a fresh clone, link
or make an empty `build/`, and run `make signoff SIGNOFF_FLAGS=--release`.
A build of 0fa9d1e rebuilds release 2.1's layout, checks its digest and
runs release 2.2's power recovery on it; its release run gave SIGNOFF PASS
under both grades with the release DEF 508902eb40b4eaf1fd74afac4a35ae33
(record "Release 2.2: power recovery on release 2.1's layout", The release
run). Every build of release 2.2 or 2.3 rebuilds release 2.1's layout from
the same code and stops unless its DEF has release 2.1's digest
(394049793a9da2fa5ad34564c08e57ab). The sign-off command compares the
limits with their locked copies, which are release 2.0's. A fresh clone of
5df7d75 was rebuilt during release 2.1's work: make exited 0 after 57
minutes with SIGNOFF PASS under both grades, and its DEF was byte for byte
release 2.0's (record "Release 2.1: spare cells and revision fields").
Releases 1.2 and earlier lack the 1.2 GHz grade's limits, so their runs are
expected to fail the `lock` check. Rebuilt that way before, 0e0e785 gave
SIGNOFF PASS with the DEF of release 1.1, and c32f5bf gave SIGNOFF PASS for
release 1.2 (record "Register revision 2 as an ECO on release 1.1").

## Targets and results

Figures come from the sign-off runs of both grades with the record flag on
the build of commit e281847 (release DEF 1caed0d6a3dc04305d04efd03aef51a6),
which wrote the record of figures (runs/signoff.csv), and from the
project's own checks on the same layout. SRAM timing and power rest on
typical-only views and the stated macro powers, so those parts of slack,
power and drop are estimates. Release 2.2's figures are those of its record
runs.

| Target | Limit | 1.2 GHz grade (833 ps) | 1.0625 GHz grade (941 ps) |
|---|---|---|---|
| Standard-cell power, sustained run, TT | release 2.3: no higher than release 2.2's | 28.05 mW (28.048); release 2.2 28.08 mW (28.077) | 24.83 mW (24.832); release 2.2 24.86 mW (24.858) |
| Leakage | release 2.3: no higher than 1.44 mW | 1.442 mW; release 2.2 1.443 mW | the same |
| Setup, every mode, SS with 5% OCV and 28 ps | >= 0; release 2.3: +25 ps in `func` and `mbist` | +29.8 ps (`func`), +29.8 ps (`mbist`), +581.5 ps (`shift`); release 2.2 +29.0, +30.5, +581.3 ps | +89.8 ps (`func`, `mbist`); release 2.2 +90.5 ps |
| Hold, every mode, SS, TT and FF | > 0; release 2.3: +8 ps | +37.3, +22.3, +13.4 ps; release 2.2 +37.2, +22.3, +13.0 ps | the same |
| Port budgets | met in every mode | met (sign-off `sdc`, `clocks`, `slack`) | met |
| SLVT share of cells | <= 32%; release 2.3: no higher than 2.2% | 2.1% (978 of 46,732) | the same layout |
| Static drop per rail at 1.25 times the workload's power | <= 3% | VDD 2.49%, VSS 1.58%; release 2.2 2.49%, 1.58% | VDD 2.20%, VSS 1.40% |
| Nets with new wires against release 2.1 | those whose pins moved and those moved aside for them | 7,125 (6,202 with new wiring, 923 removed) of 7,252 marked and 381 moved aside; 6 clock nets, each named with its cause (`make new-wires`); release 2.2 17,262 and 152 | |
| Clock skew and insertion at SS | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 28.2 ps, 61.7 ps, 288.3 ps mean; release 2.1 26.0, 59.3, 287 ps | |
| Outline, pins, pin order, abstract, chain order | as release 2.1 | die 228.96 x 177.12 um; abstract, PINS, die area and rows byte for byte release 2.1's (`make unchanged-views`); pin order file and chain order view unchanged | |
| Changes of the recovery | no cell moved or added, logic and clock tree kept | sign-off `frozen` against release 2.1's DEF: 0 moved, 0 added, 923 hold buffers removed, 19,777 cells of another master; netlist equal to release 2.1's (`make equiv-eco`); every line of the change list true of both DEFs (`make change-list`) | |
| Size | about 50,000 cells, 11 macros | 46,732 placed cells: 45,668 of the design, 1,040 spares, 24 revision tie cells | |
| Spare cells, tie pairs, `IDCODE` and `ID` | unchanged since release 2.1 | 40 groups, 1,040 cells, 12 tie pairs (`make check-targets`); `IDCODE` 0x2D47_C001 and `ID` 0x4D47_4302, no RTL change | |
| Throughput, `page_cycles` | <= 600 | 538 at `WINDOW_DEPTH` 14 (sign-off bench) | the same |
| MBIST on the final netlist | passes | the `mbist` run passes in sign-off's gate-level runs; the `mbist_fault` run fails at its new TAP reset check (open) | |
| Scan shift through all 16 chains, four-state reset run | pass | pass (`make scan-shift`, `make reset-x`) | |
| Timing model against the flat block | every mode of both grades, every corner | 30 comparisons, every one within +3 / -50 ps (`make model-check`) | |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | not measured while the registers run fails (open); release 2.2's bench gave 100%, 100%, 29 of 30 and 19 of 20 | |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | |

The drop at 1.25 times the power is scaled from the sign-off command's solve
at the workload's own power (1.99% and 1.26% at 1.2 GHz). Its worst point is
the node of the clock buffer beside an ingest macro's keep-out, as in
releases 2.1 and 2.2, at the dead end of a rail stub whose model in the
solve explains release 2.2's rise (record "Release 2.3: hand-off
corrections on release 2.2's stage", The drop at release 2.1's worst VDD
point). No SDC of the block limits the slew on clock paths, so no own clock
slew check applies; the sign-off command's `electrical` check judges every
pin against Liberty's limits.

### Power

Power on the sustained workload at the typical corner, by the sign-off
command's record runs (SRAM and clock tree figures of its report). The SRAMs
count with their view plus the specification's stated power at full access.
Release 2.1 drew 111.73 mW at 833 ps and 99.05 mW at 941 ps, of which its
standard cells 29.62 and 26.23 mW.

| Part | Release 2.2 at 941 ps | Release 2.2 at 833 ps | Release 2.3 at 941 ps | Release 2.3 at 833 ps |
|---|---|---|---|---|
| SRAMs | 72.82 mW | 82.10 mW | 72.82 mW | 82.11 mW |
| Clock tree | 4.43 mW | 5.01 mW | 4.43 mW | 5.01 mW |
| Leakage | 1.44 mW | 1.44 mW | 1.44 mW | 1.44 mW |
| Other logic | 18.98 mW | 21.63 mW | 18.96 mW | 21.60 mW |
| Total | 97.68 mW | 110.18 mW | 97.65 mW | 110.15 mW |
| Standard cells (total less SRAMs) | 24.86 mW | 28.08 mW | 24.83 mW | 28.05 mW |

"Other logic" is the total less the SRAMs, the clock tree and the leakage,
and the SRAMs' leakage counts in both of their lines. By kind (`make
power-parts`, 833 ps), release 2.3's flops draw 12.54 mW (release 2.2
12.56 mW), the hold buffers 1.03, the repair buffers 3.37, the logic 5.67
and the port buffers 0.43 mW, and the clock tree's buffers and gates 5.0 mW.

## Status

Closed:

- the full-size RTL of every unit with register revision 2, the twelve-run
  testbench with its reference model, and the protocol models of the
  conditional update (`make model`)
- the flow from synthesis through placement, clock tree, routing, an ECO
  round on extracted wires and the GDS merge, built against the 1.2 GHz
  constraints
- the hand-off views (GDS, LEF abstract, Liberty for each corner, plain SDC
  for each mode of each grade and each corner, netlist, SPEF, pin order, scan
  chain order) with checks of the SDC and the timing model against the flat
  block, and the drop maps of the peak run for each grade
- `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, with every
  own check passing and SIGNOFF PASS under both grades' configurations, up
  to release 2.2 (release 2.3 has the open rows of two failing tests)
- the plan at 833 ps and its review, in the specification (Budgets) and the
  design review (cases G1 to G8)
- spare cells and metal-programmable revision fields: the plan and its
  review (cases H1 to H7), the spare stage of the flow, the own checks of
  the spares (count, content, spread, tie-off, chains, clock tree, tie pairs)
  with their bad-input tests, the spare list among the hand-off views, and
  the `IDCODE` version raised to 2
- power recovery on release 2.1's layout: the analysis and plan with its
  review (cases I1 to I10), the scripted stage after the base digest check,
  the frozen table against release 2.1's DEF, the netlist equivalence with
  release 2.1 and the byte-for-byte view check among the own checks, and the
  list of changed cells among the hand-off views
- release 2.3's corrections (cases J1 to J6): the extraction rules from a
  hook in `tools/` and the portability check in CI, routing of the moved
  pins' nets alone with the new wires check, the change list and its check,
  the drop trace with its cause, the shift timing models and the model check
  of every mode, and the new clear, reset and wrap tests

`tb/pending` holds the rows of the two failing tests (bench, gate-level
runs, and the coverage and mutant checks that cannot run while the
registers run fails), and one row of the project's four-state bench runs.
There is no `signoff/pending`.

Open and not measured, each written down in runs/ or doc/:

- The power target of release 2.2 (10% less standard-cell power at 833 ps
  than release 2.1, 26.66 mW) is missed: 28.08 mW, 5.2% less, and 28.05 mW
  in release 2.3. The flops and the clock tree
  take 61% of the standard cells' power and fall only with more clock
  gating, a logic change that the release excludes. The flavour, size and
  delay-cell methods have upper bounds of 6.8% in all, and the rest would
  need most hold buffers out. Of three attempts, the third (smaller clock
  leaf buffers) was dropped for a free-flop skew of 31.5 ps against 30. The
  attempts' power figures are estimates of the layout session, not sign-off
  runs. Sign-off's limits hold no power target.
- The stage reads neither the router's DRC report nor the antenna check
  (sign-off's `routing` judges both). Its limit check stops on a report
  line that it cannot read, a guard that has not yet been seen to fail. The
  six clock nets that the router moved aside have new wires, each within
  0.12 um of a marked net's changed wires, and the free-flop skew is
  28.2 ps against release 2.1's 26.0 ps.
- The portability check reads commands and messages, not options: the
  layout scripts still use the layout tool's options on OpenROAD's commands
  (`extract_parasitics -for_timing`, `report_checks -corner`,
  `write_timing_model -corner`, `find_timing_paths -corner`,
  `clock_tree_synthesis -max_skew`). The extraction hook's OpenROAD branch
  ran on a DEF only.
- The worst VDD drop point lies at the dead end of a rail stub of release
  2.1's grid, which the solve models by where the cells' pins are. Scaled to
  the stub's resistance with one change of release 2.2 applied to release
  2.1, the node would read about 2.6% at 1.25 times the power. The stage
  does not change the grid, and only the worst node of each rail was traced.
- The power recovery decides on the layout session's timing, which read
  setup 4.8 ps under sign-off and fast-corner hold 0.5 ps over it on the
  release. Its removal budgets scale a buffer's slow-corner delay to the
  other corners by fixed ratios rather than timing each corner. The delay
  cells it uses are on the platform's don't-use list for routing density;
  each takes a buffer's place of the same width.

- SRAM timing, power and drop rest on typical-only views and stated powers.
  The constraints derate the SRAMs as the kit's own flops spread from TT,
  which is an assumption about a real macro. The drop was solved at the
  typical 0.7 V only, and dynamic drop and current density were not judged.
- The Liberty model gives clock-to-output arcs without the 5% derate, so the
  top must derate the block instance's delay arcs (integration notes, Timing
  model). The model check cannot tell a shift model from a functional one by
  its judged arcs, since only the resets' arcs differ and they are not
  judged.
- The sign-off command's RTL check rests 32 bits of the parser's CRC state on
  random simulation. The project's own equivalence check (`make equiv`, in
  CI) proves the placed netlist equal to the RTL, but only with `scan_en`
  held at 0, the scan outputs left out and no search for glitches on clocks
  and resets. CI's check reads the netlist before the scan chains are
  stitched again after the clock tree; only `make signoff` judges the final
  netlist.
- Two mutants survive in the sign-off draw. None can change a port; the
  arguments are in runs/ ("Surviving mutants and coverage").
- The clear tests place the parser events in two shapes. In the second, a
  good record that ends inside its last beat is counted one cycle before the
  specification's parser timing (Record parser), so the registers run fails
  and sign-off cannot measure coverage and mutants (`tb/pending`), so the
  new tests' effect on the two survivors is not measured either. Clears next to core and TAP resets pass, and
  the register unit bench takes every counter through its wrap. Either the
  parser or the specification's paragraph is wrong; the block goes out
  unchanged.
- After a TAP reset with `tck` stopped, the BIST select comes back for one
  `tck` period once `tck` runs again, because the `trst_n` synchronizer
  releases before the TAP registers clear. The mbist_fault run fails on it,
  and in four states so does the registers run, whose TAP was never clocked
  (`tb/pending`). In the gate-level runs the outcome of the registers run
  depends on the start state, since the TAP's registers clear only on `tck`
  edges and hold the start state until `tck` first runs: on the final
  netlist, seed 3 reaches the parser case, seeds 2 and all ones stop at the
  BIST select check (edge 7610 at 833 ps) and seed 1 at `tdo` at 1 outside
  Shift-IR and Shift-DR (edge 7594); on the synthesized netlist, all ones
  stop at the BIST select check and the seeds reach the parser case. The
  block goes out without a
  fix. The existing core reset runs hold `rst_n` low for 15 cycles, one
  under the 16-cycle minimum; the new cases use 16.
- At 8 window entries the sustained run takes 910 cycles a page, not the
  hand-off sheet's 800 (`make throughput`). Window depths other than 14 were
  timed at 941 ps only, so the accepted range of 8 to 32 is not shown at
  833 ps.
- The sign-off DRC deck samples 83 of 414 windows, and markers of rules that
  stock blocks also break are not judged.
- The model check's own wrapper constraints cut the paths between `clk` and
  `clk_lite`, both defined on the wrapper's clock port, with a written reason
  but no proof or assertion. This touches only the check harness.
- The chain order changed in every chain, so test patterns must be made
  again, and `IDCODE` version 2 tells the tester so; the block has no ATPG
  of its own.
- No metal-only fix has been made on the layout, so the procedure of the
  specification (Metal-only fixes) and a sign-off with a frozen table of its
  result have not been run, and no revision bit has been flipped in a
  layout. `IDCODE`'s manufacturer field (0x000) is a placeholder.
- The skew trim of the ECO round keeps the free flops within the plan's
  30 ps on this layout (26.0 ps at SS). It assumes that a buffer in front of
  a leaf delays that leaf alone and does not time the other leaves again,
  and the stage does not stop when the spread stays over 30 ps. Another
  placement can give other early leaves, and only the own check tells.
- The shift hop report reads the database before hold repair with estimated
  wires, not the routed layout.
- The first scan stitch, whose chains only steer placement, keeps a looser
  pair rule than the restitch, which makes the chains that the tester gets.
- Hold into the SRAM pins rests on the SRAM derates, an assumption about a
  real macro. In release 2.2 the worst hold at FF, +13.0 ps, is between two
  repacker flops, and the worst setup, +29.0 ps, ends at an SRAM write-data
  pin behind a delay cell.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the portability check of the scripts and its bad-input test, the
unit benches, the sign-off command's lock, design, bench,
coverage and mutant checks of the 1.2 GHz configuration (every bench run at
833 ps), the flow through global placement at 833 ps with its constraint,
macro and supply checks, the equivalence of that netlist with the RTL, the
sign-off command's early checks of the 1.2 GHz grade on the placed layout,
and the floorplan and scan target check with the tests that show these
checks failing on bad input.

`make all` builds every database and hand-off view in `build/mysid_gc`:
release 2.1's layout in `final/` (`make final`), its digest check, and the
power recovery on it in `release/` (`make power`), from which the views are
written. `make signoff` rebuilds them from an empty build folder, runs the
project's own checks (among them `make equiv-eco`, the netlist's
equivalence with release 2.1's, `make unchanged-views`, `make change-list`
and `make new-wires`, each with its bad-input test), then the
sign-off command for `signoff/mysid_gc_1200.toml` and `signoff/mysid_gc.toml`
on the same layout, and draws the drop maps and power breakdown of each and
the layout picture; `SIGNOFF_FLAGS=--release` adds the release bars. The
record of figures is written by runs of their own with `--record`. `make
path-classes` reports the worst path of each class of the cycle budget.
`make throughput` runs the sustained workload at 8, 14 and 16 window entries
outside sign-off. `make model-check`, `make sdc-check` and `make drop-maps`
check the hand-off views and draw the drop maps. `make drop-trace` splits
the worst drop of each rail into every instance's share, for release 2.1's
layout and the release, from their sign-off runs. `make shift-hops` reports
the scan hops before hold repair by where their clock paths part.
`scripts/spare_plan.py` gives the spare pool's planning figures on a routed
DEF. `make power-parts`, `make power-estimate`, `make slack-classes` and
`scripts/power_bounds.tcl` give the power recovery's analysis: power by kind
and unit of a sign-off run, a layout's power with a run's activity, slack by
class of cell, and each method's upper bound. `POWER_CLASSES` names the
classes of change of a run of the stage.

The project needs the `signoff` command (version 1.6d), which is its
sign-off, the tools listed with their versions and steps in
`tools/README.rst`, Verilator (which builds the top-level testbench for
`tb/run.sh` and for the sign-off command's bench, coverage, mutant and
gate-level runs), OpenROAD and KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and Rumur for `make model`. `make
tools-check`, which CI runs first, fails when a tool of the table in
`tools/README.rst` or the `signoff` command is missing.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, and the wrappers of SRAMs, clock gates, synchronizers and the revision fields' tie cells |
| `models/` | Simulation models of the SRAM macros, the clock-gate cell and the tie cells |
| `tb/` | The top-level testbench, its reference model and neighbour models, and the pending list; `tb/unit/` the unit benches |
| `model/` | Murphi models of the conditional-update protocol |
| `constraints/` | SDC by speed grade and mode (`func`, `shift`, `mbist`), the grades' periods and budgets, and the flow's own |
| `flow/`, `scripts/`, `pins/` | The layout flow, its checks, and the pin order handed to the top |
| `tools/` | Tool commands, the synthesis script and tool versions |
| `signoff/` | Sign-off configurations of both grades and what they share, the specification's limits and feed points |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
