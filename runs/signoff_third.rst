Third whole sign-off run, by make signoff
=========================================

This was the first run of ``make signoff`` as a whole. It emptied the build
folder, rebuilt the block from synthesis to GDS and the hand-off views in 3
minutes 15 seconds, and the sign-off command then took 29 minutes with eight
cores. The RTL was that of commit ce29d57, with ``WINDOW_DEPTH`` at 14, and
the top-level testbench now built and passed all of its 16 runs. The layout
has 52,945 placed cells (36,562 from synthesis), 8,654 um2 of cells and
55.7% of the core.

.. list-table:: Slack by mode and corner, ps (setup / hold)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - +29.6 / +25.5
     - +210.5 / +14.2
     - +270.3 / +8.3
   * - ``shift``
     - +589.3 / +25.5
     - +625.4 / +14.2
     - +643.9 / +8.3
   * - ``mbist``
     - +29.6 / +25.5
     - +210.5 / +14.2
     - +270.3 / +8.3

.. code-block:: text

   Startpoint: u_regs.g_counter[6].count[1]$_DFF_P_
   Endpoint: u_regs.g_counter[6].count[31]$_DFF_P_
                                           0.0296   slack (MET)
   Startpoint: u_update.g_slot[1].hash[50]$_DFF_P_
   Endpoint: u_update.notice_hash[0][56]$_DFF_P_
                                           0.0083   slack (MET)

With the sustained workload's activity the block draws 99.1 mW, of which
72.9 mW is the SRAMs (an estimate, since their views are typical only and
their power is taken as stated), against the 79.5 mW assumed at placement.
The static drop with the bumps as the only sources is 11.0 mV (1.57%) on VDD
and 9.3 mV (1.33%) on VSS, against 16.8 mV (2.4%). The throughput figure
is 539 cycles a page. Gate simulation of both netlists, coverage and
mutants (93% caught, 90% in control logic) passed.

The run ended in SIGNOFF FAIL for two reasons. The crossing item of the TAP
reset was still open, on the RTL from before commit 8cd5bd9, which now
passes the synchronized reset through two plain flip-flops. The record
check failed, because runs/signoff.csv held the figures of the second run:

.. code-block:: text

   FAIL  record       12 of 14 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_page_cycles, power_mw
           fail cell_area_um2: 8653.6, recorded as 8841.2 (within 177)

The other failures only asked for pending rows to go (gatesim, power, ir),
which they did.

The RTL changed again while the sign-off command ran, and the project's own
checks, which ``make signoff`` then ran, rebuilt the layout from the new RTL
before checking it. They passed on that newer layout (free-branch skew
27.5 ps and mean insertion 334.4 ps at the slow corner, SLVT 1.9%, all 16
chains flushed, no control output unknown after reset). ``make signoff`` now
runs its own checks first, on the layout that the sign-off command reads.
