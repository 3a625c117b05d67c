Global route: M6 over the west macro column
===========================================

The first global route held back a quarter of every layer's capacity for
detailed routing, as the platform does. It ended with 546 tracks over the
derated capacity on 541 gcell edges, 483 of them on M6:

.. code-block:: text

   M6              586912        124839           21.27%             2 /  0 / 483
   Total          4456800        933812           20.95%             4 /  2 / 546

The router found the tightest area at (39.9, 78.7) to (42.2, 80.9) um, where
the wires asked for 104% of the tracks that detailed routing can use. Its own
messages of this record stand in the tools' log excerpts (Tools of the
implementation flow, Log excerpts).

We read the congestion report by place. Nearly all of the overfull edges
are horizontal and lie over the west macros (x from 20 to 40 um, y from 40 to
120 um) and in the 4.6 um gap between the north and south ingest macros.
M1 to M4 are blocked over a macro, so M6 is the only horizontal layer there,
and the 256 bits of the west stream cross the ingest macros on it on their
way from the port slots to the parser. The grid's M6 straps already take a
third of the layer (derated capacity 68% of the original before any
adjustment), and no pin under a macro needs access room.

.. list-table::
   :header-rows: 1

   * - M6 held back
     - Tracks over the derated capacity
     - Edges
     - Detailed routing
   * - 25% (platform)
     - 546
     - 541, 483 on M6
     - 0 signal markers after 5 rounds
   * - 15%
     - 398
     - 397, 318 on M6
     - 0
   * - 15%, and 5% more in regions over the macros
     - 1776
     - 1187
     - not run
   * - 5%
     - 126 to 155
     - about 130, of 1 to 5 tracks each
     - 0

A region adjustment only takes capacity away, so the third row was a
mistake and was dropped. At 5% every remaining edge is a gcell of one to five
tracks beside the grid's via stacks, and the router reports that all of them
still have free tracks. No edge lacks tracks against the layer's
real capacity. Detailed routing then closed in five to six rounds with no
marker in every run.
