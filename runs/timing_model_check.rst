Timing model check
==================

The top will time Mysid-GC through its Liberty model and LEF abstract, so we
checked that the model gives the same port slacks as the flat block.
``make model-check`` places the block's model in a wrapper netlist that has
one port for each pin, and times it with constraints of its own (``constraints/model_top.sdc``), which
put the port budgets of func on the wrapper's ports. The flat block is the final netlist with its extracted
parasitics and the func constraints. Each corner runs in a session of its own,
setup at slow and hold at fast, and the two runs are compared port by port.

The budgets count from the mean clock arrival at the port registers, so the
wrapper must know that arrival. The check takes it from the flat run at the
same corner (the reference register's early and late arrival, 260.0 and
304.1 ps for ``clk`` at slow, 156.5 and 182.7 ps at fast) and adds it to the
budgets. The model itself gives only the spread of its clock tree, 247.8 to
314.7 ps at slow and 149.0 to 187.5 ps at fast (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``), which brackets those arrivals.

Views
-----

Each corner's model is written in a session of its own from constraints
without ``set_driving_cell``. Both show in the views of this run: the
copy of the constraints in ``views/sdc`` has no driving cell, and the
clock-to-output of ``pg_tvalid`` (no input slew, least load) is 497.9 and
523.7 ps early and late at slow, against 284.8 and 297.4 ps at fast.

First run
---------

The inputs agreed within 1 ps, but the model read the outputs up to 16 ps
more optimistic than the flat block at slow (``pg_tvalid`` +16.0 ps,
``idx_req_data[48]`` +14.8 ps, ``rd_tready`` +9.4 ps) and up to 9.6 ps at
fast. The flat path of ``pg_tdata[5]`` reaches the port 496.2 ps after the
clock pin, and the model's late arc gives 473.1 ps, which is 496.2 / 1.05.
The early arc is likewise the flat value divided by 0.95. So the model's
clock-to-output arcs come without the 5% derate, while its setup and hold arcs
carry it.

The top's constraints of the check now derate the block instance's delay arcs
by 0.95 and 1.05 (``set_timing_derate -cell_delay`` on ``u_block``) and
leave its check arcs alone. The top must do the same.

========================== ================== ===============
Worst port difference (ps) Without the derate With the derate
========================== ================== ===============
slow, model optimistic     +16.0              +0.9
slow, model pessimistic    -25.1              -44.8
fast, model optimistic     +9.6               +1.6
fast, model pessimistic    -13.4              -24.0
========================== ================== ===============

Result
------

Run ``make model-check`` on the views of the final whole sign-off run's
layout (commit fdd4c88), which this record calls the reference layout (rows by port
group; the difference is model minus flat, and the range is over the ports of
the group):

