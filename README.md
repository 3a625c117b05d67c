# Mysid-GC

Mysid-GC is the garbage-collection engine of a key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. This repository holds the whole block `mysid_gc` at full
size: RTL, testbench, constraints by mode and speed grade, and the flow that
takes it to GDS in ASAP7 with 11 SRAM macros, with its sign-off
configurations. One layout serves two speed grades of the controller, 1.2 GHz
(833 ps) and 1.0625 GHz (941 ps), and is signed off under both.

![Routed block: the 11 SRAM macros, cells by kind, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 2.0

Release 2.0 is a full build of the block for the controller's 1.2 GHz grade,
a drop-in for release 1.2 with the same outline, pins, pin order, modes,
margins and corners and the same behaviour at every port in the functional
and BIST modes, cycle by cycle.
Register revision 2, which release 1.2 put in as an ECO, is now in `rtl/`
itself, and `tb/` is the testbench of release 1.2. Synthesis, placement, the
clock tree, the scan chains and routing are new, all built against the
833 ps constraints. The scan chains now begin and end at flip-flops beside
their scan ports, so the chain order for the tester changes.

`make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit 5df7d75,
with an empty build folder and an empty home folder, built the layout from
synthesis to GDS and the hand-off views, passed every one of the project's
own checks and ended in **SIGNOFF PASS** with the release bars under both
`mysid_gc_1200` and `mysid_gc`, on the same layout (runs/, "Release 2.0
sign-off run"). Its DEF is byte for byte the layout of commit 767dfcf, whose
sign-off runs wrote the record of figures. The run's exit status was not
captured, but make printed no error. CI passed from a fresh clone with an
empty home folder on 95b2b2a and on 1493cf8 (exit 0, 8 and 8.5 minutes),
and a CI run on 5df7d75 finished every target in 7 minutes with no error
printed. The commits after 5df7d75 mend documents, comments, the path-class
report and the way the synthesis step prints its summary; a fresh clone of
1493cf8 rebuilt the same DEF. The plan at 833 ps and the closure work are in the
specification (Budgets) and the records "First layouts at 833 ps" and "Scan
chains beside their ports".

## Earlier releases

Release 1.2 is commit dea383a (code of c32f5bf), release 1.1 is commit
427f430 (code of 0e0e785) and release 1.0 is commit 822d634 (code of
917e23c). To rebuild one, check out its code commit in a fresh clone and run
`make signoff SIGNOFF_FLAGS=--release`. The testbench and the limits that
the sign-off command compares with its locked copies have changed since
(the testbench of release 1.2 and the 1.2 GHz grade's limits), so such a run
is expected to fail the `lock` check; this was not run for release 2.0. Rebuilt that
way before release 2.0, 0e0e785 gave SIGNOFF PASS with the DEF of release
1.1, and c32f5bf gave SIGNOFF PASS for release 1.2 (runs/, "Register
revision 2 as an ECO on release 1.1").

## Targets and results

Figures come from the sign-off runs of both grades on the layout of commit
767dfcf, which wrote the record of figures (runs/signoff.csv), and from the
project's own checks on the same layout. SRAM timing and power rest on
typical-only views and the stated macro powers, so those parts of slack,
power and drop are estimates.

| Target | Limit | 1.2 GHz grade (833 ps) | 1.0625 GHz grade (941 ps) |
|---|---|---|---|
| Setup, every mode, SS with 5% OCV and 28 ps | >= 0 | +45.4 ps (`func`, `mbist`), +586.9 ps (`shift`) | +113.1 ps (`func`, `mbist`) |
| Hold, every mode, SS, TT and FF | > 0 | +37.2, +21.8, +12.6 ps | the same |
| Port budgets | met in every mode | met (sign-off `sdc`, `clocks`, `slack`) | met |
| SLVT share of cells | <= 32% | 4.7% (2,192 of 47,109) | the same layout |
| Static drop per rail at 1.25 times the workload's power | <= 3% | VDD 1.95%, VSS 1.86% | VDD 1.72%, VSS 1.65% |
| Starting utilization | 53%, within 2 points | 52.9% at the floorplan | |
| Outline, pins, pin order | as release 1.2 | die 228.96 x 177.12 um (40,553 um2); pin order file unchanged; LEF abstract identical to release 1.2's, byte for byte | |
| Size | about 50,000 cells, 11 macros | 47,109 placed cells (release 1.2: 44,920), 11 macros; by unit in the specification (Budgets, Cells) | |
| Throughput, `page_cycles` | <= 600 | 538 at `WINDOW_DEPTH` 14 (`make throughput`: 910 at 8, 538 at 14 and 16) | the same |
| Clock skew and insertion at SS | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 24.4 ps, 53.5 ps, 277 ps mean | |
| MBIST on the final netlist | passes | passes (sign-off gate simulation of every bench run) | |
| Scan shift through all 16 chains, four-state reset run | pass | pass (`make scan-shift`, `make reset-x`) | |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 29 of 30, 19 of 20 | |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) | |

The drop at 1.25 times the power is scaled from the sign-off command's solve
at the workload's own power (1.56% and 1.49% at 1.2 GHz). No SDC of the block
limits the slew on clock paths, so no own clock slew check applies; the
sign-off command's `electrical` check judges every pin against Liberty's
limits.

### Power

Power on the sustained workload at the typical corner, by the sign-off
command; the SRAMs count with their view plus the specification's stated
power at full access.

| Part | Release 1.2, 941 ps | 1.2 GHz layout at 941 ps | 1.2 GHz layout at 833 ps |
|---|---|---|---|
| SRAMs | 72.80 mW | 72.87 mW | 82.16 mW |
| Clock tree | 4.83 mW | 4.60 mW | 5.20 mW |
| Leakage | 1.48 mW | 1.49 mW | 1.49 mW |
| Other logic | 19.75 mW | 20.64 mW | 23.50 mW |
| Total | 98.86 mW | 99.60 mW | 112.35 mW |

Release 1.2's parts come from a whole sign-off run of its ECO build during
that release's work, whose total equals its release run's (98.86 mW).
"Other logic" is the total less the SRAMs, the clock tree and the leakage.
Power grows with the clock, 12.8% from 941 to 833 ps, and the new layout
draws 0.7% more than release 1.2 at 941 ps.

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
  again; the block has no ATPG of its own, and the TAP's `IDCODE` keeps its
  version.
- The two simulators draw different stimulus in one testbench function
  (argument evaluation order); every run passes in both.
- The shift hop report reads the database before hold repair with estimated
  wires, not the routed layout.
- The first scan stitch, whose chains only steer placement, keeps a looser
  pair rule than the restitch, which makes the chains that the tester gets.
- The worst hold at FF, +12.6 ps, is into an SRAM address pin and rests on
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
| `rtl/` | The RTL, one module per file, and the wrappers of SRAMs, clock gates and synchronizers |
| `models/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | The top-level testbench, its reference model and neighbour models, and the pending list; `tb/unit/` the unit benches |
| `model/` | Murphi models of the conditional-update protocol |
| `constraints/` | SDC by speed grade and mode (`func`, `shift`, `mbist`), the grades' periods and budgets, and the flow's own |
| `flow/`, `scripts/`, `pins/` | The layout flow, its checks, and the pin order handed to the top |
| `tools/` | Tool commands, the synthesis script and tool versions |
| `signoff/` | Sign-off configurations of both grades and what they share, the specification's limits and feed points |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
