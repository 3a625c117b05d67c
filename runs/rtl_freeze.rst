RTL freeze
==========

The RTL is frozen at commit fdd4c88. From here an RTL change needs a reason
from a report, a review or a failing test, and the run that shows it.

The outline is fixed with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 228.96 x 177.12 um, 40,553 um2
   * - Core
     - 224.64 x 172.80 um, 38,818 um2, from (2.16, 2.16) um
   * - Utilization at the floorplan
     - 53.0% (cells at their scan twins' area, and the 11 macros)
   * - Aspect
     - 1.30 to 1, since two stacked 256x128 macros set the height
   * - ``WINDOW_DEPTH``
     - 14

The last RTL changes before the freeze each came from a run. The
full-table page close split every second output page in the sustained run
(1,041 cycles a page, now 539). The register file registers the status and
log head before its read select, after a 19 ps setup miss at placement. The
TAP reset passes two plain flip-flops after its synchronizer, after the
sign-off crossing search traced ``trst_n`` into the TAP registers. The
window depth went from 16 to 14 on the routed cell count (53,880 cells at
16).
