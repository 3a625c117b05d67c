Static drop on the peak workload
================================

The block is fed only from the bumps over it, and its grid must hold the
specification's target of 3% static drop per rail at 1.25 times the power of
the peak workload. The peak workload is the testbench's sustained run
(``test=workload``), in which both page buffers and the index port are busy
every cycle. The figures below come from the final whole sign-off run (record
"Final whole sign-off run", SIGNOFF PASS), which judged the routed database
that ``make signoff`` built on commit 5ad18db (record "Fifth whole sign-off
run"). No new layout or analysis was made for this record.

What the sign-off analysis gives
--------------------------------

The power check simulates the workload on the final netlist with extracted
parasitics at the typical corner and gives 99.21 mW. The drop check hands
each instance's power to a static solve of each rail, fed only at the bump
feed points of ``signoff/power_sources.toml``, at 0.7 V:

.. code-block:: text

   PASS  power  total     99.21 mW on the run test=workload, mode func, corner TT
   PASS  ir     drop/VDD  1.7439 % (at most 2.4), 12.2 mV at clkbuf_0__13960_ (17.496, 80.19)
   PASS  ir     drop/VSS  1.1829 % (at most 2.4), 8.28 mV at input6486 (2.457, 111.78)
   note: static, with ideal supplies: VDD at the 190 points of power.sources; VSS at the 182 points of
         power.sources

   ir/VDD.log   Total power      : 9.92e-02 W
                Worstcase IR drop: 1.22e-02 V
                Percentage drop  : 1.74 %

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

.. list-table:: Worst static drop per rail, final whole sign-off run
   :header-rows: 1

   * - Rail
     - Worst drop at the workload's power
     - Place (um)
     - At 1.25 times the power
     - Margin to 3%
   * - VDD
     - 12.21 mV, 1.744%
     - ``clkbuf_0__13960_`` at (17.496, 80.190), west strip, beside the
       keep-out of ``u_ingest.u_buf_b_lo``
     - 15.26 mV, 2.180%
     - 0.82 points, 5.74 mV
   * - VSS
     - 8.28 mV, 1.183%
     - ``input6486`` at (2.457, 111.780), west die edge among the ``rd_``
       input buffers
     - 10.35 mV, 1.479%
     - 1.52 points, 10.65 mV

The VDD peak is local. ``clkbuf_0__13960_`` is the root buffer (BUFx12f) of
the parser's gated beat clock, placed at the east end of a row piece that
stops at the 2 um keep-out of ``u_ingest.u_buf_b_lo``. The last VDD M5 strap
on that rail is at x = 12.976 um, and the next one (x = 18.352 um) lies in
the keep-out past the row's end, so the buffer draws its current through
about 4.5 um of M1 and M2 rail. Within 2 um of it the median drop is 7.1 mV,
and 5 mV of the peak is that last stretch of rail. The VSS peak is regional.
It lies on the west die edge halfway between the two west VSS bumps (y =
63.56 and 163.56 um) and west of the first VSS M9 strap (x = 12.78 um), and
the drop within 10 um of it is 6.2 to 8.3 mV. Over the whole die the median
drop is 2.8 mV on VDD and 3.0 mV on VSS.

.. figure:: drop_map_vdd.png

   VDD drop on the peak workload, final whole sign-off run. Each square is
   the worst drop of the cell pins within 1 um, on a scale up to 16.8 mV
   (2.4%, which is 3% at 1.25 times the power). Macros are outlined in white,
   white dots are the rail's bump feed points, and the black square marks
   the worst pin. Grey areas hold no cell pin.

.. figure:: drop_map_vss.png

   VSS drop on the peak workload, drawn in the same way.

SRAM power in the analysis
--------------------------

Each SRAM instance enters the analysis with the power of its typical Liberty
view on the workload's activity, plus the specification's estimate at full
access rate (``[power.macro_mw]`` in the limits), which the command adds to
every instance of the macro. The power table of the run
(``power/instances.tsv``) holds the view's own power, and the instance powers
that the drop solve receives carry the sum (``u_update.u_table_info.u_macro``
takes 5.50 mW, 3.00 mW of its view and 2.5 mW stated).

.. list-table:: SRAM power, final whole sign-off run (estimates)
   :header-rows: 1

   * - Macro
     - Instances
     - View, each
     - Stated, each
     - Total
   * - fakeram_256x128
     - 8
     - 3.01 to 3.06 mW
     - 4.0 mW
     - 56.31 mW
   * - fakeram_256x64
     - 3
     - 3.00 to 3.03 mW
     - 2.5 mW
     - 16.53 mW
   * - All
     - 11
     - 33.35 mW
     - 39.50 mW
     - 72.85 mW of 99.21 mW

The sum equals the run's ``macro_power_mw``. The views' 33.35 mW is nearly
all internal power on the clock pins (31.53 mW, with 1.42 mW of leakage).
Since the stated figure is meant as a macro's whole power at full access,
adding it to the view's own counts part of the SRAM power twice. The drop is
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

   VDD: worst 12.21 mV (1.744%) at clkbuf_0__13960_ (17.496, 80.190) um, 2.6 um from
        u_ingest.u_buf_b_lo.u_macro, 25.5 um from a feed point; analysed at 1.00 times the workload's power
   VDD: at 1.25 times 15.26 mV (2.180%), 0.820 points under 3.0% (5.74 mV)
   VSS: worst 8.28 mV (1.183%) at input6486 (2.457, 111.780) um, 17.7 um from
        u_ingest.u_buf_a_lo.u_macro, 41.5 um from a feed point; analysed at 1.00 times the workload's power
   VSS: at 1.25 times 10.35 mV (1.479%), 1.521 points under 3.0% (10.65 mV)
   SRAM in all: views 33.35 mW + stated 39.50 mW = 72.85 mW of 99.21 mW

The maps above were made from a copy of the final whole sign-off run's
output and its DEF in the build folder, and copied to runs/. ``make signoff``
runs ``drop-maps`` on its own output after the sign-off command, so the next
whole run gives these figures afresh. ``make test-drop-map`` gives the script
a missing, an empty and a header-only VDD voltage file, and it failed on each
as it must:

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
about 23% higher (VDD 2.69% at 1.25 times the power), which was not analysed.
Dynamic drop and current density were not judged either. The sign-off run
writes each segment's current (``ir/VDD.current.csv``), but no check of ours
reads it.

Picture of the routed block
---------------------------

``runs/layout.png`` shows the whole routed block of the same run: macros with
their names, standard cells by kind, the M8 and M9 straps of both rails and
the pins by interface. It is generated by ``make picture-final``, which runs
``scripts/layout_picture.py`` on ``FINAL_DEF``, here the DEF of the final whole
sign-off run. ``runs/layout_m7.png`` still shows that layout's M7 wiring. The
picture is drawn from the DEF rather than by the GUI that ``make picture``
uses, because at 1000 pixels across the GUI's grid layers hid the cells and
its pins were too small to see.
