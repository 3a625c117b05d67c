Seventh whole sign-off run
==========================

This was the first ``make signoff`` from a fresh clone since its steps were
reordered: commit e6c8213, cloned into an empty folder and run with an empty
home folder and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
set. It rebuilt every stage from synthesis to GDS and the views, ran the
project's own checks (all passed) and then the sign-off command. The RTL is
that of the defined reads in the update unit (record "Defined reads in the
update unit").

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           drop/VDD 1.3763 % (at most 2.4), 9.63 mV at _56497_ (17.685, 55.89)
   FAIL  record       15 of 16 items passed
           fail setup_slack_ns: 0.032183, recorded as 0.055231 (within 0.0188)
   SIGNOFF FAIL mysid_gc (not signed off): 28 passed; failed: record

Every check of the design passed. The record check failed because the setup
slack fell from +55.2 ps in the last passing run to +32.2 ps, more than 2% of
the period below the recorded figure.

Diagnosis
---------

The worst path is now the 32-bit event counter of framing and response
errors in the register unit, a ripple of 25 gates from
``u_regs.g_counter[6].count[1]`` to ``count[30]``. It did not change with the
RTL. The flow's own summaries show where the slack went:

.. code-block:: text

   timing: global_route_repair, slow, setup 35.8 tns 0.0, hold 24.0 tns 0.0
   timing: routed, slow, setup 57.4 tns 0.0, hold 20.4 tns 0.0
   timing: eco, slow, setup 26.4 tns 0.0, hold 27.3 tns 0.0

The routed block had 57.4 ps. The ECO's setup repair found no violation but
still ran its finishing step, which sizes all cells together for slack and
area. It resized 1,707 cells (233 up, 522 down and 952 to another threshold
voltage), and that took 31 ps from the worst paths (Tools of the
implementation flow, Log excerpts). In the last passing run the
same step changed nothing, so the loss depends on where the ECO starts.

Fix
---

The ECO is meant to mend the last failing paths, not to resize the block, so
its setup repair now runs with ``-skip_last_gasp``, which leaves out that
finishing step (``flow/eco.tcl``). We first tried the router's own option
that limits the repair to steps that change a few cells at a time, rebuilt
the ECO on the same routed database with it, and timed the result with the
sign-off command's ``slack`` and ``electrical`` checks (both passed). The
standard option gave the same flow figures (slow setup +57.2 ps, hold +27.2
ps; fast setup +270.5 ps, hold +11.0 ps) and took back its one finishing
step without a change, so it replaced the other to keep the flow scripts to
OpenROAD's commands.

.. code-block:: text

   timing: eco, slow, setup 57.2 tns 0.0, hold 27.2 tns 0.0

.. list-table:: Setup and hold before and after the fix
   :header-rows: 1

   * - Figure
     - Last passing run, commit fdd4c88
     - This run
     - ECO limited to a few cells
   * - Flow, slow setup after the ECO (ps)
     - +48.4
     - +26.4
     - +57.2
   * - Sign-off setup, ``func`` and ``mbist`` at SS (ps)
     - +55.2
     - +32.2
     - +63.7
   * - Sign-off hold, FF (ps)
     - +9.6
     - +10.6
     - +10.6
   * - Worst static drop, VDD
     - 1.74%
     - 1.38%
     - not run

The other figures of this run were within the record: 52,924 placed cells,
8,690 um2 of cells, 99.3 mW on the sustained run and 539 cycles a page. The
whole sign-off run with this fix is recorded in the table of runs.

Whole run with the fix
----------------------

``make signoff`` from a fresh clone of commit 8a5b5a9, with an empty build
folder and home folder, rebuilt the block with the new ECO, passed every own
check (now also the plain SDC check, the timing model check with its test,
and the test of the depth runs) and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           drop/VDD 1.377 % (at most 2.4), 9.64 mV at _56497_ (17.685, 55.89)
   PASS  record       16 of 16 items passed
   figures: bench_page_cycles=539 synth_cells=36374 cell_area_um2=8697.6 power_mw=99.388
            setup_slack_ns=0.063672 hold_slack_ns=0.010632
   SIGNOFF PASS mysid_gc: 30 passed; not applicable: frozen, antenna, levels, faults

It placed 52,928 cells, and the mutants (29 of 30 and 19 of 20 caught) and
coverage were those of the first run.
