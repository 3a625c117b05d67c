First whole sign-off run
========================

The first whole run of ``signoff run signoff/mysid_gc.toml`` judged the
layout of commit 4bfab90: the full flow from synthesis through the ECO
round, 54,306 placed cells (37,017 from synthesis, 11,577 hold buffers, 864
clock buffers), 8,888 um2 of cells and 56.2% of the core with taps and
macros. It took 31 minutes with six cores and ended in SIGNOFF FAIL.

.. figure:: layout_m7.png

   M7 wiring of the routed block, with the macros. Every third M7 track is
   left to the controller's buses, and M7 carries no supply.

Timing passed in all three modes at all three corners, with extracted
wires. The worst setup path is the carry of a 32-bit event counter in the
register file, and the worst hold path a scan shift between two repacker
queue flops at the fast corner:

.. code-block:: text

   Startpoint: u_regs.g_counter[6].count[1]$_DFF_P_
   Endpoint: u_regs.g_counter[6].count[31]$_DFF_P_
                                           0.0369   slack (MET)
   Startpoint: u_repacker.queue_entry[1][32]$_DFFE_PP_
   Endpoint: u_repacker.queue_entry[1][33]$_DFFE_PP_
                                           0.0104   slack (MET)

.. list-table:: Slack by mode and corner, ps (setup / hold)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - +36.9 / +24.0
     - +188.0 / +14.0
     - +260.8 / +7.8
   * - ``shift``
     - +588.8 / +24.0
     - +625.0 / +15.3
     - +642.5 / +8.0
   * - ``mbist``
     - +36.9 / +24.0
     - +188.0 / +14.0
     - +260.8 / +7.8

The sign-off's clock figures were 25.0 ps of skew, 277.6 ps of latency and
33.4 ps of clock slew, and port registers lay within 10.3 ps of the mean
arrival. Placement, grid, routing (no marker, no open or short), LVS,
equivalence with the synthesized netlist and the RTL, electrical limits and
the constraint checks passed.

What failed, and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause
     - Action
   * - drc
     - ``rule/M6.W.2: 625 of 'Max. vertical width of M6 : 640nm'``
     - The via stacks from M5 to M8 took 20 rows of cuts under the 1.6 um
       M8 straps, so their M6 pads were 1.57 um tall
     - Six rows at most (commit 8fd43db), pads of 0.45 um
   * - sdc
     - ``output_delay/func: scan_out[15], tdo: [0.1402, 2.14] ns against
       the mean clock arrival``
     - The tck ports were constrained against the tck source, so their
       minimum output delay stood 140 ps above the mean arrival of the tck
       tree
     - The tck ports count from ``at_mean_arrival tck`` (commit 34b4539)
   * - structure
     - 4 constant outputs, 65 unread inputs
     - Always-OKAY responses, address bits 1 and 0, write data above bit 2
       and strobes above byte 0, and response bits 127 to 99, all as the
       interface defines them
     - Listed under ``[[allow]]`` with those reasons (commit 4cf17eb)
   * - crossings
     - ``unlisted/func: u_tap.u_trst_sync.second_stage (tck) to
       u_mbist.u_start_sync.first_stage (clk)``
     - The synchronized TAP reset is ANDed into the SELECT and START
       levels before their synchronizers, which the configuration did not
       list
     - Listed as a reset crossing in ``func`` and ``mbist``
   * - crossings
     - ``reset/rst_n: trst_n to u_tap.control[0]: stage 1 of 2 ... feeds
       u_mbist.u_select_sync.first_stage`` and 44 more TAP registers
     - Synthesis maps the test-mode bypass of ``u_trst_sync`` to an OA222
       whose output does not depend on ``trst_n`` while ``test_mode`` is 0,
       but the crossing search traces ``trst_n`` through it to the TAP
       registers
     - Open, in signoff/pending
   * - bench, coverage, mutants, gatesim, power, ir, goals
     - ``the bench does not build: %Error: tb/mysid_gc_tb.sv:328:22:
       Reference to 'gc_victim' before declaration``
     - The top-level testbench was being edited during the run
     - Open, in signoff/pending. Without the workload run there is no
       power figure and no drop analysis on the routed layout
   * - record
     - ``runs/signoff.csv has no row for mysid_gc``
     - First run
     - The next whole run records its figures

The DRC sample covered 87 of the die's 432 windows, and 60,331 markers lay
in the 13 rules that stock blocks also break.