================ ================ ===== ================ ================= =============== ==================
Corner and check Port group       Ports Slack, flat (ps) Slack, model (ps) Difference (ps) Range by port (ps)
================ ================ ===== ================ ================= =============== ==================
slow             West stream in   277   173.8            174.4             0.6             -0.2 to 0.8
slow             West stream out  1     180.1            164.3             -15.8           -15.8 to -15.8
slow             East stream in   1     77.9             78.7              0.8             0.8 to 0.8
slow             East stream out  262   181.7            170.7             -11.0           -11.4 to -11.0
slow             Index in         130   88.2             88.9              0.7             0.3 to 0.9
slow             Index out        130   160.3            144.5             -15.8           -38.5 to -15.6
slow             Notifications in 89    235.6            236.3             0.7             0.6 to 0.8
slow             Divider phase in 1     361.8            362.3             0.6             0.6 to 0.6
slow             AXI4-Lite in     65    765.6            766.2             0.6             0.6 to 0.6
slow             AXI4-Lite out    41    898.6            859.1             -39.5           -44.8 to -39.1
slow             Scan on clk in   15    210.5            211.1             0.6             0.6 to 0.7
slow             Scan on clk out  15    192.5            181.6             -11.0           -16.0 to -10.9
slow             Test port in     3     2893.6           2894.0            0.5             0.5 to 0.5
slow             Test port out    2     2798.3           2790.4            -7.9            -18.5 to -7.9
slow             Resets           2     579.8            823.1             243.4           133.0 to 243.4
slow             Test controls    2     none             none              none            none
fast             West stream in   277   19.4             19.5              0.2             0.1 to 1.6
fast             West stream out  1     76.0             70.0              -5.9            -5.9 to -5.9
fast             East stream in   1     27.0             27.5              0.5             0.5 to 0.5
fast             East stream out  262   36.6             25.0              -11.5           -11.7 to -8.7
fast             Index in         130   11.4             12.1              0.7             0.1 to 1.1
fast             Index out        130   31.5             25.6              -5.9            -6.3 to -5.9
fast             Notifications in 89    19.3             19.7              0.3             0.1 to 0.6
fast             Divider phase in 1     31.7             31.9              0.2             0.2 to 0.2
fast             AXI4-Lite in     65    12.7             12.8              0.2             0.1 to 0.2
fast             AXI4-Lite out    41    40.4             19.2              -21.2           -24.0 to -21.2
fast             Scan on clk in   15    13.8             14.2              0.4             0.2 to 0.4
fast             Scan on clk out  15    32.6             24.0              -8.7            -11.5 to -6.1
fast             Test port in     3     22.9             23.1              0.2             0.2 to 0.2
fast             Test port out    2     87.0             80.6              -6.5            -6.5 to -4.2
fast             Resets           2     none             none              none            none
fast             Test controls    2     none             none              none            none
================ ================ ===== ================ ================= =============== ==================

Every input agrees within 1.6 ps. Every output reads 4 to 45 ps more
pessimistic through the model. That is the flat block's clock reconvergence
credit between the launching register and the reference register of the
budget, which the model cannot give: 11.0 ps on ``pg_tdata[5]``, and 44.5 ps
on ``axil_rdata[3]``, whose register is its own reference. A top does not
get that credit either, since its registers share only its own tree with the
block's.

The resets are listed but not judged. Their bound (700 ps from ``rst_n``,
5,000 ps from ``trst_n``) leaves the clock latency out, and the model can
only express a setup arc against the clock, so it reads 243 ps and 133 ps of
extra slack at slow. The bound is met inside the block (579.8 ps of slack at
slow), and the top only has to deliver the resets.

The check fails when a port is more than 3 ps more optimistic or 50 ps more
pessimistic than the flat block, or is timed in one run only, and when a table
is missing, cut short, empty or has a line that it cannot read.
``make test-model-check`` shows it failing on each of these, and on a model
in which ``pg_tvalid`` has lost its arcs::

  model check test: optimistic failed, as it must: compare: FAIL slow: rd_tvalid is 10.6 ps more optimistic than the flat run
  model check test: no_arcs failed, as it must: compare: FAIL slow: pg_tvalid is timed in one run only (181.7 against none)
  model check test: every bad input failed the check

How far the model can be trusted
--------------------------------

With the block's delay arcs derated as above, the model is within 1.6 ps of
the flat block at every input, and never more than 0.9 ps (slow) or 1.6 ps
(fast) optimistic at any port. At outputs it is pessimistic by up to 45 ps at
slow and 24 ps at fast, worst on AXI4-Lite. The model covers func only. The
SRAMs have a typical view only, so paths through them are estimates in the
flat block and in the model alike. The typical corner, shift and mbist were
not compared.

Plain constraints
-----------------

``make sdc-check`` reads each plain SDC from ``make views`` into a fresh
session with the final netlist and compares every port's slack with the
mode's own constraints. The first plain files, one for each mode, were
written with the slow corner's reference registers. At slow all three modes
agreed exactly (0.0 ps at 965 ports), but sign-off picks its reference
registers again in each corner's session, so at fast they differed by up to
14.1 ps on the reference layout (``idx_req_data[124]``) and 15.0 ps in the
release candidate runs, where the plain file read the hold of ``scan_out[5]``
15.0 ps more optimistic than the block's own constraints. The block's own
hold margin is 10.6 ps, so a top that timed hold at fast with that file could
pass a path that fails.

