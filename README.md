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
go in as a metal-only change. The current release, 2.5, is a new layout
built from the RTL: register reads of `STATUS` and the dead-copy log return
the state of their own cycle, and every bump pad covers four M9 straps of
its rail.

![Routed block: the 11 SRAM macros, cells by kind with the spare groups in pink, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 2.5

`make` builds the block from `rtl/`: synthesis, floorplan, power grid,
spares, placement, clock tree, routing and an ECO round into
`build/mysid_gc/final`, then the power recovery into
`build/mysid_gc/release`, from which every view is written. What changed
from release 2.4:

- Register reads. `STATUS`, `LOG_LOCATION` and `LOG_LENGTH` were registered
  once more before the read select, so a read returned the state of one
  `clk` cycle before it, and a read right after a `LOG_POP` returned the
  popped entry. The register file now reads the idle flag and the log count
  directly, and the update unit registers the oldest entry that the log
  holds after each edge. `ID` reads 0x4D47_4304 (revision 4).
- Power grid. The M9 strap offset added a pitch to a remainder that was
  already positive, so each pad of the west bump column covered three straps
  of its rail. Every pad now covers four, with 200 VDD and 192 VSS feed
  points, and the feed point writer stops on a pad with fewer.
- Release 2.4's TAP fix is part of the RTL, and synthesis makes its gates.
  A new run stitches new scan chains, so `IDCODE` reads 0x4D47_C001
  (version 4). No spare cell is used.

The outline, the pin order and the scripts that place the pins are release
2.4's. The
change is in the specification (Registers, Power grid, Revision fields), the
review in the design review (cases L1 to L5), and the figures in the record
"Release 2.5: register reads of their own cycle and the west M9 straps".
Release 2.4's metal-only fix stage (`flow/metal_fix.tcl`,
`flow/fix_route.tcl`, `flow/fix_final.tcl`, `flow/fix_check.tcl`,
`scripts/held_nets.py`, `scripts/route_clean.py`, `scripts/mask_diff.py`,
`scripts/cone_points.py`, `scripts/cut_cone.py` with their tests) and its
patches in `eco/` stay in the tree for the next metal-only fix, outside the
build and CI. They run at commit fa38fb4 (code of 141c7b8), whose build
applies them to release 2.3's layout.

