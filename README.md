# Mysid-GC

Mysid-GC is the garbage-collection engine of a key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. This repository holds the whole block `mysid_gc` at full
size: RTL, testbench, constraints by mode, and the flow that takes it to GDS
in ASAP7 at 941 ps with 11 SRAM macros, with its sign-off configuration.

![Routed block: the 11 SRAM macros, cells by kind, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 1.1

Release 1.1 is commit 427f430, which adds only documents to commit 0e0e785,
whose code, flow and checks it keeps. `make signoff SIGNOFF_FLAGS=--release`
from a fresh clone of 0e0e785 rebuilt the block from an empty build folder
to GDS and the hand-off views, passed every one of the project's own checks
and ended in **SIGNOFF PASS** with the release bars (runs/, "Release 1.1
sign-off run"). The figures below come from that run. CI passed on 0e0e785
from a fresh clone with an empty home folder.

What changed from release 1.0: once the clock tree is built, the flow
stitches the scan chains again along the tree, every flip-flop of a leaf in
a row, so a shift hop rarely crosses between branches. Hold repair had spent
7,967 buffers on such hops for the derate on their unshared clock paths; it
now spends 69. The block went from 52,928 to 44,888 cells and from 99.39 to
98.86 mW (logic 26.58 to 26.06 mW), and 2,531 hold buffers are left. Hold at
SS fell from +27.0 to +13.1 ps, now set by a scan input port whose chain
begins far from it. The chain order for the tester is a hand-off view,
checked against the netlist, and the pending list is `tb/pending`. The
record "Scan chains along the clock tree" has the cause and a
before-and-after table.

What did not change: RTL, testbench, constraints, clock uncertainty, derates,
hold-repair margins, outline, floorplan, pins, the 16 chains and their
lengths, and `WINDOW_DEPTH` of 14.

## Release 1.0

Release 1.0 is commit 822d634, which adds only documents to commit 917e23c.
To rebuild it, check out 822d634 in a fresh clone and run `make signoff
SIGNOFF_FLAGS=--release` (runs/, "Release 1.0 sign-off run"). That rebuild,
run again after release 1.1, ended in SIGNOFF PASS with the figures of
1.0.

## Targets and results

Figures come from the release 1.1 run on commit 0e0e785. SRAM timing and
power rest on typical-only views and the stated macro powers, so those parts
of slack, power and drop are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup, every mode, SS with 5% OCV | >= 0 | +64.1 ps (`func`, `mbist`), +584 ps (`shift`) |
| Hold, every mode, SS, TT and FF | >= 0 | +7.9 ps (FF), +14.7 ps (TT), +13.1 ps (SS) |
| SLVT share of cells | <= 32% | 3.0% (1,353 of 44,888) |
| Static IR drop per rail at 1.25 times the workload's power | <= 3% | VDD 1.71%, VSS 1.37% (1.37% and 1.10% at 98.9 mW) |
| Starting utilization | 53% | 52.9% at the floorplan |
| Outline, fixed at RTL freeze | die <= 40,554 um2 | 228.96 x 177.12 um, 40,553 um2 |
| Size | about 50,000 cells, 11 macros | 44,888 placed cells, 36,374 synthesized, 11 macros |
| Throughput, `page_cycles` | <= 600 cycles | 538 at `WINDOW_DEPTH` 14 |
| Clock skew and insertion, slow corner | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 20.7 ps, 50.9 ps, 295 ps mean |
| MBIST on the final netlist | passes | passes (gate simulation of every bench run) |
| Scan shift through all 16 chains | passes | passes |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 29 of 30, 19 of 20 |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) |

The core is 224.64 by 172.80 um. The drop at 1.25 times the power is scaled
from the sign-off command's solve at the workload's own power, whose limit is
2.4%. The block is 10% under the hand-off sheet's estimate of 50,000 cells,
because the hold buffers that release 1.0 spent on scan hops are gone; the
window was not grown to make up the count.

## Status

Closed: the full-size RTL of every unit, the twelve-run testbench with its
reference model, the protocol models of the conditional update (`make
model`), the flow from synthesis through placement, clock tree, routing, an
ECO round and the GDS merge, the hand-off views (GDS, LEF abstract, Liberty
for each corner, plain SDC for each mode and corner, netlist, SPEF, pin order) with
checks of the SDC and the timing model against the flat block, the drop maps
of the peak run, and `make signoff` from a clean checkout with SIGNOFF PASS
in every mode at the slow, typical and fast corners. Release 1.1 adds the
scan chains stitched along the clock tree, the chain order for the tester
with its check, and the shift hop report. The sign-off command's lock holds
the released testbench, and reads the open items from `tb/pending`, which is
empty. RTL freeze stands at commit fdd4c88; the one RTL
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
- The sign-off DRC deck samples 83 of 414 windows, and markers of 12 or 13
  rules that stock blocks also break are not judged. On the release 1.1
  layout four more draws (`--seed 2` to `5`) passed as well; since draws
  overlap, some windows were never checked.
- The model check's own wrapper constraints cut the paths between `clk` and
  `clk_lite`, both defined on the wrapper's clock port, with a written reason
  but no proof or assertion. This touches only the check harness and the
  advice to the top, not the block's sign-off constraints.
- Release 1.1 has less hold margin than 1.0 (+7.9 ps at FF, +13.1 ps at SS,
  against +10.6 and +27.0 ps). The worst hold at FF is an SRAM address pin,
  where the SRAM is clocked about 45 ps after the launching flop, and at SS a
  scan input port whose chain begins far from its port buffer.
- CI checks the chains as stitched at placement. The chains handed to the
  tester, stitched again after the clock tree, are traced and shifted only
  by `make signoff` (and `make views`, `make scan-shift`).
- The shift hop report reads the database before hold repair with estimated
  wires, not the routed layout.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the unit benches, the top-level bench with coverage and mutants
through the sign-off command, the flow through global placement with its
constraint, macro and supply checks, equivalence of that netlist with the
RTL, the sign-off command's early checks on the placed layout, and the
floorplan and scan target check with the tests that show these checks
failing on bad input. `make all` builds every database and the hand-off
views (GDS, LEF abstract, Liberty per corner, netlist, SPEF, SDC, scan
chain order).
`make signoff` rebuilds the block from an empty build folder and runs the
project's own checks and the sign-off command.

`make throughput` runs the sustained workload at 8, 14 and 16 window
entries outside sign-off; `make signoff` runs only its test on a bad depth.
`make model-check`, `make sdc-check` and `make drop-maps` check the hand-off
views and draw the drop maps, and `make signoff` runs all three. `make
shift-hops` reports the scan hops before hold repair by where their clock
paths part.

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