``make views`` therefore writes one plain file for each mode and corner
(``mysid_gc_func_fast.sdc`` and so on), each from a session with that corner
alone, and ``make sdc-check`` compares setup and hold at every port in every
mode at the slow, typical and fast corners, within 0.5 ps. On the release
candidate layout (commit cc6f622) every comparison gave 0.0 ps:

.. code-block:: text

   compare: func fast setup: 965 ports judged, largest difference 0.0 ps
   compare: func fast hold: 963 ports judged, largest difference 0.0 ps
   compare: mbist fast hold: 963 ports judged, largest difference 0.0 ps
   compare: every port within 0.5 ps optimistic and 0.5 ps pessimistic; table in .../sdc_fast.rst

Release run
-----------

``make signoff`` runs both checks on its own layout. In the release run
(record "Release 1.0 sign-off run", commit 725a809) every port passed both.
The model table of that run (``build/mysid_gc/model_check/table.rst``, setup at
slow and hold at fast, model minus flat, with the derate):

.. code-block:: text

   ================ ================ ===== ================ ================= =============== ==================
   Corner and check Port group       Ports Slack, flat (ps) Slack, model (ps) Difference (ps) Range by port (ps)
   ================ ================ ===== ================ ================= =============== ==================
   slow             West stream in   277   191.4            192.2             0.8             0.7 to 0.8
   slow             West stream out  1     155.1            137.3             -17.8           -17.8 to -17.8
   slow             East stream in   1     106.2            107.0             0.8             0.8 to 0.8
   slow             East stream out  262   191.6            179.4             -12.3           -18.1 to -12.2
   slow             Index in         130   86.9             87.7              0.8             0.5 to 1.1
   slow             Index out        130   134.7            122.6             -12.0           -12.4 to -11.9
   slow             Notifications in 89    266.0            266.9             1.0             0.8 to 1.0
   slow             Divider phase in 1     357.9            358.6             0.8             0.8 to 0.8
   slow             AXI4-Lite in     65    773.0            773.7             0.8             0.8 to 0.8
   slow             AXI4-Lite out    41    917.1            878.7             -38.4           -43.6 to -38.2
   slow             Scan on clk in   15    185.8            186.7             0.9             0.8 to 0.9
   slow             Scan on clk out  15    192.4            174.4             -18.0           -41.5 to -12.3
   slow             Test port in     3     2874.4           2875.1            0.7             0.6 to 0.7
   slow             Test port out    2     2764.0           2755.1            -8.9            -13.9 to -8.9
   slow             Resets           2     576.1            815.0             239.0           146.3 to 239.0
   slow             Test controls    2     none             none              none            none
   fast             West stream in   277   21.3             21.4              0.1             0.1 to 0.2
   fast             West stream out  1     92.9             86.6              -6.3            -6.3 to -6.3
   fast             East stream in   1     29.5             29.6              0.1             0.1 to 0.1
   fast             East stream out  262   36.4             30.3              -6.1            -6.1 to -6.1
   fast             Index in         130   18.8             19.6              0.8             0.1 to 1.2
   fast             Index out        130   33.7             27.5              -6.1            -10.3 to -6.1
   fast             Notifications in 89    16.8             16.9              0.1             0.1 to 0.4
   fast             Divider phase in 1     28.6             28.7              0.1             0.1 to 0.1
   fast             AXI4-Lite in     65    12.7             12.8              0.1             0.1 to 0.1
   fast             AXI4-Lite out    41    39.1             19.3              -19.8           -22.6 to -19.8
   fast             Scan on clk in   15    15.0             15.2              0.2             0.1 to 0.4
   fast             Scan on clk out  15    32.8             26.8              -6.1            -10.2 to -6.1
   fast             Test port in     3     22.3             22.5              0.2             0.2 to 0.2
   fast             Test port out    2     94.0             84.0              -10.0           -10.0 to -4.9
   fast             Resets           2     none             none              none            none
   fast             Test controls    2     none             none              none            none
   ================ ================ ===== ================ ================= =============== ==================

