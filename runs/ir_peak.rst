Static drop on the peak workload
================================

The block is fed only from the bumps over it, and its grid must hold the
specification's target of 3% static drop per rail at 1.25 times the power of
the peak workload. The peak workload is the testbench's sustained run
(``test=workload``), in which both page buffers and the index port are busy
every cycle. The figures below come from the release 1.0 sign-off run
(record "Release 1.0 sign-off run", SIGNOFF PASS), which is ``make signoff``
with the release flag from a fresh clone of commit 725a809, so it built its
own routed database. No new layout or analysis was made for this record.

What the sign-off analysis gives
--------------------------------

The power check simulates the workload on the final netlist with extracted
parasitics at the typical corner and gives 99.39 mW. The drop check hands
each instance's power to a static solve of each rail, fed only at the bump
feed points of ``signoff/power_sources.toml``, at 0.7 V:

.. code-block:: text

   PASS  power  total     99.39 mW on the run test=workload, mode func, corner TT
   PASS  ir     drop/VDD  1.377 % (at most 2.4), 9.64 mV at _56497_ (17.685, 55.89)
   PASS  ir     drop/VSS  1.0896 % (at most 2.4), 7.63 mV at clkbuf_leaf_18_clk (39.474, 117.18)
   note: static, with ideal supplies: VDD at the 190 points of power.sources; VSS at the 182 points of
         power.sources

   ir/VDD.log   Total power      : 9.94e-02 W
                Worstcase IR drop: 9.64e-03 V
                Percentage drop  : 1.38 %

The solve runs at the workload's own power. The total in the drop logs equals
the power check's figure, so the command applies no factor of 1.25. Its limit
of 2.4% is the specification's 3% divided by 1.25 (Mysid-GC specification,
Drop budget). Static drop is linear in current, so a drop within 2.4% at the
workload's power is within 3% at 1.25 times that power. The limit keeps no
share back for another level. The bumps feed the block directly and no grid
of the top lies between them, so the whole 3% is the block's, counted from
the bump pads to the cells (Mysid-GC integration notes, Power and bumps).

Results
-------

We scale the sign-off figures by 1.25 and compare them with 3% of 0.7 V
(21.0 mV).

.. list-table:: Worst static drop per rail, release 1.0 sign-off run
   :header-rows: 1

   * - Rail
     - Worst drop at the workload's power
     - Place (um)
     - At 1.25 times the power
     - Margin to 3%
   * - VDD
     - 9.64 mV, 1.377%
     - ``_56497_`` at (17.685, 55.890), west strip, beside the keep-out
       of ``u_ingest.u_buf_b_lo``
     - 12.05 mV, 1.721%
     - 1.28 points, 8.95 mV
   * - VSS
     - 7.63 mV, 1.090%
     - ``clkbuf_leaf_18_clk`` at (39.474, 117.180), beside the east
       keep-out of ``u_ingest.u_buf_a_lo``
     - 9.53 mV, 1.362%
     - 1.64 points, 11.47 mV

Both peaks sit at the end of a row piece that stops at a macro's 2 um
keep-out. The rail's M5 strap on the macro's side lies in the keep-out, so
the cells at the row end draw their current along the M1 and M2 rails from
the next strap that has a via stack down to the row.

``_56497_`` is an XNOR2x2 in the parser's CRC32C tree, two levels after
``beat_data`` and six before ``crc_state[28]``. It stands at the east end of
the row piece from x = 2.16 to 18.09 um, against the keep-out of
``u_ingest.u_buf_b_lo``. The last VDD M5 strap on that rail is at x = 12.976
um, and the next one (x = 18.352 um) lies in the keep-out, so the last 4.7 um
of rail feed the cells at the row end. The XNOR itself draws only 1.2 uW.
Most of the 31 uW on that stretch goes to two clock buffers in the rows on
either side of the rail, the BUFx12f leaf buffer ``clkbuf_leaf_170_clk`` of
the core clock (14 uW) and the BUFx6f leaf buffer ``clkbuf_leaf_9__13961_``
of the clock from ``u_parser.u_next_gate`` (6.3 uW). Along the rail the drop
rises from about 7.0 mV at the via stack to 9.64 mV at the row end, and the
slew buffer ``load_slew7038`` next to the XNOR shows the same 9.64 mV. The
rest is regional. The west strip between the die edge and
``u_ingest.u_buf_b_lo`` has no VDD bump near this height, since the west bump
at y = 63.56 um is a VSS bump, and the nearest VDD bump is 42 um away at
(14.48, 13.56). Within 2 um of the peak the median drop is 7.7 mV, and within
10 um it runs from 4.4 to 9.6 mV.

