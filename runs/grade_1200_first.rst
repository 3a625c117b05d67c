First layouts at 833 ps
=======================

The 1.2 GHz grade is a full build: synthesis, placement, the clock tree, the
scan chains and routing are all made against the 833 ps constraints from the
first run on. These are the layouts of that build up to the release, the
fault that the first one showed, the two changes that followed the plan's
review, and the skew miss of a release candidate.

The first layout
----------------

The flow of release 1.2 with only the constraints changed (commit 62c6607,
the layout of commit 1fb42ee) met 833 ps at the first try. Synthesis against
833 ps estimated -231 ps before any repair (ideal clocks, wires by fan-out),
placement ended at -8.8 ps on the parser's header decode, and the routed
layout had +54.9 ps of setup at SS in the flow's own timing. Sign-off's
timing checks alone (``--only slack,electrical,clocks,sdc,...``) passed, with
+62.6 ps at SS and +10.2 ps of hold at FF.

The whole sign-off run on the same layout then failed ``rtl``, ``gatesim``,
``power`` and ``ir``::

    FAIL  rtl          5 of 6 items passed, 570 s
            fail registers: 1 of 12673 registers' next states differ from the RTL: u_ingest.framing_error
    ERROR power        0 of 1 items passed, 444 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL FRAMING_ERRORS is 4573, expected 0 (edge 6294)

The placed netlist was equal to the RTL, and the final one was not. In the
final netlist the framing check compared the beat count with the output of
``u_liveness.g_verdict[15].verdicts[2]`` instead of ``u_ingest.arrive_last``.
At 833 ps the placement's repair had buffered ``arrive_last`` for its
functional load and for ``scan_out`` together, through one buffer. The scan
restitch of the clock-tree stage walks back from each scan output through
its port buffers to the chain's last flop, and moved the first buffer that it
found to the new last flop, functional load and all. At 941 ps no such
shared buffer had stood on a scan output's path. The walk now stops at a net
with other loads (commit 8b29073), and the final netlist was then proved
equal to the RTL.

The whole sign-off run on the layout of 8b29073 passed every check but
``record``, which had no rows for the new grade yet: setup +43.1 ps at SS,
hold +6.5 ps at FF, +17.2 ps at TT and +26.7 ps at SS, 111.8 mW on the
sustained run, a worst static drop of 12.6 mV (1.80%, 2.25% at 1.25 times
the power), and no DRC marker in the deck's windows.

SRAM derates
------------

The plan's review (Mysid-GC design review, case G3) timed the SRAMs as if
their typical-only view spread as the kit's own flops do from TT, with the
hold check 1.3 times as long at FF. On the layout of 8b29073 that gave::

    # hold, corner fast, constraints constraints/func_1200.sdc, SRAMs with the kit's spread
    SRAM inputs                   -0.9       4     1     1     1      1  u_repacker.slot_length[0][2]$_DFFE_PP_/QN -> u_update.u_table_info.u_macro/wd_in[49]

The constraints now derate the SRAMs that way (commit e231c1e), so the flow
repairs against it. A trial build of the derates alone on 719945b, not
kept, had 1,285 hold buffers on SRAM pins against 693, and 46,835 cells.

ECO round on extracted wires
----------------------------

With the SRAM derates and the scan chains that start beside their ports
(record "Scan chains beside their ports") merged, the ECO round on the routed
layout made hold worse at FF, from +7.8 ps after routing to +3.2 ps. The
round times the layout on extracted wires, but then called
``estimate_parasitics -global_routing`` before its repair, so the repair saw
every hold path above its 10 ps margin and padded only 45 endpoints that it
judged narrow. Without that call the repair works on the extracted wires
(commit c3c2452): it found four endpoints under the margin, and the round
ends at +13.1 ps. A margin of 16 ps on the estimates was tried first and
inserted 2,502 hold buffers for +7.6 ps, so it was not kept.

.. list-table:: Layouts at 833 ps (flow timing after the ECO round; sign-off where run)
   :header-rows: 1

   * - Layout
     - Setup SS, flow / sign-off (ps)
     - Hold FF, flow / sign-off (ps)
     - Cells
     - Hold buffers (on SRAM pins)
     - SLVT
   * - 1fb42ee, first build
     - +54.9 / +62.6
     - +10.5 / +10.2
     - 45,476
     - 2,992 (688)
     - 4.9%
   * - 8b29073, restitch keeps shared buffers
     - +34.0 / +43.1
     - +10.3 / +6.5
     - 45,472
     - 2,884 (693)
     - 4.4%
   * - e231c1e, SRAM derates and port flops
     - +18.0 / not run
     - +3.2 / not run
     - 46,825
     - 4,585 (1,426)
     - 3.3%
   * - c3c2452, ECO round on extracted wires
     - +18.0 / not run
     - +13.1 / not run
     - 46,992
     - 4,752 (1,439)
     - 3.3%
   * - f34347d, pair search mended in both stitches
     - +50.0 / +54.1
     - +12.5 / +11.9
     - 46,722
     - 4,382 (1,047)
     - 4.7%
   * - 767dfcf, first stitch with its own pair rule
     - +39.4 / +45.4
     - +12.8 / +12.6
     - 47,109
     - 4,824 (1,363)
     - 4.7%

Setup at SS in the flow went from +54.9 ps down to +18.0 ps and back to
+39.4 ps over these builds, on paths that no change touched (the parser's
header decode, then a counter of the register unit). Each change gives a
new tree, new chains and new repairs from the clock-tree stage on, so the
figures move by 10 to 30 ps from run to run. The SRAM derates cost
nothing at SS on the worst path, whose end is a flop.

Skew of the free flops
----------------------

The sign-off runs of both grades on f34347d passed, but the release run's
own clock check then failed on the plan's skew::

    MISS slow clk: skew 32.7 ps over 3292 flops on free branches (at most 30)

The mended pair search (record "Scan chains beside their ports") had also
changed the first stitch, which steers placement, so placement and the tree
were new: insertion rose from 276 to 308 ps at SS, and the five flops of one
leaf near the root (``u_clock_reset.toggle`` and four more) arrived at
291.3 ps, 3 ps ahead of every other free flop, while the read registers of
``u_ingest.u_buf_a_hi`` arrived at 324.0 ps. Three changes were tried on
that layout. The tree's skew limit at 10 ps instead of 20, and level
balancing, left the tree as it was, because the tree builder already
balances levels and keeps a reserve for routing above any lower limit. A
trim in the ECO round that put a buffer ahead of every leaf more than 27 ps
early overshot (38.9 ps, the delayed leaves becoming the latest), and one
that took the latest leaves' buffers a size up made it 34.0 ps. None was
kept. The first stitch's chains only steer placement, so the first stitch
now keeps its own rule and only the restitch uses the mended one (commit
767dfcf): the skew is 24.4 ps at SS, 19.9 ps at TT and 17.2 ps at FF, and no
chain ends on a first stage.

Not checked
-----------

The flow's figures of e231c1e and c3c2452 were not compared with sign-off's
in this record. The shared-buffer fault is caught by sign-off's ``rtl``,
``equiv`` and gate-level runs, and by no check in CI, whose equivalence
check reads the netlist of global placement, before the restitch.