The model is at most 1.2 ps optimistic at any port (index inputs at fast),
and up to 43.6 ps pessimistic at outputs (AXI4-Lite at slow). The resets are
listed but not judged, as above. That run still had one plain file a mode;
the files of each corner are described under Plain constraints.

Every mode and corner
---------------------

The top times the block in every mode of both grades, so the check now
covers ``func`` and ``mbist`` of both grades and ``shift``, at the slow,
typical and fast corners, setup and hold at each. That is 15 wrapper sessions
and 30 comparisons. ``constraints/model_top.sdc`` takes the mode from the
check, with the grade's period and budgets, or in ``shift`` the tester's
10 ns, 2,000 ps at every port, ``scan_en`` and ``test_mode`` at 1 and the
``axil_`` ports on ``clk``. The bounds are those above (3 ps optimistic,
50 ps pessimistic) for every comparison, and the resets stay unjudged for the
same reason.

Before we gave ``mbist`` and the 1.0625 GHz grade the functional models, we
wrote models from ``mbist_1200`` and ``func_1062`` at each corner on release
2.2's layout (``VIEW_MODE`` in ``flow/views.tcl``) and compared them with the
functional models line by line. The ``func_1062`` models were identical but
for the library name. The ``mbist_1200`` models had the same 1,937 timing
groups with the same values at every corner. Only the ``minimum_period`` of ``clk`` differed,
and that comes from register paths inside the block:

======= ============== ===============
Corner  ``func`` (ps)  ``mbist`` (ps)
======= ============== ===============
slow    808.7          806.8
typical 601.3          584.0
fast    497.7          467.6
======= ============== ===============

Shift has models of its own (``mysid_gc_shift_CORNER.lib``). Against the
functional models they differ in the recovery arcs of ``rst_n`` and
``trst_n``, by up to 4.5 ps at slow, because ``test_mode`` takes the reset
synchronizers out of the path, and in the minimum period of ``clk`` and
``tck`` and the pulse width of ``clk``. Every other port arc is the same.

``make -j4 model-check`` on release 2.2's layout (DEF 508902eb, the views
rebuilt in a build folder of its own from commit f67152a) took 31 seconds,
and 53 seconds without ``-j``. Every comparison passed:

