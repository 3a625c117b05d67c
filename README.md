# Mysid-GC

Mysid-GC is the garbage-collection engine of a key-value SSD controller. It
takes victim pages from the flash read path, finds the records in them that
are still live, packs those into new pages for the flash back end and, once a
new page is programmed, moves each record's index entry to its new place with
a compare-and-swap. This repository holds the whole block `mysid_gc` at full
size: RTL, testbench, constraints by mode, and the flow that takes it to GDS
in ASAP7 at 941 ps with 11 SRAM macros, with its sign-off configuration.

![Routed block: M7 wiring between the 11 SRAM macros](runs/layout_m7.png)

## Targets and results

Figures come from the fifth whole sign-off run (`signoff run
signoff/mysid_gc.toml`, recorded in runs/, "Fifth whole sign-off run") on the
RTL, testbench and flow of commit fdd4c88, and from the project's own
checks (`make check-targets scan-shift reset-x`) on the same layout. SRAM
timing and power rest on typical-only views and the stated macro powers, so
those parts of slack, power and drop are estimates.

| Target | Limit | Measured |
|---|---|---|
| Setup, every mode, SS with 5% OCV | >= 0 | +55.2 ps (`func`, `mbist`), +586 ps (`shift`) |
| Hold, every mode, SS, TT and FF | >= 0 | +9.6 ps (FF), +17.5 ps (TT), +27.9 ps (SS) |
| SLVT share of cells | <= 32% | 1.6% (841 of 52,821) |
| Static IR drop per rail at the workload's power | <= 2.4% (3% at 1.25 times power) | 1.74% (12.2 mV) at 99.2 mW |
| Starting utilization | 53% | 53.0% at the floorplan |
| Size | about 50,000 cells, 11 macros | 52,821 placed cells, 36,520 synthesized, 11 macros |
| Throughput, `page_cycles` | <= 600 cycles | 539 at `WINDOW_DEPTH` 14 |
| Clock skew, slow corner | plan: 30 ps free branches, 80 ps all sinks | 24.9 ps and 56.4 ps, 305 ps mean insertion |
| MBIST on the final netlist | passes | passes (gate simulation of every bench run) |
| Scan shift through all 16 chains | passes | passes |
| DRC, LVS, routing, antennas | clean | clean (ASAP7 has no antenna rules) |

The die is 228.96 by 177.12 um (40,553 um2), the core 224.64 by 172.80 um.

## Status

Closed: the full-size RTL of every unit, the twelve-run testbench with its
reference model (coverage and mutants pass: 29 of 30 and 18 of 20 mutants
caught), the protocol models of the conditional update (`make model`), the
flow from synthesis through placement, clock tree, routing, an ECO round and
the GDS merge, the hand-off views, and a whole sign-off run in every mode at
the slow, typical and fast corners. The fifth whole run passed every check
and failed only on pending rows that no longer had a failure under them. The
run of the same database after those rows were removed, on commit fdd4c88,
ended in **SIGNOFF PASS** (runs/, Final whole sign-off run). The pending list
`signoff/pending` is empty.

RTL freeze is declared at commit fdd4c88, with the outline above. From here
an RTL change needs a reason from a report, a review or a failing test.

Open, and not measured: the design review's run at 8 window entries can't
be made with the top-level bench, which may not override parameters (the
update unit's own bench measures 934 cycles a page at 8 entries). Two
mutants survive in the draw; the records in runs/ explain why none of them
changes the block's ports. Drop and power of the SRAMs rest on stated
estimates. Liberty views of the block come from the flow's timing model, one
corner a session, and are not compared with a flat run at the top. The
project's own equivalence check in CI (`make equiv`) lets an unknown value
of the RTL, such as a read past the end of a three-entry issue queue in
`gc_update`, match either value, because synthesis chose one there; the
sign-off command's own `equiv` and `rtl` checks passed on the final netlist.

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

The project needs the `signoff` command (version 1.6d), which is its
sign-off, the tools listed with their versions in `tools/README.rst`,
Verilator, OpenROAD and KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and Rumur for `make model`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, and the wrappers of SRAMs, clock gates and synchronizers |
| `models/` | Simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | The top-level testbench, its reference model and neighbour models; `tb/unit/` the unit benches |
| `model/` | Murphi models of the conditional-update protocol |
| `constraints/` | SDC by mode (`func`, `shift`, `mbist`) and the flow's own |
| `flow/`, `scripts/`, `pins/` | The layout flow, its checks, and the pin order handed to the top |
| `tools/` | Tool commands, the synthesis script and tool versions |
| `signoff/` | Sign-off configuration, the specification's limits, feed points and the pending list |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | The table of runs and a record of each run that decided something |