`make signoff SIGNOFF_FLAGS=--release` from a clone of commit 8fb7df0, with
an empty build folder and an empty home folder, rebuilt the layout (release
DEF fe9da0e5b1ab8d0b65d85d8abb55c6b8, the record build's), built every
view and passed every own check. The sign-off command gave SIGNOFF PASS
under both grades with the release bars, 30 checks passed in each, the
record (16 of 16) and the goals among them, and make's exit status was 0
after 113 minutes (record "Release 2.5: register reads of their own cycle
and the west M9 straps", The release run). The block is signed off in
release 2.5. The commits after 8fb7df0 change documents, comments and the
wording of two test messages. CI passed from a fresh clone of commit
174c092 with an empty home folder (exit 0, 16 minutes).

## Earlier releases

Release 2.4 is commit fa38fb4 (code of 141c7b8), release 2.3 is commit
194e626 (code of 6d4f0ca), release 2.2 is commit 03117c9 (code of 0fa9d1e),
release 2.1 is commit 58344c4 (code of f302248), release 2.0 is commit
cf19fa3 (code of 5df7d75), release 1.2 is commit dea383a (code of c32f5bf),
release 1.1 is commit 427f430 (code of 0e0e785) and release 1.0 is commit
822d634 (code of 917e23c). To rebuild one, check out its code commit in a
fresh clone, link or make an empty `build/`, and run `make signoff
SIGNOFF_FLAGS=--release`. Its release run gave SIGNOFF PASS under both
grades for release 2.4 (release DEF 34082a484f989632dfda6c4541e0ee63, after
release 2.1's DEF digest 394049793a9da2fa5ad34564c08e57ab and release 2.3's
1caed0d6a3dc04305d04efd03aef51a6 were checked), for release 2.2 (release DEF
508902eb40b4eaf1fd74afac4a35ae33) and for release 2.1. Release 2.3's release
run gave SIGNOFF FAIL under both grades on the open rows of its two failing
tests, so release 2.3 was not signed off (record "Release 2.3: hand-off
corrections on release 2.2's stage", The release run). A fresh clone of
5df7d75 was rebuilt during release 2.1's work: make exited 0 after 57
minutes with SIGNOFF PASS under both grades, and its DEF was byte for byte
release 2.0's (record "Release 2.1: spare cells and revision fields").
Releases 1.2 and earlier lack the 1.2 GHz grade's limits, so their runs are
expected to fail the `lock` check. Rebuilt that way before, 0e0e785 gave
SIGNOFF PASS with the DEF of release 1.1, and c32f5bf gave SIGNOFF PASS for
release 1.2 (record "Register revision 2 as an ECO on release 1.1"). The
sign-off command compares the limits with their locked copies, which are
release 2.0's.

## Targets and results

Figures come from the sign-off command's record runs of both grades on the
main build of this layout (release DEF fe9da0e5b1ab8d0b65d85d8abb55c6b8,
runs/signoff.csv), which the release run of commit 8fb7df0 matched in both
grades, and from the project's own checks on the same layout.
SRAM timing and power rest on typical-only views and
the stated macro powers, so those parts of slack, power and drop are
estimates. Release 2.4's figures are those of its release run.

| Target | Limit | 1.2 GHz grade (833 ps) | 1.0625 GHz grade (941 ps) |
|---|---|---|---|
| Setup, every mode, SS with 5% OCV and 28 ps | >= 0; power recovery: +25 ps at 833 ps | +32.3 ps (`func`, `mbist`), +579.0 ps (`shift`); release 2.4 +29.9 ps | +92.5 ps (`func`, `mbist`); release 2.4 +92.8 ps |
| Hold, every mode, SS, TT and FF | > 0; power recovery: +8 ps | +36.4, +22.5, +13.0 ps; release 2.4 +37.3, +22.3, +13.4 ps | the same |
| Port budgets | met in every mode | met (sign-off `sdc`, `clocks`, `slack`) | met |
| Power, sustained run, TT | no higher than release 2.1's (111.73 and 99.05 mW) | 110.00 mW; release 2.4 110.15 mW | 97.52 mW; release 2.4 97.65 mW |
| Static drop per rail at 1.25 times the workload's power | <= 3% | VDD 2.17%, VSS 1.67%; release 2.4 2.49%, 1.58% | VDD 1.92%, VSS 1.48%; release 2.4 2.20%, 1.40% |
| M9 straps under each bump pad | four of its own rail (specification, Power grid) | four under every one of the 20 pads; 200 VDD and 192 VSS feed points (`scripts/bumps.py`, `make test-bumps`) | |
| SLVT share of cells | <= 32%; power recovery: no higher than release 2.1's 3.3% | 3.1% (1,415 of 46,118) | the same layout |
| Utilization at the floorplan | 53% | 53.0%, 53.3% with the spares (`make check-targets`) | |
| Clock skew and insertion at SS | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 25.3 ps, 52.7 ps, 275.3 ps mean | |
| Spares | one group within 25 um, two within 50 um | 1,040 free; 22.8 and 44.8 um | |
| Equivalence | final netlist equal to the RTL | sign-off `equiv` and `rtl` pass, `rtl` with 32 CRC state points on random simulation; the release netlist equal to the layout's before the recovery (`make equiv-eco`) | |
| Glitch freedom of the TAP gates | one input low at every edge | proved on `gc_tap` (`make tap-glitch`); each gate in the final netlist is one AND4 with every source once (`make fix-tree`) | |
| Throughput, `page_cycles` | <= 600 | 538 at `WINDOW_DEPTH` 14 (sign-off bench) | the same |
| MBIST and the TAP reset on the final netlist | pass from every start state | sign-off gate-level runs 24 of 24; registers and mbist_fault from all zeros, all ones and three seeds, 10 of 10 (`make gatesim-starts`) | 24 of 24 |
| Scan shift through all 16 chains, four-state reset run | pass | pass (`make scan-shift`, `make reset-x`); the bench's twelve runs pass in four states (`make bench-four-state`) | |
| Timing model and plain SDC against the flat block | every mode of both grades, every corner | 30 model comparisons within +3 / -50 ps, none from the resets alone; plain SDC within 0.5 ps (`make model-check`, `make sdc-check`) | |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 29 of 30, 19 of 20; the two survivors are those of the record "Surviving mutants and coverage" | the same |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | |

The drop at 1.25 times the power is scaled from the sign-off command's solve
at the workload's own power (1.74% and 1.34% at 1.2 GHz). The worst VDD
point is now beside the keep-out of `u_output.u_buf_odd_hi`, 24 um from a
feed point, and the worst VSS point beside `u_ingest.u_buf_b_hi`. The strip
between the west die edge and `u_ingest.u_buf_b_lo`, which held the worst
VDD point of earlier releases at the dead end of a rail stub, now has the
west pads' fourth VDD strap over it. No SDC of the block limits the slew on clock paths,
so no own clock slew check applies; the sign-off command's `electrical`
check judges every pin against Liberty's limits.

### Power

Power on the sustained workload at the typical corner, by the sign-off
command's record runs. The SRAMs count with their view plus the
specification's stated power at full access (82.13 mW at 833 ps).

| Part | Release 2.4 at 941 ps | Release 2.4 at 833 ps | Release 2.5 at 941 ps | Release 2.5 at 833 ps |
|---|---|---|---|---|
| Total | 97.65 mW | 110.15 mW | 97.52 mW | 110.00 mW |
| Standard cells (total less SRAMs) | 24.83 mW | 28.05 mW | 24.68 mW | 27.87 mW |

By kind (`make power-parts`, 833 ps), release 2.5's flops draw 12.56 mW, the
hold buffers 0.78, the repair buffers 3.46, the logic 5.78 and the port
buffers 0.43 mW, and the clock tree's buffers and gates 4.85 mW.

## Status

Closed:

- the full-size RTL of every unit with register revision 4, the twelve-run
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
  to release 2.2 and again in release 2.4 (release 2.3 had the open rows of
  two failing tests), and in release 2.5 from a clone of commit 8fb7df0
- the plan at 833 ps and its review, in the specification (Budgets) and the
  design review (cases G1 to G8)
- spare cells and metal-programmable revision fields: the plan and its
  review (cases H1 to H7), the spare stage of the flow, the own checks of
  the spares (count, content, spread, tie-off, chains, clock tree, tie pairs)
  with their bad-input tests, the spare list among the hand-off views, and
  the `IDCODE` version raised to 2
- power recovery: the analysis and plan on release 2.1's layout with its
  review (cases I1 to I10), the scripted stage on the routed layout of the
  same build, the netlist equivalence with that layout and the byte-for-byte
  view check among the own checks, and the list of changed cells among the
  hand-off views
- release 2.3's corrections (cases J1 to J6): the extraction rules from a
  hook in `tools/` and the portability check in CI, routing of the moved
  pins' nets alone with the new wires check, the change list and its check,
  the drop trace with its cause, the shift timing models and the model check
  of every mode, and the new clear, reset and wrap tests
- release 2.4's metal-only fix of the TAP reset (cases K1 to K7), signed off
  at commit fa38fb4; its RTL, the proof of the TAP, the tree check of the
  TAP's gates and the gate-level runs from fixed start states stay in
  release 2.5, and its stage and patches stay in the tree outside the build
- release 2.5 (cases L1 to L5): register reads of `STATUS` and the
  dead-copy log from the read's own cycle, with tests that fail on release
  2.4's RTL, four M9 straps under every bump pad with the feed point
  writer's check and its bad-input test, `ID` revision 4 and `IDCODE`
  version 4, and the interface and specification corrected where they were
  false or silent (flush, `RUN` and the first beat, the parser's *n* and
  rates, `pg_tready` stalls, the TAP's synchronized `trst_n`, the liveness
  counters' timing, unlisted bits, `lite_phase`, capture mode, `SELECT`
  without a test, and the index engine's duty on a host write after a
  compare-and-swap)

There is no `tb/pending`. `signoff/pending` holds one row of the project's
own, the power aim below, and no row of a sign-off check. The row was
written after the release run, which ran without a pending list. The
sign-off command takes a row whose key names none of its checks as the
project's own, and release 2.4's release run passed with such a row.

Open and not measured, each written down in runs/ or doc/:

- The power target of release 2.2 (10% less standard-cell power at 833 ps
  than release 2.1, 26.66 mW) is missed: 28.08 mW, 5.2% less, and 28.05 mW
  in releases 2.3 and 2.4, and 27.87 mW (5.9% less) in release 2.5. The flops and the clock tree
  take 62% of the standard cells' power and fall only with more clock
  gating, a logic change that the release excludes. The flavour, size and
  delay-cell methods have upper bounds of 6.8% in all, and the rest would
  need most hold buffers out. Of three attempts, the third (smaller clock
  leaf buffers) was dropped for a free-flop skew of 31.5 ps against 30. The
  attempts' power figures are estimates of the layout session, not sign-off
  runs. Sign-off's limits hold no power target.
- The power recovery stage reads neither the router's DRC report nor the
  antenna check (sign-off's `routing` judges both). The recovery's limit
  check stops on a report line that it cannot read, a guard that has not yet
  been seen to fail. On this layout 11 clock nets that the router moved
  aside have new wires, each next to a marked net's changed wires, and the
  free-flop skew is 25.3 ps against the plan's 30 ps.
- The portability check reads commands and messages, not options: the
  layout scripts still use the layout tool's options on OpenROAD's commands
  (`extract_parasitics -for_timing`, `report_checks -corner`,
  `write_timing_model -corner`, `find_timing_paths -corner`,
  `clock_tree_synthesis -max_skew`). The extraction hook's OpenROAD branch
  ran on a DEF only.
- The power recovery decides on the layout session's timing, which read
  setup 5.7 ps under sign-off and fast-corner hold 0.4 ps over it on release
  2.5 (26.6 and 13.4 ps against +32.3 and +13.0 ps). Its removal budgets scale a buffer's slow-corner delay to the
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
- The existing core reset runs hold `rst_n` low for 15 cycles, one under
  the 16-cycle minimum; the newer cases use 16.
- The proof of the TAP reset runs on abc's PDR engine, since k-induction on
  z3 stopped on unreachable states. The gate-level runs from fixed starts use
  a start-state option of the simulator that is still a trial feature
  (`tools/README.rst`).
- At 8 window entries the sustained run takes 910 cycles a page, not the
  planned 800 (`make throughput`). Window depths other than 14 were
  timed at 941 ps only, so the accepted range of 8 to 32 is not shown at
  833 ps.
- The sign-off DRC deck samples 83 of 414 windows, and markers of rules that
  stock blocks also break are not judged.
- The model check's own wrapper constraints cut the paths between `clk` and
  `clk_lite`, both defined on the wrapper's clock port, with a written reason
  but no proof or assertion. This touches only the check harness.
- Release 2.5 has new scan chains, so test patterns must be made again,
  and `IDCODE` version 4 tells the tester so; the block has no ATPG of its
  own. `IDCODE`'s manufacturer field (0x000) is a placeholder.
- The skew trim of the ECO round keeps the free flops within the plan's
  30 ps on this layout (25.3 ps at SS). It assumes that a buffer in front of
  a leaf delays that leaf alone and does not time the other leaves again,
  and the stage does not stop when the spread stays over 30 ps. Another
  placement can give other early leaves, and only the own check tells.
- The shift hop report reads the database before hold repair with estimated
  wires, not the routed layout.
- The first scan stitch, whose chains only steer placement, keeps a looser
  pair rule than the restitch, which makes the chains that the tester gets.
- Hold into the SRAM pins rests on the SRAM derates, an assumption about a
  real macro. In release 2.5 the worst hold at FF, +13.0 ps, is a scan hop
  between two repacker flops, and the worst setup at 833 ps, +32.3 ps, ends
  at a counter of the register file.
- Two bad-input cases need release 2.3's netlist, which a new run does not
  build, so they ran in release 2.4 only: `make test-gatesim-starts` now
  fails on a missing netlist and on one that does not build, and `make
  test-fix-tree` runs its hand-made cases without a netlist whose gates lack
  the reset stages. Release 2.4's checks against release 2.3's layout
  (`make fix-cone`, `make masks`, `make equiv-fix`, the cone-cut `make
  equiv-eco`, the chain order digest) do not apply to a new layout and run
  at commit fa38fb4 only.
- The 10% power aim is the specification's (Power recovery), not one of
  sign-off's limits or goals, and no check judges it. It stands as a
  project row in `signoff/pending` with its figure (27.87 mW against
  26.66 mW, by `make power-parts` on the 833 ps record run) and cause.
- The first VDD strap of each west pad lies 0.1 um inside the pad's west
  edge (the pattern's first strap edge at 4.58 um, the pad from 4.48 um), as
  the strap pattern places every column's first strap; a bump placed more
  than 0.1 um east of its planned centre would cover three VDD straps. No
  placement tolerance of the bumps is given to the block.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the portability check of the scripts and its bad-input test, the
unit benches, the proof of the TAP reset and the cases of the TAP gate tree
check with their bad inputs, the sign-off command's lock,
design, bench,
coverage and mutant checks of the 1.2 GHz configuration (every bench run at
833 ps), the flow through global placement at 833 ps with its constraint,
macro and supply checks, the equivalence of that netlist with the RTL, the
sign-off command's early checks of the 1.2 GHz grade on the placed layout,
and the floorplan and scan target check with the tests that show these
checks failing on bad input.

`make all` builds every database and hand-off view in `build/mysid_gc`:
the routed layout in `final/` (`make final`) and the power recovery on it
in `release/` (`make power`), from which the views are written. `make
signoff` rebuilds them from an empty build folder, runs the project's own
checks (among them `make tap-glitch`, `make fix-tree`, `make
gatesim-starts`, `make test-parser-pulse`, `make bench-four-state`, `make
test-bumps`, and the recovery's `make equiv-eco`, `make unchanged-views`,
`make change-list` and `make new-wires`, each with its bad-input test),
then the sign-off command for `signoff/mysid_gc_1200.toml` and
`signoff/mysid_gc.toml` on the same layout, and draws the drop maps and
power breakdown of each and
the layout picture; `SIGNOFF_FLAGS=--release` adds the release bars. The
record of figures is written by runs of their own with `--record`. `make
path-classes` reports the worst path of each class of the cycle budget.
`make throughput` runs the sustained workload at 8, 14 and 16 window entries
outside sign-off. `make model-check`, `make sdc-check` and `make drop-maps`
check the hand-off views and draw the drop maps. `make drop-trace` splits
the worst drop of each rail into every instance's share, for the layout
before the recovery and the release, from their sign-off runs. `make shift-hops` reports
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
| `eco/` | Release 2.4's RTL and bench patches and the fix's cone, which run at commit fa38fb4 |
| `rtl/` | The RTL, one module per file, and the wrappers of SRAMs, clock gates, synchronizers and the revision fields' tie cells |
| `models/` | Simulation models of the SRAM macros, the clock-gate cell and the tie cells |
| `tb/` | The top-level testbench, its reference model and neighbour models; `tb/unit/` the unit benches |
| `model/` | Murphi models of the conditional-update protocol |
| `constraints/` | SDC by speed grade and mode (`func`, `shift`, `mbist`), the grades' periods and budgets, and the flow's own |
| `flow/`, `scripts/`, `pins/` | The layout flow, its checks, and the pin order handed to the top |
| `tools/` | Tool commands, the synthesis script and tool versions |
| `signoff/` | Sign-off configurations of both grades and what they share, the specification's limits and feed points, and the list of open items |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
