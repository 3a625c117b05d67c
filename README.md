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
go in as a metal-only change. The current release, 2.2, is release 2.1's
routed layout with standard-cell power recovered by a scripted ECO stage.

![Routed block: the 11 SRAM macros, cells by kind with the spare groups in pink, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 2.2

Release 2.2 gives back standard-cell power on release 2.1's routed layout
where its extracted timing has room. `make` rebuilds release 2.1 from the
same code, checks that its DEF has release 2.1's digest, and the power
recovery stage (`make power`, `flow/power.tcl`) then moves 12,116 flops and
2,842 data cells from LVT or SLVT to RVT, takes 1,762 data cells to a
smaller size, makes 2,582 hold buffers the delay cell of their width and
takes 923 hold buffers out of their chains, each where the stage's slack,
slew and load rules allow. No cell moves. The clock tree's cells, the
spares, tie pairs, pins, outline, grid and scan chain order are release
2.1's, and the netlist is proved equal to release 2.1's register by register.
`IDCODE` and `ID` are unchanged, so test patterns stay valid. Every changed
cell is listed with its masters and slacks in the view
`views/mysid_gc_power_changes.txt`.

The target was 10% less standard-cell power at 833 ps (26.66 mW against
29.62 mW). It is missed: the release's standard cells draw 28.08 mW at
833 ps, 5.2% less (110.18 mW in all against 111.73 mW), and 24.86 mW at
941 ps against 26.23 mW. The flops and the clock tree take 61% of the standard cells'
power, most of it at the flops' clock pins, and that part changes only with
more clock gating, which would change the logic. The upper bounds of the
flavour, size and delay-cell methods add up to 6.8%
(`scripts/power_bounds.tcl` on release 2.1's sign-off run), and 10% would
need most of the remaining hold buffers out as well, which hold at the fast
corner does not allow. Three attempts were made: flavours alone (-1.7% by estimate), then hold chains, sizes and
removals as well (-4.4%, released), then clock leaf buffers as well (-4.6%,
dropped because the free-flop skew reached 31.5 ps). The plan is in the
specification (Power recovery), its review in the design review (cases I1
to I10), and the analysis, attempts and classes of change in the record
"Release 2.2: power recovery on release 2.1's layout".

`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 0fa9d1e,
with an empty build folder and an empty home folder, rebuilt release 2.1's
layout from its code (DEF digest checked), ran the power recovery on it,
built the hand-off views, passed every one of the project's own checks and
ended in **SIGNOFF PASS** with the release bars under both `mysid_gc_1200`
and `mysid_gc`, record included, on the same layout. Make's exit status was
0, after 66 minutes (runs/, "Release 2.2: power recovery on release 2.1's
layout", The release run). Its DEF is byte for byte that of the record runs'
build. CI passed from a fresh clone of 0fa9d1e with an empty home folder
(exit 0, 9 minutes). The commits after 0fa9d1e change documents, comments,
and the limit check of `flow/power.tcl`, which now stops on a report line
that it cannot read; the stage run again after each change to that script
gave the same DEF.

## Earlier releases

Release 2.1 added 40 groups of 26 spare cells and the metal-programmable
revision fields (`IDCODE` version 2) to a full build of release 2.0's design
(record "Release 2.1: spare cells and revision fields"). Release 2.1 is
commit 58344c4 (code of f302248), release 2.0 is commit cf19fa3 (code of
5df7d75), release 1.2 is commit dea383a (code of c32f5bf), release 1.1 is
commit 427f430 (code of 0e0e785) and release 1.0 is commit 822d634 (code of
917e23c). To rebuild one, check out its code commit in a fresh clone, link
or make an empty `build/`, and run `make signoff SIGNOFF_FLAGS=--release`.
The sign-off command compares the limits with their locked copies, which are
release 2.0's, and the testbench with its locked copy, which is release
2.1's. Every build of release 2.2 also rebuilds release 2.1's layout from
the same code and stops unless its DEF has release 2.1's digest
(394049793a9da2fa5ad34564c08e57ab). A fresh clone
of 5df7d75 was rebuilt so during release 2.1's work: make exited 0 after 57
minutes with SIGNOFF PASS under both grades, and its DEF was byte for byte
release 2.0's (runs/, "Release 2.1: spare cells and revision fields").
Releases 1.2 and earlier lack the 1.2 GHz grade's limits, so their runs are
expected to fail the `lock` check, and they were not rebuilt for release
2.1. Rebuilt that way before, 0e0e785 gave SIGNOFF PASS with the DEF of
release 1.1, and c32f5bf gave SIGNOFF PASS for release 1.2 (runs/,
"Register revision 2 as an ECO on release 1.1").

## Targets and results

Figures come from the sign-off runs of both grades with the record flag on
the build of commit 6fc6c15, which wrote the record of figures
(runs/signoff.csv), and from the project's own checks on the same layout.
The release run of commit 0fa9d1e rebuilt the same DEF, and its sign-off
runs compared equal with the record. SRAM timing and power rest on typical-only views
and the stated macro powers, so those parts of slack, power and drop are
estimates. Release 2.1's figures are those of its own record runs, on the
layout that its release run of commit f302248 rebuilt.

| Target | Limit | 1.2 GHz grade (833 ps) | 1.0625 GHz grade (941 ps) |
|---|---|---|---|
| Standard-cell power, sustained run, TT | release 2.2: 10% under release 2.1 | 28.08 mW, -5.2%: missed (target 26.66 mW); release 2.1 29.62 mW | 24.86 mW, -5.2%; release 2.1 26.23 mW |
| Setup, every mode, SS with 5% OCV and 28 ps | >= 0; release 2.2: +25 ps in `func` and `mbist` | +29.0 ps (`func`), +30.5 ps (`mbist`), +581.3 ps (`shift`); release 2.1 +41.4 ps | +90.5 ps (`func`, `mbist`); release 2.1 +101.4 ps |
| Hold, every mode, SS, TT and FF | > 0; release 2.2: +8 ps | +37.2, +22.3, +13.0 ps; release 2.1 +35.7, +21.9, +10.2 ps | the same |
| Port budgets | met in every mode | met (sign-off `sdc`, `clocks`, `slack`) | met |
| SLVT share of cells | <= 32%; release 2.2: no higher than 3.3% | 2.2% (1,034 of 46,732) | the same layout |
| Static drop per rail at 1.25 times the workload's power | <= 3% | VDD 2.49%, VSS 1.58%; release 2.1 2.18%, 1.59% | VDD 2.20%, VSS 1.40%; release 2.1 1.93%, 1.41% |
| Outline, pins, pin order, abstract, chain order | as release 2.1 | die 228.96 x 177.12 um; abstract, PINS, die area and rows byte for byte release 2.1's (`make unchanged-views`); pin order file and chain order view unchanged | |
| Changes of the recovery | no cell moved or added, logic and clock tree kept | sign-off `frozen` against release 2.1's DEF: 0 moved, 0 added, 923 hold buffers removed, 19,302 cells of another master; netlist equal to release 2.1's (`make equiv-eco`) | |
| Size | about 50,000 cells, 11 macros | 46,732 placed cells: 45,668 of the design (release 2.1: 46,591), 1,040 spares, 24 revision tie cells; by unit in the specification (Budgets, Cells) | |
| Spare cells | plan: 40 groups of 26, within 25 um and 50 um, none chained, clocked or changed | unchanged since release 2.1: 40 groups, 1,040 cells, 22.7 um and 44.8 um, 12 tie pairs (`make check-targets`) | |
| Throughput, `page_cycles` | <= 600 | 538 at `WINDOW_DEPTH` 14 (sign-off bench) | the same |
| Clock skew and insertion at SS | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 27.0 ps, 60.5 ps, 288.7 ps mean; release 2.1 26.0, 59.3, 287 ps | |
| MBIST on the final netlist | passes | passes (sign-off gate simulation of every bench run) | |
| Scan shift through all 16 chains, four-state reset run | pass | pass (`make scan-shift`, `make reset-x`) | |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 29 of 30, 19 of 20 | |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | |

The drop at 1.25 times the power is scaled from the sign-off command's solve
at the workload's own power (1.99% and 1.26% at 1.2 GHz). Its worst point is
the clock buffer at the edge of an ingest macro's keep-out that release 2.1
also had, but there it rose by 1.7 mV while the power around it fell (runs/,
"Release 2.2: power recovery on release 2.1's layout", Drop). No SDC of the
block limits the slew on clock paths, so no own clock slew check applies;
the sign-off command's `electrical` check judges every pin against
Liberty's limits.

### Power

Power on the sustained workload at the typical corner, by the sign-off
command's record runs (SRAM and clock tree figures of its report). The SRAMs
count with their view plus the specification's stated power at full access.

| Part | Release 2.1 at 941 ps | Release 2.1 at 833 ps | Release 2.2 at 941 ps | Release 2.2 at 833 ps |
|---|---|---|---|---|
| SRAMs | 72.82 mW | 82.11 mW | 72.82 mW | 82.10 mW |
| Clock tree | 4.47 mW | 5.05 mW | 4.43 mW | 5.01 mW |
| Leakage | 1.48 mW | 1.48 mW | 1.44 mW | 1.44 mW |
| Other logic | 20.28 mW | 23.09 mW | 18.98 mW | 21.63 mW |
| Total | 99.05 mW | 111.73 mW | 97.68 mW | 110.18 mW |
| Standard cells (total less SRAMs) | 26.23 mW | 29.62 mW | 24.86 mW | 28.08 mW |

"Other logic" is the total less the SRAMs, the clock tree and the leakage,
and the SRAMs' leakage counts in both of their lines, as in release 2.1's
table. By kind (`make power-parts`, 833 ps), the flops went from 13.16 to
12.56 mW, the hold buffers from 1.67 to 1.02 mW, the repair buffers from
3.52 to 3.38 mW, the logic from 5.76 to 5.68 mW and the port buffers from
0.45 to 0.43 mW; the clock tree's buffers and gates stayed at 5.0 mW.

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
  own check passing and SIGNOFF PASS under both grades' configurations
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

The pending list `tb/pending` is empty, and there is no `signoff/pending`.

Open and not measured, each written down in runs/ or doc/:

- The power target of release 2.2 (10% less standard-cell power at 833 ps,
  26.66 mW) is missed: 28.08 mW, 5.2% less. The flops and the clock tree
  take 61% of the standard cells' power and fall only with more clock
  gating, a logic change that the release excludes. The flavour, size and
  delay-cell methods have upper bounds of 6.8% in all, and the rest would
  need most hold buffers out. Of three attempts, the third (smaller clock
  leaf buffers) was dropped for a free-flop skew of 31.5 ps against 30. The
  attempts' power figures are estimates of the layout session, not sign-off
  runs. Sign-off passes, since its limits hold no power target.
- The stage opens the incremental global router before its first edit, so
  the router re-routes the nets of every changed cell, flavour swaps
  included: sign-off's frozen check counts 17,262 nets with new wires,
  against the 7,390 that the stage marks, and 170 clock leaf nets among
  them. The clock tree's cells, places and sinks are release 2.1's, its
  wires are not all. The stage reads neither the router's DRC report nor
  the antenna check (sign-off's `routing` judges both). Its limit check
  stops on a report line that it cannot read, a guard that has not yet been
  seen to fail. The list of changed cells gives a removed hold buffer's
  delay-cell master rather than release 2.1's buffer.
- The power recovery script still sets the extraction rules with the layout
  tool's own command. The other scripts take the rules from a hook in
  tools/, which passes them to OpenROAD's extraction where that tool runs.
- Release 2.2's worst static drop on VDD rose from 12.22 to 13.92 mV at the
  same clock buffer as release 2.1's, while the power around it fell. The
  solve shows more current on the M2 rail beside it; the cause was not
  found. At 1.25 times the power it is 2.49%, under 3%.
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
  model). The model was compared with the flat block in `func` of the
  1.2 GHz grade at the slow and fast corners only.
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
  and sign-off cannot measure coverage and mutants (`tb/pending`). Clears
  next to core and TAP resets pass, and the register unit bench takes every
  counter through its wrap.
- After a TAP reset with `tck` stopped, the BIST select comes back for one
  `tck` period once `tck` runs again, because the `trst_n` synchronizer
  releases before the TAP registers clear. The mbist_fault run fails on it,
  and in four states so does the registers run, whose TAP was never clocked
  (`tb/pending`).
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

It runs the unit benches, the sign-off command's lock, design, bench,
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
equivalence with release 2.1's, and `make unchanged-views`), then the
sign-off command for `signoff/mysid_gc_1200.toml` and `signoff/mysid_gc.toml`
on the same layout, and draws the drop maps and power breakdown of each and
the layout picture; `SIGNOFF_FLAGS=--release` adds the release bars. The
record of figures is written by runs of their own with `--record`. `make
path-classes` reports the worst path of each class of the cycle budget.
`make throughput` runs the sustained workload at 8, 14 and 16 window entries
outside sign-off. `make model-check`, `make sdc-check` and `make drop-maps`
check the hand-off views and draw the drop maps. `make shift-hops` reports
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