.. code-block:: text

   ===== ===== ======= ===== ============ ====================== ======================= =============== ================== ========== ======
   Mode  Grade Corner  Check Ports judged Worst slack, flat (ps) Worst slack, model (ps) Difference (ps) Range by port (ps) Bound (ps) Result
   ===== ===== ======= ===== ============ ====================== ======================= =============== ================== ========== ======
   func  1062  slow    setup 963          86.8                   87.3                    0.5             -45.3 to 0.8       +3 / -50   pass
   func  1062  slow    hold  963          48.6                   49.0                    0.4             -44.6 to 1.8       +3 / -50   pass
   func  1062  typical setup 963          207.2                  207.6                   0.4             -32.4 to 0.5       +3 / -50   pass
   func  1062  typical hold  963          25.8                   26.0                    0.2             -31.9 to 1.7       +3 / -50   pass
   func  1062  fast    setup 963          268.1                  268.4                   0.4             -25.5 to 0.4       +3 / -50   pass
   func  1062  fast    hold  963          15.7                   15.8                    0.2             -25.1 to 1.4       +3 / -50   pass
   func  1200  slow    setup 963          26.8                   27.0                    0.2             -45.3 to 0.8       +3 / -50   pass
   func  1200  slow    hold  963          48.6                   49.0                    0.4             -44.6 to 1.8       +3 / -50   pass
   func  1200  typical setup 963          147.2                  147.6                   0.4             -32.4 to 0.5       +3 / -50   pass
   func  1200  typical hold  963          25.8                   26.0                    0.2             -31.9 to 1.7       +3 / -50   pass
   func  1200  fast    setup 963          208.1                  208.4                   0.4             -25.5 to 0.4       +3 / -50   pass
   func  1200  fast    hold  963          15.7                   15.8                    0.2             -25.1 to 1.4       +3 / -50   pass
   mbist 1062  slow    setup 963          86.8                   87.3                    0.5             -45.3 to 0.8       +3 / -50   pass
   mbist 1062  slow    hold  963          48.6                   49.0                    0.4             -44.6 to 1.8       +3 / -50   pass
   mbist 1062  typical setup 963          207.2                  207.6                   0.4             -32.4 to 0.5       +3 / -50   pass
   mbist 1062  typical hold  963          25.8                   26.0                    0.2             -31.9 to 1.7       +3 / -50   pass
   mbist 1062  fast    setup 963          268.1                  268.4                   0.4             -25.5 to 0.4       +3 / -50   pass
   mbist 1062  fast    hold  963          15.7                   15.8                    0.2             -25.1 to 1.4       +3 / -50   pass
   mbist 1200  slow    setup 963          26.8                   27.0                    0.2             -45.3 to 0.8       +3 / -50   pass
   mbist 1200  slow    hold  963          48.6                   49.0                    0.4             -44.6 to 1.8       +3 / -50   pass
   mbist 1200  typical setup 963          147.2                  147.6                   0.4             -32.4 to 0.5       +3 / -50   pass
   mbist 1200  typical hold  963          25.8                   26.0                    0.2             -31.9 to 1.7       +3 / -50   pass
   mbist 1200  fast    setup 963          208.1                  208.4                   0.4             -25.5 to 0.4       +3 / -50   pass
   mbist 1200  fast    hold  963          15.7                   15.8                    0.2             -25.1 to 1.4       +3 / -50   pass
   shift both  slow    setup 963          2826.3                 2819.6                  -6.7            -22.8 to 0.8       +3 / -50   pass
   shift both  slow    hold  963          51.8                   50.2                    -1.6            -22.3 to 1.8       +3 / -50   pass
   shift both  typical setup 963          2872.1                 2867.2                  -4.9            -26.8 to 0.5       +3 / -50   pass
   shift both  typical hold  963          28.0                   28.2                    0.2             -26.3 to 1.7       +3 / -50   pass
   shift both  fast    setup 963          2898.0                 2894.0                  -4.0            -20.3 to 0.4       +3 / -50   pass
   shift both  fast    hold  963          17.7                   17.6                    -0.1            -20.1 to 1.4       +3 / -50   pass
   ===== ===== ======= ===== ============ ====================== ======================= =============== ================== ========== ======

The most optimistic port is ``idx_rsp_data[80]`` for hold, 1.85 ps at slow,
1.67 ps at typical (1.66 ps in ``shift``) and 1.35 ps at fast; hold at slow
was not compared before. The most pessimistic ports are the AXI4-Lite outputs in
``func`` and ``mbist`` (``axil_rdata[1]``, 45.3 ps at slow), as above. In
``shift`` they count against ``clk`` and read no more than the other outputs,
up to 26.8 ps (``pg_tvalid`` at typical). The mbist rows repeat the func rows
of the same grade, since the flat block gives the same slack at every port in
both modes.

``make test-model-check`` adds three bad inputs: a shift model without the
arcs of ``scan_in[0]``, a shift model whose ``tdi`` hold arcs are 10 ps
short, and a mode that the wrapper's constraints do not know::

  model check test: shift_no_arcs failed, as it must: compare: FAIL shift both slow setup: scan_in[0] is timed in one run only (7717.9 against none)
  model check test: shift_short failed, as it must: compare: FAIL shift both slow hold: tdi is 10.5 ps more optimistic than the flat run
  model check test: capture failed, as it must: Error: model_top.sdc, 18 model_top.sdc: no mode capture

The check cannot tell a shift model from a functional one, because the only
port arcs in which they differ are those of the resets, which are not
judged.
