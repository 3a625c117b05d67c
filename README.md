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
go in as a metal-only change.

![Routed block: the 11 SRAM macros, cells by kind with the spare groups in pink, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 2.1

Release 2.1 is release 2.0's design built again from synthesis so that a late
functional fix can go in as a metal-only change. It adds 40 groups of 26
spare cells (NOR2, OR2, NAND2, AND2, XNOR2, AO21, OA21, AO22, INV, BUF, a
scan flop and a tie cell each) on a 32 by 28 um grid, fixed before placement,
tied off and kept from repair, and holds the TAP's `IDCODE` version and the
`ID` register's revision byte in tie cells, each with the opposite tie cell
beside it, so a fix can change them by metal. `IDCODE` now reads version 2
(0x2D47_C001), where releases 1.0 to 2.0 all read version 1. The outline is set in
the floorplan script, no longer derived from the cell area. Function,
outline, pins, pin order, modes and margins of both grades are release
2.0's, the LEF abstract is byte for byte release 2.0's, and the scan chain
order is new. The plan is in the specification (Spare cells and revision
fields), its review in the design review (cases H1 to H7), the build in the
record "Release 2.1: spare cells and revision fields", and how a metal-only
fix is made in the integration notes.

`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit f302248,
with an empty build folder and an empty home folder, built the layout from
synthesis to GDS and the hand-off views, passed every one of the project's
own checks and ended in **SIGNOFF PASS** with the release bars under both
`mysid_gc_1200` and `mysid_gc`, on the same layout. Make's exit status was
0, after 53 minutes (runs/, "Release 2.1: spare cells and revision fields",
The release run). Its DEF is byte for byte that of the record runs' build,
which wrote the record of figures. CI passed from a fresh clone of f302248
with an empty home folder (exit 0, 9 minutes). The commits after f302248
change documents, the planning script, and bad-layout cases of the target
check, which were run on the same layout. None is an input of the layout.

## Earlier releases

Release 2.0 is commit cf19fa3 (code of 5df7d75), release 1.2 is commit
dea383a (code of c32f5bf), release 1.1 is commit 427f430 (code of 0e0e785)
and release 1.0 is commit 822d634 (code of 917e23c). To rebuild one, check
out its code commit in a fresh clone, link or make an empty `build/`, and
run `make signoff SIGNOFF_FLAGS=--release`. The sign-off command compares
the limits with their locked copies, which are release 2.0's. A fresh clone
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
the build of commit f302248, which wrote the record of figures
(runs/signoff.csv), and from the project's own checks on the same layout.
The release run of commit f302248 rebuilt the same DEF, and its sign-off
runs compared equal with the record. SRAM timing and power rest on typical-only views and the stated macro powers, so
those parts of slack, power and drop are estimates. Release 2.0's figures
are those of its own record runs (layout of commit 767dfcf).

| Target | Limit | 1.2 GHz grade (833 ps) | 1.0625 GHz grade (941 ps) |
|---|---|---|---|
| Setup, every mode, SS with 5% OCV and 28 ps | >= 0 | +41.4 ps (`func`, `mbist`), +588.0 ps (`shift`); release 2.0 +45.4 ps | +101.4 ps (`func`, `mbist`); release 2.0 +113.1 ps |
| Hold, every mode, SS, TT and FF | > 0 | +35.7, +21.9, +10.2 ps; release 2.0 +37.2, +21.8, +12.6 ps | the same |
| Port budgets | met in every mode | met (sign-off `sdc`, `clocks`, `slack`) | met |
| SLVT share of cells | <= 32% | 3.3% (1,555 of 47,655, or of the design's 46,591) | the same layout |
| Static drop per rail at 1.25 times the workload's power | <= 3% | VDD 2.18%, VSS 1.59% | VDD 1.93%, VSS 1.41% |
| Starting utilization | 53%, within 2 points | 53.3% with the spares (53.0% without) | |
| Outline, pins, pin order | as release 2.0 | die 228.96 x 177.12 um (40,553 um2); pin order file unchanged; LEF abstract identical to release 2.0's, byte for byte | |
| Size | about 50,000 cells, 11 macros | 47,655 placed cells: 46,591 of the design (release 2.0: 47,109), 1,040 spares, 24 revision tie cells; by unit in the specification (Budgets, Cells) | |
| Spare cells | plan: 40 groups of 26, one group within 25 um and two within 50 um of every logic cell, none chained, clocked or changed | 40 groups, 1,040 cells; 22.8 um and 44.8 um; none chained, clocked or changed; 12 tie pairs abutting (`make check-targets`) | |
| Throughput, `page_cycles` | <= 600 | 538 at `WINDOW_DEPTH` 14 (`make throughput`: 910 at 8, 538 at 14 and 16) | the same |
| Clock skew and insertion at SS | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 26.0 ps, 59.3 ps, 287 ps mean | |
| MBIST on the final netlist | passes | passes (sign-off gate simulation of every bench run) | |
| Scan shift through all 16 chains, four-state reset run | pass | pass (`make scan-shift`, `make reset-x`) | |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 29 of 30, 19 of 20 | |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | |

The drop at 1.25 times the power is scaled from the sign-off command's solve
at the workload's own power (1.75% and 1.27% at 1.2 GHz), and its worst
point on VDD is a clock buffer at the edge of an ingest macro's keep-out, as
in release 2.0. No SDC of the block limits the slew on clock paths, so no
own clock slew check applies; the sign-off command's `electrical` check
judges every pin against Liberty's limits. `make throughput` on commit
1368131 gave 910, 538 and 538 cycles a page at 8, 14 and 16 entries.

### Power

Power on the sustained workload at the typical corner, by the sign-off
command's record runs (SRAM and clock tree figures of its report). The SRAMs
count with their view plus the specification's stated power at full access.

| Part | Release 2.0 at 941 ps | Release 2.0 at 833 ps | Release 2.1 at 941 ps | Release 2.1 at 833 ps |
|---|---|---|---|---|
| SRAMs | 72.87 mW | 82.16 mW | 72.82 mW | 82.11 mW |
| Clock tree | 4.60 mW | 5.20 mW | 4.47 mW | 5.05 mW |
| Leakage | 1.49 mW | 1.49 mW | 1.48 mW | 1.48 mW |
| Other logic | 20.64 mW | 23.50 mW | 20.28 mW | 23.09 mW |
| Total | 99.60 mW | 112.35 mW | 99.05 mW | 111.73 mW |

"Other logic" is the total less the SRAMs, the clock tree and the leakage,
and the SRAMs' leakage counts in both of their lines, as in release 2.0's table.
The spares leak 1.27 uW and switch nothing. Release 2.1 draws 0.6% less than
release 2.0 at either period, in its clock tree and other logic, and it has
543 fewer hold buffers.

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

The pending list `tb/pending` is empty, and there is no `signoff/pending`.

Open and not measured, each written down in runs/ or doc/:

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
- The directed clear tests place each parser event only in one shape, and no
  clear meets a core reset in its own cycle or a counter at its wrap.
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
- The two simulators draw different stimulus in one testbench function
  (argument evaluation order); every run passes in both.
- The shift hop report reads the database before hold repair with estimated
  wires, not the routed layout.
- The first scan stitch, whose chains only steer placement, keeps a looser
  pair rule than the restitch, which makes the chains that the tester gets.
- The worst hold at FF, +10.2 ps, is into an SRAM address pin and rests on
  the SRAM derates, an assumption about a real macro.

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

`make all` builds every database and hand-off view in `build/mysid_gc`.
`make signoff` rebuilds them from an empty build folder, runs the project's
own checks, then the sign-off command for `signoff/mysid_gc_1200.toml` and
`signoff/mysid_gc.toml` on the same layout, and draws the drop maps of each
and the layout picture; `SIGNOFF_FLAGS=--release` adds the release bars. The
record of figures is written by runs of their own with `--record`. `make
path-classes` reports the worst path of each class of the cycle budget.
`make throughput` runs the sustained workload at 8, 14 and 16 window entries
outside sign-off. `make model-check`, `make sdc-check` and `make drop-maps`
check the hand-off views and draw the drop maps. `make shift-hops` reports
the scan hops before hold repair by where their clock paths part.
`scripts/spare_plan.py` gives the spare pool's planning figures on a routed
DEF.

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
