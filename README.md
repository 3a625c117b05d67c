# Mysid-GC

Mysid-GC is the garbage-collection engine of a key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. This repository holds the whole block `mysid_gc` at full
size: RTL, testbench, constraints by mode, and the flow that takes it to GDS
in ASAP7 at 941 ps with 11 SRAM macros, with its sign-off configuration.

![Routed block: the 11 SRAM macros, cells by kind, the M8 and M9 supply straps and the pins](runs/layout.png)

## Release 1.2

Release 1.2 is release 1.1 with revision 2 of the register unit put in as a
functional ECO on the release 1.1 layout. A counter event in the cycle of a
`CTRL.CLEAR` now restarts its counter at the event's count instead of being
lost, and `ID` reads 0x4D47_4302. Release 1.2 is commit dea383a, which
adds only documents to commit c32f5bf. `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of c32f5bf rebuilt the release
1.1 layout and the ECO from an empty build folder to GDS and the hand-off
views, passed every one of the project's own checks and ended in **SIGNOFF
PASS** with the release bars for the ECO's configuration (runs/, "Register
revision 2 as an ECO on release 1.1"). The figures below come from that
run. CI passed on c32f5bf from a fresh clone with an empty home folder.
The commits after the release mend documents and make targets that a
reading of the change found (947e647, 93e6860); they leave the layout as
it is, and CI and the ECO's own checks passed again on 93e6860.

What changed from 1.1: 32 gates, placed in fill cells next to the 13 counter
flip-flops and two read flip-flops that they feed, and the wires of 67 nets on
M1 to M6. The register unit's RTL and its testbench change by the patches in
`eco/`, which make applies to copies of `rtl/` and `tb/`; the ECO has its own
sign-off configuration, `signoff/mysid_gc_eco.toml`, with a frozen table
against the rebuilt release 1.1 layout. The testbench's reference model
follows the new rule, and the `registers` run now also places events on every
counter in the cycle of a clear. Setup, the worst hold at SS and FF, and
the drop are those of 1.1; the worst hold at TT went from +14.7 to +15.6 ps
and the power from 98.859 to 98.862 mW.

What did not change: ports, pins, outline, placement of every cell of 1.1,
clock tree, scan chains and their order, the supply grid, M7 to M9,
constraints and margins. `rtl/`, `tb/` and the flow stay as release 1.1 has
them, and `make` rebuilds the release 1.1 layout from them, byte for byte
(`make base`). The record "Register revision 2 as an ECO on release 1.1" has
the edits, the frozen check and the figures before and after.

## Release 1.1 and 1.0

Release 1.1 is commit 427f430, which adds only documents to commit 0e0e785.
Once the clock tree is built, its flow stitches the scan chains again along
the tree, which took the block from 52,928 to 44,888 cells (runs/, "Scan
chains along the clock tree"). Release 1.0 is commit 822d634, which adds only
documents to commit 917e23c. To rebuild either, check out its commit in a
fresh clone and run `make signoff SIGNOFF_FLAGS=--release`. Rebuilt that way
during the work on release 1.2, 0e0e785 ended in SIGNOFF PASS with the
figures and the DEF of release 1.1, and 822d634 did the same for 1.0 after
release 1.1
(runs/, "Release 1.1 sign-off run", "Release 1.0 sign-off run").

## Targets and results

Figures come from the release 1.2 run on commit c32f5bf. SRAM timing
and power rest on typical-only views and the stated macro powers, so those
parts of slack, power and drop are estimates.

| Target | Limit | Measured |
|---|---|---|
| ECO: cells moved, cells added, cells resized | 0, at most 150, 0 | 0, 32 (all part of the change), 0 |
| ECO: frozen ports, pins, pin order, outline, clock tree, placement, M7 to M9 | unchanged | unchanged |
| ECO: netlist equal to the patched RTL | proved | `equiv` proved against the synthesized patched RTL; `rtl` proved but for 32 CRC-state points left to random simulation; `make equiv` (in CI) proved; all with `scan_en` at 0 |
| Setup, every mode, SS with 5% OCV | >= 0, and for the ECO >= +55 ps | +64.1 ps (`func`, `mbist`), +584 ps (`shift`) |
| Hold, every mode, SS, TT and FF | >= 0 | +7.9 ps (FF), +15.6 ps (TT), +13.1 ps (SS) |
| SLVT share of cells | <= 32% | 3.0% (1,353 of 44,920) |
| Static IR drop per rail at 1.25 times the workload's power | <= 3% | VDD 1.71%, VSS 1.37% (1.37% and 1.10% at 98.9 mW) |
| Starting utilization | 53% | 52.9% at the floorplan |
| Outline, fixed at RTL freeze | die <= 40,554 um2 | 228.96 x 177.12 um, 40,553 um2 |
| Size | about 50,000 cells, 11 macros | 44,920 placed cells, 11 macros |
| Throughput, `page_cycles` | <= 600 cycles | 538 at `WINDOW_DEPTH` 14 |
| Clock skew and insertion, slow corner | plan: 30 ps free branches, 80 ps all sinks, 350 ps | 20.7 ps, 50.9 ps, 295 ps mean |
| MBIST on the final netlist | passes | passes (gate simulation of every bench run) |
| Scan shift through all 16 chains | passes | passes, chain order identical to 1.1 |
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
for each corner, plain SDC for each mode and corner, netlist, SPEF, pin
order, scan chain order) with checks of the SDC and the timing model against
the flat block, the drop maps of the peak run, and `make signoff` from a
clean checkout with SIGNOFF PASS in every mode at the slow, typical and fast
corners. Release 1.1 adds the scan chains stitched along the clock tree.
Release 1.2 adds register revision 2 as a functional ECO on the release 1.1
layout, with its own sign-off configuration and frozen table, the rebuilt
release 1.1 layout checked byte for byte, and directed tests of a clear on
every counter. The pending list, `tb/pending`, is empty. The design's RTL in
`rtl/` is frozen at release 1.1; revision 2 is `eco/rtl.patch`.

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
  CI) proves every output and register of the netlist equal to the RTL, with
  unknown values left free, but only with `scan_en` held at 0, the scan
  outputs left out and no search for glitches on clocks and resets.
- Two mutants survive in the sign-off draw, and a third in an earlier draw.
  None can change a port; the arguments are in runs/ ("Surviving mutants and
  coverage"). No mutant of the draw falls in the lines of revision 2; the
  directed clear tests are shown failing on revision 1 instead
  (`make test-revision1`).
- The directed clear tests place each parser event only in one shape (a
  64-byte record on a beat boundary, an overrun header at the start of a
  beat) and no clear meets a core reset in its own cycle.
- At 8 window entries the sustained run takes 910 cycles a page, not the
  hand-off sheet's 800, because an update holds its slot for 28 cycles
  (`make throughput`, runs/ "Window depth and page_cycles"). The design
  stays at 14 entries.
- The sign-off DRC deck samples 83 of 414 windows, and markers of 12 or 13
  rules that stock blocks also break are not judged. Whether the draw of the
  release 1.2 run covers the ECO's region was not determined; the router
  ended there with no violation.
- The model check's own wrapper constraints cut the paths between `clk` and
  `clk_lite`, both defined on the wrapper's clock port, with a written reason
  but no proof or assertion. This touches only the check harness and the
  advice to the top, not the block's sign-off constraints.
- Hold margin is that of release 1.1, lower than 1.0's (+7.9 ps at FF, +13.1
  ps at SS, against +10.6 and +27.0 ps). The worst hold at FF is an SRAM
  address pin, where the SRAM is clocked about 45 ps after the launching
  flop, and at SS a scan input port whose chain begins far from its port
  buffer. Starting each chain near its scan port is the fix for a later full
  build; the ECO keeps the chains.
- CI checks the chains as stitched at placement. The chains handed to the
  tester, stitched again after the clock tree, are traced and shifted only
  by `make signoff` (and `make views`, `make scan-shift`).
- The shift hop report reads the database before hold repair with estimated
  wires, not the routed layout.
- Test patterns made for release 1.1, if any, mismatch at the 15 flip-flops
  that the ECO feeds; the block has no ATPG of its own.
- The block is 44,920 cells, 10% under the hand-off sheet's estimate of
  50,000; the window was not grown to refill it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, for the frozen design, the unit benches, the top-level bench with
coverage and mutants through the sign-off command, the flow through global
placement with its constraint, macro and supply checks, equivalence of that
netlist with the RTL, the sign-off command's early checks on the placed
layout, and the floorplan and scan target check with the tests that show
these checks failing on bad input. Then, for the ECO, it runs the patched
unit benches and top-level bench, rebuilds the release 1.1 layout and checks
its digest, runs the ECO, proves its netlist equal to the patched RTL and
checks the supply grid unchanged.

`make all` builds every database and hand-off view of the frozen design in
`build/mysid_gc`, and `make BUILD=build/mysid_gc_eco all` those of the ECO
in `build/mysid_gc_eco` (GDS, LEF abstract, Liberty per corner, netlist,
SPEF, SDC, scan chain order). `make signoff` rebuilds both from an empty
build folder and runs the project's own checks and the sign-off command on
the ECO (`signoff/mysid_gc_eco.toml`); `make signoff-base` does the same for
the frozen design alone (`signoff/mysid_gc.toml`). `make base` checks the
rebuilt release 1.1 DEF against its digest, `make test-revision1` shows the
ECO's bench failing on the revision 1 RTL, and `make BUILD=build/mysid_gc_eco
picture-eco` draws the ECO's region.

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
| `eco/` | The register revision 2 ECO: RTL and testbench patches, its design file and the digest of the release 1.1 DEF |
| `model/` | Murphi models of the conditional-update protocol |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and the flow's own |
| `flow/`, `scripts/`, `pins/` | The layout flow, its checks, and the pin order handed to the top |
| `tools/` | Tool commands, the synthesis script and tool versions |
| `signoff/` | Sign-off configurations of the frozen design and of the ECO, the specification's limits and feed points |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