``clkbuf_leaf_18_clk`` is a BUFx12f leaf buffer of the core clock tree, which
drives ``clkbuf_5_0__f_clk`` and three clock gates of the liveness unit. It
stands at the west end of the row piece from x = 38.88 to 54.81 um, against
the east keep-out of ``u_ingest.u_buf_a_lo``. The VSS M5 strap at x = 37.168
um lies in the keep-out, and the first via stack on that rail is at x =
42.544 um. The 3.1 um of rail between them carry 28 uW, the buffer's 16 uW
and four flops of ``u_ingest.u_buf_a_lo.read_data`` at 3 uW each, and the drop
rises from 5.0 mV at the via stack to 7.63 mV at the buffer. This peak is
mostly local. The nearest VSS bump is 25 um away at (64.48, 113.56), the
median drop within 2 um is 5.3 mV and within 10 um 4.4 mV. Over the whole die
the median drop is 2.9 mV on VDD and 3.1 mV on VSS.

.. figure:: drop_map_vdd.png

   VDD drop on the peak workload, release 1.0 sign-off run. Each square is
   the worst drop of the cell pins within 1 um, on a scale up to 16.8 mV
   (2.4%, which is 3% at 1.25 times the power). Macros are outlined in white,
   white dots are the rail's bump feed points, and the black square marks
   the worst pin. Grey areas hold no cell pin.

.. figure:: drop_map_vss.png

   VSS drop on the peak workload, drawn in the same way.

Against the final whole sign-off run
------------------------------------

.. list-table:: Worst static drop, final whole sign-off run and release 1.0 sign-off run
   :header-rows: 1

   * - Figure
     - Final whole sign-off run
     - Release 1.0 sign-off run
   * - Power of the workload
     - 99.21 mW
     - 99.39 mW
   * - VDD worst
     - 12.21 mV, 1.744% at ``clkbuf_0__13960_``
     - 9.64 mV, 1.377% at ``_56497_``
   * - VSS worst
     - 8.28 mV, 1.183% at ``input6486``
     - 7.63 mV, 1.090% at ``clkbuf_leaf_18_clk``
   * - Die-wide median, VDD and VSS
     - 2.8 mV and 3.0 mV
     - 2.9 mV and 3.1 mV

