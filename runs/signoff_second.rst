Second whole sign-off run
=========================

The second whole run judged the layout of commit 4cf17eb, with the via
stacks of six rows, the tck ports counted from the tree and the interface's
constant and unread ports listed. It took 31 minutes with six cores and
recorded its figures in runs/signoff.csv. The layout has 53,880 placed
cells (37,017 from synthesis, 11,152 hold buffers, 864 clock buffers),
8,841 um2 of cells and 56.1% of the core. Global routing left 32 tracks over
the derated capacity, all on edges with free tracks, and the router ended
with no marker.

Every layout, timing and logic check passed. The DRC sample of 87 windows
found no marker outside the 13 rules that stock blocks break (43,682 there,
against 60,331 before, since the stacks now have fewer cuts), and the sdc
check passed in all three modes.

.. list-table:: Slack by mode and corner, ps (setup / hold)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - +48.1 / +21.8
     - +224.8 / +14.2
     - +277.7 / +9.9
   * - ``shift``
     - +588.6 / +21.8
     - +624.9 / +14.2
     - +642.3 / +9.9
   * - ``mbist``
     - +48.1 / +21.8
     - +224.8 / +14.2
     - +277.7 / +9.9

.. code-block:: text

   Startpoint: u_regs.g_counter[6].count[1]$_DFF_P_
   Endpoint: u_regs.g_counter[6].count[31]$_DFF_P_
                                           0.0481   slack (MET)
   Startpoint: u_liveness.g_entry[25].offset[1]$_DFF_P_
   Endpoint: u_liveness.g_entry[4].offset[1]$_DFF_P_
                                           0.0099   slack (MET)

The sign-off's clock figures were 26.7 ps of skew, 275.9 ps of latency and
32.4 ps of clock slew, with port registers within 10.0 ps of the mean
arrival. The project's own checks on the same layout passed: free-branch
skew 25.9 ps and skew over all sinks 52.8 ps at the slow corner, mean
insertion 297.4 ps, SLVT 2.3% of cells, all 16 chains flushed, no control
output unknown after reset, and each check failed on its bad input.

The run ended in SIGNOFF FAIL on these items, each now a row of
signoff/pending:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 364 s
           error run: the bench does not build: %Error: tb/mysid_gc_tb.sv:335:22:
           Reference to 'gc_victim' before declaration (IEEE 1800-2023 6.18)
   FAIL  crossings    8 of 9 items passed, 195 s
           fail reset/rst_n: trst_n to u_tap.control[0]: stage 1 of 2 (u_tap.control[0])
           must feed one flip-flop of its own clock and nothing else ...
   ERROR goals        0 of 1 items passed, 0 s
           error bench_page_cycles: this run measured no figure bench_page_cycles

coverage, mutants, gatesim, power and ir failed for the same reason as
bench. The static drop of the routed layout is therefore not yet judged
with the workload's power. At the estimated 79.5 mW of the placement stage
(SRAMs at full access, logic at 40 mW by area) it is 6.9 mV (0.98%) on VDD
and 5.6 mV (0.80%) on VSS, against 16.8 mV, by the flow's own analysis with
the bumps as the only sources.

The crossing item is not a fault of the layout. Synthesis maps the
test-mode bypass of ``u_trst_sync`` to an OA222 whose output does not depend
on ``trst_n`` while ``test_mode`` is 0, and the crossing search follows
``trst_n`` through it to the TAP registers. The RTL or synthesis must keep
that bypass in a form the search reads as held.
