Fourth whole sign-off run
=========================

The fourth run judged the flow of commit 82e5748 on the RTL of commit
8cd5bd9, in which the TAP reset passes through two plain flip-flops after
its synchronizer. It took 28 minutes with eight cores and recorded its
figures in runs/signoff.csv. The layout has 53,371 placed cells (36,498
from synthesis), 8,689 um2 of cells and 55.7% of the core, on the outline of
231.12 by 172.80 um. Global routing left 14 tracks over the derated
capacity, all on edges with free tracks, and the router ended with no
marker.

All layout, timing, power and logic checks passed, crossings included: the
TAP reset item that had stood open since the first run is gone with the RTL
change, so its pending row was removed.

.. list-table:: Slack by mode and corner, ps (setup / hold)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - +42.9 / +22.4
     - +209.2 / +16.0
     - +270.6 / +9.7
   * - ``shift``
     - +589.4 / +22.4
     - +625.1 / +16.0
     - +643.6 / +9.7
   * - ``mbist``
     - +42.9 / +22.4
     - +209.2 / +16.0
     - +270.6 / +9.7

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power with the sustained workload
     - 98.9 mW, 72.8 mW of it in the SRAMs (estimate)
     -
   * - Static drop, worst rail
     - 10.8 mV, 1.55%
     - 2.4%
   * - Clock skew, latency, slew
     - 26.3 ps, 313.9 ps, 30.8 ps
     - slew 60 ps at typical
   * - Port registers from the mean arrival
     - 12.1 ps
     - 5% of the period or 30 ps
   * - page_cycles
     - 539
     - 600
   * - Mutants caught
     - 96.7%, 90% in control logic
     -
   * - DRC sample, router markers
     - 0, 0
     - 0

The run ended in SIGNOFF FAIL only on the top-level testbench's overwrites
run, which the testbench commit 8501123 extended with a squash boundary at a
full pending-update table while the run was being prepared:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 608 s
           fail run/test=overwrites: BENCH FAIL fourth update after a full table,
           notification at C+9: update failed, expected squashed, never presented (edge 34506)
   FAIL  gatesim      22 of 24 items passed, 1129 s
           fail synth/test=overwrites: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
           fail final/test=overwrites: fails from seed1, seed2, seed3, ones: BENCH FAIL ...

Coverage failed for the same reason, since it needs every run to pass. The
netlists fail exactly as the RTL does, so the fault lies in the RTL's
conditional-update unit and not in the layout. The four items stand in
signoff/pending.