The two DEFs have the same power grid, rows, macro places and feed points.
The standard cells were placed afresh, because the netlist changed in between
(the update unit's padded reads, 36,374 cells from synthesis against 36,520,
and the ECO's setup repair without its finishing step). The cells' power
also moved within the west strip. Between the die edge and the two west
macros, the cells from y = 40 to 90 um draw 2.90 mW against 2.62 mW before,
and those from y = 90 to 135 um draw 2.01 mW against 2.48 mW.

The VDD figure fell because the root buffer of the parser's beat clock moved.
In the earlier layout ``clkbuf_0__13960_`` (BUFx12f, 26 uW) stood at the very
end of a row piece west of ``u_ingest.u_buf_b_lo`` at (17.496, 80.190), 4.5 um
past the last VDD via stack, and 5 mV of its 12.21 mV came from that stretch
of rail. In the release layout it stands at (40.338, 82.350), east of the
macro and 1.0 um from a VDD via stack, draws 13 uW and shows 5.4 mV. The spot
where it stood now shows 7.3 mV. The new VDD peak lies in the busier southern
half of the strip, where the same spot gave 7.04 mV in the earlier run.

The old VSS peak was regional, on the west die edge halfway between the two
west VSS bumps. With less power in that part of the strip, the same spot
gives 6.96 mV in the release run (``hold8678`` at exactly the old
coordinates). The row end of the new VSS peak held a BUFx12f leaf buffer of
the core clock in the earlier layout too (``clkbuf_leaf_20_clk``, 13.6 uW, at
the same place), but the stretch of rail carried 18 uW, the drop rose 1.5 mV
along it and the buffer showed 6.41 mV. We did not solve the grid with each
change alone, so the share of each in the moves is not measured.

SRAM power in the analysis
--------------------------

Each SRAM instance enters the analysis with the power of its typical Liberty
view on the workload's activity, plus the specification's estimate at full
access rate (``[power.macro_mw]`` in the limits), which the command adds to
every instance of the macro. The power table of the run
(``power/instances.tsv``) holds the view's own power, and the instance powers
that the drop solve receives carry the sum (``u_update.u_table_info.u_macro``
takes 5.50 mW, 3.00 mW of its view and 2.5 mW stated).

.. list-table:: SRAM power, release 1.0 sign-off run (estimates)
   :header-rows: 1

   * - Macro
     - Instances
     - View, each
     - Stated, each
     - Total
   * - fakeram_256x128
     - 8
     - 3.01 to 3.07 mW
     - 4.0 mW
     - 56.27 mW
   * - fakeram_256x64
     - 3
     - 3.00 to 3.03 mW
     - 2.5 mW
     - 16.54 mW
   * - All
     - 11
     - 33.31 mW
     - 39.50 mW
     - 72.81 mW of 99.39 mW

The sum equals the run's ``macro_power_mw``. The views' 33.31 mW is nearly
all internal power (31.53 mW, with 1.42 mW of leakage). Since the stated
figure is meant as a macro's whole power at full access, adding it to the
view's own counts part of the SRAM power twice. The drop is
therefore pessimistic: with the stated figures alone the SRAMs would take
39.5 mW and the block about 66 mW. Both parts rest on typical-only views and
stated powers, so every figure in this record is an estimate.

Making the figures
------------------

``make drop-maps SIGNOFF_OUT=DIR`` runs ``scripts/drop_map.py`` on a sign-off
run's output folder and on the DEF that the run read (``FINAL_DEF``, checked
against the run's own record of its inputs). It draws both maps into
``$(BUILD)/drop_maps`` and prints the figures of this record:

.. code-block:: text

   run build/signoff/mysid_gc: PASS, 99.39 mW on the workload, supply 0.7 V
   VDD: worst 9.64 mV (1.377%) at _56497_ (17.685, 55.890) um, 2.5 um from
        u_ingest.u_buf_b_lo.u_macro, 34.4 um from a feed point; analysed at 1.00 times the workload's power
   VDD: at 1.25 times 12.05 mV (1.721%), 1.279 points under 3.0% (8.95 mV)
   VSS: worst 7.63 mV (1.090%) at clkbuf_leaf_18_clk (39.474, 117.180) um, 2.6 um from
        u_ingest.u_buf_a_lo.u_macro, 18.3 um from a feed point; analysed at 1.00 times the workload's power
   VSS: at 1.25 times 9.53 mV (1.362%), 1.638 points under 3.0% (11.47 mV)
   SRAM in all: views 33.31 mW + stated 39.50 mW = 72.81 mW of 99.39 mW

``make signoff`` runs ``drop-maps`` on its own output after the sign-off
command, and the maps above are the ones that the release 1.0 sign-off run
drew, copied to runs/. In the same run ``make test-drop-map`` gave the
script a missing, an empty and a header-only VDD voltage file, and it failed
on each as it must:

.. code-block:: text

   drop map test: the missing case fails as it must (drop_map: .../missing/ir/VDD.voltage.csv is missing)
   drop map test: the empty case fails as it must (drop_map: .../empty/ir/VDD.voltage.csv is empty)
   drop map test: the header case fails as it must (drop_map: .../header/ir/VDD.voltage.csv has no voltages)

What was not checked
--------------------

The figures at 1.25 times the power are scaled, not solved. The scaling is
exact for this analysis, whose grid resistances and feed points are fixed and
whose cell currents are each cell's power over 0.7 V. The analysis runs at the
typical corner's 0.7 V. At the 0.63 V of the slow corner the same power would
draw 11% more current, and the drop as a share of the lower supply would be
about 23% higher (VDD 2.13% at 1.25 times the power), which was not analysed.
Dynamic drop and current density were not judged either. The sign-off run
writes each segment's current (``ir/VDD.current.csv``), but no check of ours
reads it.

Picture of the routed block
---------------------------

``runs/layout.png`` shows the whole routed block of the same run: macros with
their names, standard cells by kind, the M8 and M9 straps of both rails and
the pins by interface. It is generated by ``make picture-final``, which runs
``scripts/layout_picture.py`` on ``FINAL_DEF``, here the DEF that the release
1.0 sign-off run built and judged. ``runs/layout_m7.png`` is older and shows
the M7 wiring of the final whole sign-off run's layout. The picture is drawn
from the DEF rather than by the GUI that ``make picture`` uses, because at
1000 pixels across the GUI's grid layers hid the cells and its pins were too
small to see.
