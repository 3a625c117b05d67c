# Mysid-GC

Mysid-GC is the garbage-collection engine of a key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. This repository holds the whole block `mysid_gc` at full
size: RTL, testbench, constraints by mode, and the flow that takes it to GDS
in ASAP7 at 941 ps with 11 SRAM macros, with its sign-off configuration.

![Routed block: the 11 SRAM macros, cells by kind, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its code, flow and checks are those
of commit 917e23c, and it adds only documents. `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of 917e23c rebuilt the block from
an empty build folder to GDS and the hand-off views, passed the project's own
checks and ended in **SIGNOFF PASS** with the release bars (runs/, "Release
1.0 sign-off run"). The same command on the release commit itself, 822d634,
gave the same layout and figures, as did three earlier candidates; the
record says what each one found. MBIST passes in that run's
simulation of the final netlist (runs `mbist` and `mbist_fault`).

## Targets and results

Figures come from the release run on commit 917e23c, the same as those of
every candidate since commit 725a809. SRAM timing and power
rest on typical-only views and the stated macro powers, so those parts of
slack, power and drop are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup, every mode, SS with 5% OCV | >= 0 | +63.7 ps (`func`, `mbist`), +583 ps (`shift`) |
| Hold, every mode, SS, TT and FF | >= 0 | +10.6 ps (FF), +17.6 ps (TT), +27.0 ps (SS) |
| SLVT share of cells | <= 32% | 2.1% (1,096 of 52,928) |
| Static IR drop per rail at 1.25 times the workload's power | <= 3% | VDD 1.72%, VSS 1.36% (1.38% and 1.09% at 99.4 mW) |
| Starting utilization | 53% | 52.9% at the floorplan |
| Outline, fixed at RTL freeze | die <= 40,554 um2 | 228.96 x 177.12 um, 40,553 um2 |
| Size | about 50,000 cells, 11 macros | 52,928 placed cells, 36,374 synthesized, 11 macros |
| Throughput, `page_cycles` | <= 600 cycles | 538 at `WINDOW_DEPTH` 14 |
| Clock skew and insertion, slow corner | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 20.7 ps, 52.4 ps, 294 ps mean |
| MBIST on the final netlist | passes | passes (gate simulation of every bench run) |
| Scan shift through all 16 chains | passes | passes |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 29 of 30, 19 of 20 |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) |

The core is 224.64 by 172.80 um. The drop at 1.25 times the power is scaled
from the sign-off command's solve at the workload's own power, whose limit is
2.4%.

## Status

Closed: the full-size RTL of every unit, the twelve-run testbench with its
reference model, the protocol models of the conditional update (`make
model`), the flow from synthesis through placement, clock tree, routing, an
ECO round and the GDS merge, the hand-off views (GDS, LEF abstract, Liberty
for each corner, plain SDC for each mode and corner, netlist, SPEF, pin order) with
checks of the SDC and the timing model against the flat block, the drop maps
of the peak run, and `make signoff` from a clean checkout with SIGNOFF PASS
in every mode at the slow, typical and fast corners. The pending list
`tb/pending` is empty. RTL freeze stands at commit fdd4c88; the one RTL
change since, padded reads in the update unit with two assertions (review
case C1), was made because the equivalence check had to accept unknown
values.

Open and not measured, each written down in runs/:

- SRAM timing, power and drop rest on typical-only views and stated powers.
  The drop was solved at the typical 0.7 V only, not at the slow corner's
  0.63 V, and dynamic drop and current density were not judged.
- The Liberty model gives clock-to-output arcs without the 5% derate, so the
  top must derate the block instance's delay arcs (integration notes, Timing
  model). The model was compared with the flat block in `func` at the slow
  and fast corners only, not at typical nor in `shift` and `mbist`.
- The sign-off command's RTL check rests 32 bits of the parser's CRC state on
  random simulation. The project's own equivalence check (`make equiv`, in
  CI) proves every output and register of the placed netlist equal to the
  RTL, with unknown values left free, but only with `scan_en` held at 0, the
  scan outputs left out and no search for glitches on clocks and resets.
- Two mutants survive in the sign-off draw, and a third in an earlier draw.
  None can change a port; the arguments are in runs/ ("Surviving mutants and
  coverage").
- At 8 window entries the sustained run takes 910 cycles a page, not the
  hand-off sheet's 800, because an update holds its slot for 28 cycles
  (`make throughput`, runs/ "Window depth and page_cycles"). The design
  stays at 14 entries.
- The sign-off DRC deck samples 83 of 414 windows, and markers of 12 rules
  that stock blocks also break are not judged. One more draw of windows
  (`--seed 2`) on the release layout also passed; the others were not run.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit benches, the top-level bench with coverage and mutants
through the sign-off command, the flow through global placement with its
constraint, macro and supply checks, equivalence of that netlist with the
RTL, the sign-off command's early checks on the placed layout, and the
floorplan and scan target check with the tests that show these checks
failing on bad input. `make all` builds every database and the hand-off
views (GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC).
`make signoff` rebuilds the block from an empty build folder and runs the
project's own checks and the sign-off command.

`make throughput` runs the sustained workload at 8, 14 and 16 window
entries outside sign-off; `make signoff` runs only its test on a bad depth.
`make model-check`, `make sdc-check` and `make drop-maps` check the hand-off
views and draw the drop maps, and `make signoff` runs all three.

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
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and the flow's own |
| `flow/`, `scripts/`, `pins/` | The layout flow, its checks, and the pin order handed to the top |
| `tools/` | Tool commands, the synthesis script and tool versions |
| `signoff/` | Sign-off configuration, the specification's limits and feed points |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
