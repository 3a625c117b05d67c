First routed layout: M9 strap spacing
=====================================

The first route of the placed block (commit 9709040, flow through detailed
routing) closed every signal violation by the router's fifth round, but 89
markers stayed to the end. All of them were spacing markers between the VDD
and VSS straps on M9, one for each pair of straps across the die:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VDD net:VSS
           bbox = (16.8200, 5.9230) - (17.7200, 172.2230) on Layer M9

The router's closing warning, with the count after six rounds, is kept with
the tools' log excerpts (Tools of the implementation flow, Log excerpts).

The grid drew the M9 straps 1.6 um wide on a 2.5 um period, so two straps
stood 0.9 um apart. The technology's spacing table asks 1.0 um between M9
wires of 1 um or more over a parallel run of 1.8 um or more. The placement
stages never routed, so nothing had read the table for the grid yet.

The straps are now 1.4 um wide and 1.1 um apart. Each 20 um bump pad still
covers four straps of its own rail, and the bump script writes the feed
points again from the new grid (200 on VDD and 192 on VSS, against 190 and
192 before, since one more strap now falls under a pad edge).

.. list-table::
   :header-rows: 1

   * - Layout
     - M9 straps
     - Router markers at the end
   * - Commit 9709040
     - 1.6 um, 0.9 um apart
     - 89, all M9 spacing between VDD and VSS
   * - Commit 073c1ec
     - 1.4 um, 1.1 um apart
     - 0

The static drop was not analysed again at placement. The sign-off analysis
on the routed layout covers it, with the M9 straps 12% narrower.
