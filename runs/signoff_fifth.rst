Fifth whole sign-off run
========================

The fifth run judged the block as ``make signoff`` builds it on commit
5ad18db, with the outline at 53% starting utilization (core 224.64 by
172.80 um, die 228.96 by 177.12 um) and ``WINDOW_DEPTH`` at 14. The build
folder was emptied, the flow ran from synthesis to GDS and the views in 2.5
minutes, and the project's own checks passed on that layout before the
sign-off command started. The command took 24 minutes with eight cores and
recorded its figures in runs/signoff.csv.

The layout has 52,821 placed cells (36,498 from synthesis), 8,654 um2 of
cells and 57.2% of the core. Global routing left 26 tracks over the derated
capacity, all on edges with free tracks, and the router ended with no
marker.

.. list-table:: Slack by mode and corner, ps (setup / hold)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - +55.2 / +27.9
     - +202.4 / +17.5
     - +265.5 / +9.6
   * - ``shift``
     - +586.3 / +27.9
     - +622.6 / +17.5
     - +641.6 / +9.6
   * - ``mbist``
     - +55.2 / +27.9
     - +202.4 / +17.5
     - +265.5 / +9.6

.. code-block:: text

   Startpoint: u_parser.header_word[16]$_DFFE_PP_
   Endpoint: u_parser.second_beat$_DFFE_PP_
                                           0.0552   slack (MET)
   Startpoint: u_parser.queue_next[97]$_DFF_P_
   Endpoint: u_parser.queue_next[91]$_DFF_P_
                                           0.0095   slack (MET)

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power with the sustained workload
     - 99.2 mW, 72.8 mW of it in the SRAMs (estimate)
     -
   * - Static drop, worst rail
     - 12.2 mV, 1.74%
     - 2.4%
   * - Clock skew, latency, slew
     - 26.6 ps, 281.5 ps, 33.7 ps
     - slew 60 ps at typical
   * - Port registers from the mean arrival
     - 12.8 ps
     - 5% of the period or 30 ps
   * - page_cycles
     - 539
     - 600
   * - Mutants caught
     - 96.7%, 90% in control logic
     -
   * - SLVT share (own check)
     - 1.6% of cells
     - 32%
   * - Free-branch skew and mean insertion at SS (own check)
     - 24.9 ps, 304.8 ps
     - 30 ps, 350 ps

The narrower core raised the drop from 1.55% to 1.74%, since the same
current now enters through 190 VDD and 182 VSS feed points instead of 200
and 192.

Every check passed, bench, coverage and both gate simulations included. The
run still ended in SIGNOFF FAIL, because four rows of signoff/pending had
nothing failing under them:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 696 s
           fail pending/run/test=overwrites: nothing fails under the pending row
           mysid_gc:bench:run/test=overwrites: remove the row

Those rows had been written from the fourth run, whose bench ran while the
testbench was being edited. The pending list is now empty.

A sixth run of the sign-off command on the same layout, with the pending
list empty, passed every check in 18 minutes and compared its figures with
the recorded ones:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults
