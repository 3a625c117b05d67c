Runs of the layout
==================

Each row is one run of the flow from the placed database on. Slack is the
flow's own figure in its combined mode (test controls free), with
global-route or extracted wires as the row says, unless the row is a
sign-off run, whose figures are the worst over the modes ``func``,
``shift`` and ``mbist`` with the sign-off's own extraction. Setup is at the
slow corner and hold at the fast one. Overflow counts the tracks over the
derated capacity of global routing, and DRC the router's markers at the end
or the sign-off deck's markers where the row says so. Area is the placed
cells without taps and fill, and the utilization of the core by cells, taps
and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - Placement, commit 620c982, ideal clocks
     - detailed placement
     - -19.2
     - -42.2
     - -0.1
     -
     -
     - 41,826 cells, 53.4%
     - specification, Budgets
   * - First route, commit 9709040
     - detailed routing
     - +45.8, global route
     - 0
     - +10.3, global route
     - 546
     - 89
     - 55.9%
     - route_grid_spacing, global_route_m6
   * - M9 straps of 1.4 um, M6 reserve 15%
     - detailed routing
     - +32.0, global route
     - 0
     - +10.6, global route
     - 398
     - 0
     - 55.9%
     - global_route_m6
   * - M6 reserve 5%, ECO round, SRAMs on leaves
     - sign-off slack and electrical
     - +59.8, sign-off
     - 0
     - +8.6, sign-off
     - 126
     - 0
     - 54,389 cells, 56.2%
     - Clock tree: SRAM clock pins and skew
   * - SRAM clock buffers, tree limit 30 ps
     - final views
     - +38.7, extracted
     - 0
     - +10.1, extracted
     - 126
     - 0
     - 53,415 cells, 56.0%
     - Clock tree: SRAM clock pins and skew
   * - Tree limit 20 ps, commit 4bfab90
     - whole sign-off run, FAIL
     - +36.9, sign-off
     - 0
     - +7.8, sign-off
     - 155
     - 0 (deck: 625 on M6.W.2)
     - 54,306 cells, 8,888 um2, 56.2%
     - First whole sign-off run
   * - Via stacks of six rows, tck ports from the tree, commit 4cf17eb
     - whole sign-off run, FAIL on pending items
     - +48.1, sign-off
     - 0
     - +9.9, sign-off
     - 32
     - 0 (deck: 0)
     - 53,880 cells, 8,841 um2, 56.1%
     - Second whole sign-off run
   * - make signoff from a clean build, commit ce29d57 RTL
     - whole sign-off run, FAIL on crossings and record
     - +29.6, sign-off
     - 0
     - +8.3, sign-off
     - not kept
     - 0 (deck: 0)
     - 52,945 cells, 8,654 um2, 55.7%
     - Third whole sign-off run, by make signoff
   * - TAP reset stages, commit 8cd5bd9 RTL, flow of 82e5748
     - whole sign-off run, FAIL on the overwrites bench run only
     - +42.9, sign-off
     - 0
     - +9.7, sign-off
     - 14
     - 0 (deck: 0)
     - 53,371 cells, 8,689 um2, 55.7%
     - Fourth whole sign-off run
   * - Outline at 53%, clean build, commit 5ad18db
     - whole sign-off run, every check passed, FAIL on stale pending rows
     - +55.2, sign-off
     - 0
     - +9.6, sign-off
     - 26
     - 0 (deck: 0)
     - 52,821 cells, 8,654 um2, 57.2%
     - Fifth whole sign-off run
   * - The same layout, pending list empty
     - whole sign-off run, SIGNOFF PASS
     - +55.2, sign-off
     - 0
     - +9.6, sign-off
     - 26
     - 0 (deck: 0)
     - 52,821 cells, 8,654 um2, 57.2%
     - Fifth whole sign-off run
   * - The same layout again, commit fdd4c88
     - whole sign-off run, SIGNOFF PASS, record compared
     - +55.2, sign-off
     - 0
     - +9.6, sign-off
     - 26
     - 0 (deck: 0)
     - 52,821 cells, 8,654 um2, 57.2%
     - Final whole sign-off run
   * - Defined reads in the update unit, fresh clone, commit e6c8213
     - whole ``make signoff``, every check of the design passed, FAIL on
       the record of setup slack
     - +32.2, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,924 cells, 8,690 um2, 57.3%
     - Seventh whole sign-off run
   * - The same routed database, ECO setup repair limited to a few cells
     - ECO rebuilt, sign-off ``slack`` and ``electrical`` only
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - not run
     - not counted
     - Seventh whole sign-off run
   * - ECO fix, fresh clone, commit 8a5b5a9
     - whole ``make signoff``, SIGNOFF PASS
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,928 cells, 8,698 um2, 57.3%
     - Seventh whole sign-off run
   * - Release candidate, fresh clone, commit 725a809
     - whole ``make signoff`` with the release flag, SIGNOFF PASS
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,928 cells, 8,698 um2, 57.3%
     - Release 1.0 sign-off run
   * - Release candidate cc6f622, fresh clone
     - whole ``make signoff`` with the release flag, SIGNOFF PASS
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,928 cells, 8,698 um2, 57.3%
     - Release 1.0 sign-off run
   * - Release candidate bcc1718, plain views for each corner
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, but the
       own model check failed (no Liberty view written)
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,928 cells, 8,698 um2, 57.3%
     - Release 1.0 sign-off run
   * - Release 1.0, fresh clone, commit 917e23c
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, every own
       check passed
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,928 cells, 8,698 um2, 57.3%
     - Release 1.0 sign-off run
   * - Release 1.0, commit 822d634, fresh clone
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, every own
       check passed
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,928 cells, 8,698 um2, 57.3%
     - Release 1.0 sign-off run
   * - Scan chains along the clock tree, commit 43baead
     - whole sign-off run: every check passed but the record, which failed
       only on the cell area and wire length that moved
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     - 12
     - 0 (deck: 0)
     - 44,888 cells, 8,055 um2, 55.7%
     - Scan chains along the clock tree
   * - Variant: nearest branch within 2 ps of the latest (not committed)
     - ECO, routed
     - +32.7, extracted
     - 0
     - +10.9, extracted
     - 20
     - 0
     - 44,955 cells
     - Scan chains along the clock tree, Tried and not taken
   * - Record of figures for release 1.1, build of 43baead
     - sign-off run with the record flag, SIGNOFF PASS
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     - 12
     - 0 (deck: 0)
     - 44,888 cells, 8,055 um2, 55.7%
     - Release 1.1 sign-off run
   * - Release 1.1 candidate, fresh clone, commit 6002104
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, every own
       check passed
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     - 12
     - 0 (deck: 0)
     - 44,888 cells, 8,055 um2, 55.7%
     - Release 1.1 sign-off run
   * - Release 1.1, fresh clone, commit 0e0e785
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, every own
       check passed, the DEF of 6002104
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     - 12
     - 0 (deck: 0)
     - 44,888 cells, 8,055 um2, 55.7%
     - Release 1.1 sign-off run
   * - Release 1.0 rebuilt from 822d634, fresh clone
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, every own
       check passed
     - +63.7, sign-off
     - 0
     - +10.6, sign-off
     - 23
     - 0 (deck: 0)
     - 52,928 cells, 8,698 um2, 57.3%
     - Release 1.0 sign-off run
   * - Register ECO on the release 1.1 database, wires of touched nets taken
       away
     - ECO stage, detailed routing
     - +56.6, extracted
     - 0
     - +8.5, extracted
     -
     - 0
     - 44,920 cells
     - Register revision 2 as an ECO on release 1.1, Placement and routing
   * - Register ECO, existing wires kept, restart gate from the reset's
       branch
     - ECO stage, detailed routing
     - +56.6, extracted
     - 0
     - +8.5, extracted
     -
     - 0
     - 44,920 cells
     - Register revision 2 as an ECO on release 1.1
   * - Register ECO, whole sign-off run of its configuration
     - sign-off, SIGNOFF FAIL on the bench's run count and the missing record
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     -
     - 0 (deck: 0)
     - 44,920 cells, 8,058 um2, 55.7%
     - Register revision 2 as an ECO on release 1.1, The release run
   * - Release 1.1 rebuilt from 0e0e785, fresh clone
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, every own
       check passed, the DEF of the release
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     - 12
     - 0 (deck: 0)
     - 44,888 cells, 8,055 um2, 55.7%
     - Release 1.1 sign-off run
   * - Record of figures for release 1.2, ECO build of 72979d5
     - sign-off run of the ECO's configuration with the record flag, SIGNOFF
       PASS
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     -
     - 0 (deck: 0)
     - 44,920 cells, 8,058 um2, 55.7%
     - Register revision 2 as an ECO on release 1.1, The release run
   * - Release 1.2 candidate, fresh clone, commit 5d3f53d
     - whole ``make signoff`` with the release flag, SIGNOFF PASS; make
       stopped at the drop maps after it
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     -
     - 0 (deck: 0)
     - 44,920 cells, 8,058 um2, 55.7%
     - Register revision 2 as an ECO on release 1.1, The release run
   * - Release 1.2, fresh clone, commit c32f5bf
     - whole ``make signoff`` with the release flag, SIGNOFF PASS, every own
       check passed
     - +64.1, sign-off
     - 0
     - +7.9, sign-off
     -
     - 0 (deck: 0)
     - 44,920 cells, 8,058 um2, 55.7%
     - Register revision 2 as an ECO on release 1.1, The release run
   * - 1.2 GHz grade, first build, layout of commit 1fb42ee
     - sign-off timing checks; the whole run failed ``rtl`` and the
       gate-level runs
     - +62.6, sign-off
     - 0
     - +10.2, sign-off
     -
     - 0
     - 45,476 cells
     - First layouts at 833 ps
   * - Restitch keeps shared buffers, commit 8b29073
     - whole sign-off run of ``mysid_gc_1200``, all passed but ``record``
     - +43.1, sign-off
     - 0
     - +6.5, sign-off
     -
     - 0 (deck: 0)
     - 45,472 cells, 8,057 um2, 55.7%
     - First layouts at 833 ps
   * - Synchronizer pairs at the restitch, commit 6c95fc1
     - sign-off slack only
     - +53.1, sign-off
     - 0
     - +7.2, sign-off
     -
     -
     - 45,686 cells
     - Scan chains beside their ports
   * - Port flops in both stitches, commit ad804fb
     - sign-off slack only
     - +50.5, sign-off
     - 0
     - +10.2, sign-off
     -
     -
     - 46,149 cells
     - Scan chains beside their ports
   * - Port flops at the restitch only, commit 690a96c
     - sign-off slack only
     - +51.1, sign-off
     - 0
     - +8.4, sign-off
     -
     -
     - 45,797 cells
     - Scan chains beside their ports
   * - Scan chains beside their ports, SRAM derates, commit e231c1e
     - final views
     - +18.0, extracted
     - 0
     - +3.2, extracted
     -
     - 0
     - 46,825 cells
     - First layouts at 833 ps; Scan chains beside their ports
   * - Port paths cut back to the port buffers, trial on e231c1e, not kept
     - sign-off slack only, FAIL
     - +29.5, sign-off
     - 0
     - -0.1, sign-off
     -
     -
     - 46,616 cells
     - Scan chains beside their ports, Port buffers at the restitch
   * - ECO round on extracted wires, commit c3c2452
     - whole sign-off run of ``mysid_gc``, stopped after ``crossings``
       failed on chain 15
     - +18.0, extracted
     - 0
     - +13.1, extracted
     -
     - 0
     - 46,992 cells
     - First layouts at 833 ps; Scan chains beside their ports
   * - Pair search mended, layout of commit f34347d
     - whole sign-off runs of ``mysid_gc_1200`` and ``mysid_gc`` with the
       record flag, both SIGNOFF PASS; the release run's own clock check then
       failed (free-flop skew 32.7 ps at SS), and the record was written again
       on the next layout
     - +54.1 at 833 ps, +121.6 at 941 ps, sign-off
     - 0
     - +11.9, sign-off
     -
     - 0 (deck: 0)
     - 46,722 cells, 8,170 um2, 56.0%
     - First layouts at 833 ps
   * - Tighter tree limit, level balancing, skew trims in the ECO round
     - final views and the own clock check, each failing it
     - +48.1 to +50.0, extracted
     - 0
     - +12.5, extracted
     -
     - 0
     - 46,722 to 46,782 cells
     - First layouts at 833 ps, Skew of the free flops
   * - First stitch with its own pair rule, commit 767dfcf
     - whole sign-off runs of both grades with the record flag
     - +45.4 at 833 ps, +113.1 at 941 ps, sign-off
     - 0
     - +12.6, sign-off
     -
     - 0 (deck: 0)
     - 47,109 cells, 8,203 um2, 56.1%
     - First layouts at 833 ps, Skew of the free flops
   * - Release 2.0, fresh clone, commit 5df7d75
     - whole ``make signoff`` with the release flag, SIGNOFF PASS under both
       grades, every own check passed
     - +45.4 at 833 ps, +113.1 at 941 ps, sign-off
     - 0
     - +12.6, sign-off
     -
     - 0 (deck: 0)
     - 47,109 cells, 8,203 um2, 56.1%
     - Release 2.0 sign-off run
   * - Spare cells and revision tie pairs, commit a399187
     - final views and the own checks, which missed the free-flop skew
       (30.5 ps)
     - +35.5, extracted
     - 0
     - +12.6, extracted
     - 18 (M6, derated)
     - 0
     - 47,638 cells, 56.2%
     - Release 2.1, The first layout
   * - Leaf buffers resized towards the median in the ECO round
     - final views and the own clock check, failing it (35.5 ps)
     - +35.5, extracted
     - 0
     - +13.0, extracted
     - 18 (M6, derated)
     - 0
     - not counted
     - Release 2.1, Skew of the free flops
   * - Skew trim of early leaves in the ECO round, commit 2661714
     - sign-off of every layout check at 1.2 GHz, every own check passed
     - +41.4 at 833 ps, sign-off
     - 0
     - +10.2, sign-off
     - 18 (M6, derated)
     - 0 (deck: 0)
     - 47,655 cells, 8,249 um2, 56.2%
     - Release 2.1, Skew of the free flops
   * - Record runs of release 2.1, layout inputs of commit 2661714
     - whole sign-off runs of both grades with the record flag, SIGNOFF PASS
     - +41.4 at 833 ps, +101.4 at 941 ps, sign-off
     - 0
     - +10.2, sign-off
     - 18 (M6, derated)
     - 0 (deck: 0)
     - 47,655 cells, 8,249 um2, 56.2%
     - Release 2.1, Record runs
   * - Release 2.1, fresh clone, commit f302248
     - whole ``make signoff`` with the release flag, exit 0, SIGNOFF PASS
       under both grades, every own check passed
     - +41.4 at 833 ps, +101.4 at 941 ps, sign-off
     - 0
     - +10.2, sign-off
     - 18 (M6, derated)
     - 0 (deck: 0)
     - 47,655 cells, 8,249 um2, 56.2%
     - Release 2.1, The release run
   * - Power recovery, first full stage, working copy before commit 3061622
     - routed ECO on release 2.1, removals judged on stale wires
     - -115.4 at 833 ps, extracted
     - -997.6
     - +13.7, extracted
     - not counted
     - 0
     - not counted
     - Release 2.2, Attempts
   * - Power recovery, second full stage, working copy before commit 3061622
     - routed ECO on release 2.1, stopped by the stage's routed check
     - +11.2 at 833 ps, extracted
     - 0
     - +13.7, extracted
     - not counted
     - 0
     - not counted
     - Release 2.2, Attempts
   * - Power recovery, attempt 1 (flavours), working copy at commit 85e369f
       with ``POWER_CLASSES``
     - routed ECO on release 2.1
     - +28.1 at 833 ps, extracted
     - 0
     - +13.7, extracted
     - not counted
     - 0
     - 47,655 cells
     - Release 2.2, Attempts
   * - Power recovery, attempt 3 (clock leaves too), all classes, working
       copy of commit 85e369f
     - routed ECO on release 2.1, own skew check missed (31.5 ps)
     - +24.8 at 833 ps, extracted
     - 0
     - +13.6, extracted
     - not counted
     - 0
     - 46,785 cells
     - Release 2.2, Attempts
   * - Record runs of release 2.2 (attempt 2), build of commit 6fc6c15
     - whole sign-off runs of both grades with the record flag, SIGNOFF PASS,
       every own check passed
     - +29.0 at 833 ps, +90.5 at 941 ps, sign-off
     - 0
     - +13.0, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,732 cells, 8,130 um2, 55.9%
     - Release 2.2, Sign-off
   * - Release 2.2, fresh clone, commit 0fa9d1e
     - whole ``make signoff`` with the release flag, exit 0, SIGNOFF PASS
       under both grades, every own check passed
     - +29.0 at 833 ps, +90.5 at 941 ps, sign-off
     - 0
     - +13.0, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,732 cells, 8,130 um2, 55.9%
     - Release 2.2, The release run
   * - Record runs of release 2.3, build of commit e281847 in a fresh clone
     - whole sign-off runs of both grades with the record flag, SIGNOFF OPEN
       on the rows of two failing tests, every own check passed
     - +29.8 at 833 ps, +89.8 at 941 ps, sign-off
     - 0
     - +13.4, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,732 cells, 8,130 um2, 55.9%
     - Release 2.3, Sign-off
   * - Release 2.3, fresh clone, commit 6d4f0ca
     - whole ``make signoff`` with the release flag, exit 2, SIGNOFF FAIL
       under both grades on the rows of two failing tests (27 passed each,
       record included), every own check passed
     - +29.8 at 833 ps, +89.8 at 941 ps, sign-off
     - 0
     - +13.4, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,732 cells, 8,130 um2, 55.9%
     - Release 2.3, The release run
   * - Metal-only fix stage of release 2.4, main build
     - the fix's 16 nets routed with every other net held, 33 s
     - +24.3, extracted
     - 0
     - +13.8, extracted
     - 0
     - 0
     - 46,732 cells, 8,130 um2, 55.9%
     - Release 2.4, Routing
   * - Record runs of release 2.4, main build, release DEF 34082a48
     - whole sign-off runs of both grades with the record flag; bench,
       gate-level, power and drop checks again with the release's bench
     - +29.9 at 833 ps, +92.8 at 941 ps, sign-off
     - 0
     - +13.4, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,732 cells, 8,130 um2, 55.9%
     - Release 2.4, Sign-off
   * - Release 2.4, clone of commit 141c7b8
     - whole ``make signoff`` with the release flag, exit 0, SIGNOFF PASS
       under both grades (31 passed each, record and goals included), every
       own check passed, 95 minutes
     - +29.9 at 833 ps, +92.8 at 941 ps, sign-off
     - 0
     - +13.4, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,732 cells, 8,130 um2, 55.9%
     - Release 2.4, The release run
   * - Release 2.5, first build of the new run, main build, commit 46ad903
     - routed ECO round; stopped for the ``IDCODE`` version change
     - +20.6, extracted
     - 0
     - +13.0, extracted
     - 30 (derated)
     - 0
     - not counted
     - Release 2.5, The run
   * - Release 2.5, main build, layout of commit a9245c3
     - power recovery, views, every own check passed
     - +26.6, extracted
     - 0
     - +13.4, extracted
     - 35 (derated)
     - 0
     - 46,118 cells, 8,080 um2, 56.2%
     - Release 2.5, The run
   * - Record runs of release 2.5, code of commit 7c4468d, release DEF
       fe9da0e5
     - whole sign-off runs of both grades with the record flag, SIGNOFF PASS
       (29 passed each)
     - +32.3 at 833 ps, +92.5 at 941 ps, sign-off
     - 0
     - +13.0, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,118 cells, 8,080 um2, 56.2%
     - Release 2.5, Sign-off
   * - Release 2.5, clone of commit 8fb7df0
     - whole ``make signoff`` with the release flag, exit 0, SIGNOFF PASS
       under both grades (30 passed each, record and goals included), every
       own check passed, 113 minutes
     - +32.3 at 833 ps, +92.5 at 941 ps, sign-off
     - 0
     - +13.0, sign-off
     - not counted
     - 0 (deck: 0)
     - 46,118 cells, 8,080 um2, 56.2%
     - Release 2.5, The release run
