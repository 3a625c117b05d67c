Scan chains beside their ports
==============================

The 15 core chains are stitched again along the clock tree after the tree
stage. The walk of the tree is cut into 15 chains of equal length, and
chain i is wired to ``scan_in[i]`` and ``scan_out[i]`` wherever its cut
falls. The ports sit on the south edge, so most chains began and ended far
from them. On the 1.2 GHz build of commit 62c6607 the first flop lay 139 um
from its scan input on average (242 um at most) and the last flop 148 um
from its scan output. Every such port path is a long wire within the port
budget, and the flow drove it with SLVT buffers and inverters on 7 inputs
and 10 outputs.

All figures below are from ``make final gds`` and ``signoff run
signoff/mysid_gc_1200.toml --only slack -j 4``, one build of each commit.
Distances are Manhattan, from the port pin to the flop's origin in the final
DEF. Hold buffers are counted by ``scripts/cell_count.py`` on the final
netlist.

Synchronizer pairs at the restitch
----------------------------------

A flop whose output only feeds the next flop's data pin is kept in front of
that flop, so that no chain ends on a synchronizer's first stage. At the
restitch this rule found no pairs at all, because the first stitch had
already put a scan input on every flop output. The restitch then treated
the 107 pairs on ``clk`` and 13 on ``tck`` as single flops, and all 14 first
stages named ``first_stage`` shifted into an unrelated flop. The unit search
now leaves out loads that only the chains use (a scan input, or buffers in
front of scan inputs alone), and finds the same 107 and 13 units at both
stitches (commit 6c95fc1).

This fix has a price. Most of the pairs are pipeline copies rather than
synchronizers, and a pair whose two flops hang on different leaves adds two
hops between branches. Hold buffers on scan inputs rose from 90 to 280 (140
of them on hops inside a pair). The fix is needed all the same, since the
port flop choice below must never take a first stage as a tail, and the
first try without it did so on chain 15.

Port flops
----------

The restitch now takes the single flop nearest each ``scan_in`` port out
of the tree order and puts it at the head of that chain, and the single
flop nearest each ``scan_out`` port at its tail (``take_near_ports`` in
``flow/scan.tcl``). Chain 15 gets a tail on ``tck`` the same way, and its
falling-edge ``tdo`` flop still leads it. The rest of the sequence is cut
as before, so lengths stay 839 and 840, and the long wire out to a chain's
branches is now a shift hop, which has a whole cycle, instead of a port
path. Each chain gains at most two hops between branches.

Taking the port flops in the first stitch as well (commit ad804fb) shortened
the port paths most, but it changed the placement from the start and with it
the clock tree. That layout had 3,607 hold buffers, 510 more on other logic
than the build before it. Commit 690a96c takes the port flops at the
restitch only. Five port paths then still run through buffers that
placement had put towards the old first or last flop: ``scan_in[14]`` goes
147 um through one, and ``scan_out[0]`` to ``scan_out[3]`` run 162 to 247 um
through SLVT drivers. The table shows this as path length.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 62c6607
     - 6c95fc1
     - ad804fb
     - 690a96c
   * - Port to first flop, mean / most
     - 139.1 / 241.5 um
     - 143.6 / 241.5 um
     - 14.1 / 17.2 um
     - 14.1 / 17.2 um
   * - Last flop to port, mean / most
     - 147.9 / 219.5 um
     - 140.2 / 257.3 um
     - 12.5 / 15.4 um
     - 12.5 / 15.3 um
   * - Port path through its buffers, in / out, mean
     - 147.3 / 155.0 um
     - 151.3 / 147.6 um
     - 22.0 / 15.8 um
     - 29.6 / 68.0 um
   * - Setup, ``func``, SS / TT / FF
     - +62.6 / +169.2 / +218.8 ps
     - +53.1 / +169.6 / +219.9 ps
     - +50.5 / +156.7 / +212.9 ps
     - +51.1 / +176.9 / +225.8 ps
   * - Hold, ``func``, SS / TT / FF
     - +30.2 / +17.5 / +10.2 ps
     - +26.5 / +18.0 / +7.2 ps
     - +31.7 / +18.1 / +10.2 ps
     - +30.9 / +18.0 / +8.4 ps
   * - Setup, ``shift``, SS / TT / FF
     - +579.7 / +618.9 / +639.1 ps
     - +579.5 / +618.8 / +639.0 ps
     - +581.5 / +620.0 / +639.8 ps
     - +579.3 / +618.6 / +638.9 ps
   * - Hold, ``shift``, SS / TT / FF
     - +30.2 / +17.5 / +10.2 ps
     - +27.2 / +18.0 / +7.2 ps
     - +31.7 / +18.1 / +10.2 ps
     - +30.9 / +18.0 / +8.4 ps
   * - Worst ``scan_in`` hold, ``func``, SS / TT / FF
     - +37.0 / +30.7 / +16.6 ps
     - +26.5 / +22.6 / +16.1 ps
     - +85.1 / +49.4 / +29.4 ps
     - +44.4 / +29.2 / +19.0 ps
   * - Worst ``scan_out`` setup, ``func``, SS
     - +125.8 ps
     - +129.8 ps
     - +193.6 ps
     - +158.4 ps
   * - Hold buffers on scan inputs
     - 90
     - 280
     - 338
     - 352
   * - Hold buffers on data inputs
     - 1,211
     - 1,051
     - 884
     - 1,065
   * - Hold buffers on SRAM pins
     - 688
     - 710
     - 791
     - 714
   * - Hold buffers on output ports
     - 0
     - 0
     - 12
     - 3
   * - Hold buffers on other logic
     - 994
     - 1,002
     - 1,511
     - 1,008
   * - Hold buffers feeding more than one kind
     - 9
     - 92
     - 71
     - 99
   * - Hold buffers in all
     - 2,992
     - 3,135
     - 3,607
     - 3,241
   * - Cells
     - 45,476
     - 45,686
     - 46,149
     - 45,797
   * - Wire length, routed
     - 543,355 um
     - 547,701 um
     - 549,159 um
     - 550,664 um
   * - Vias, routed
     - 528,970
     - 533,430
     - 531,444
     - 533,356

On 6c95fc1 the worst hold at SS in both modes is a scan input port into a
far first flop, as in releases 1.1 and 1.2:

.. code-block:: text

   hold/func/SS   +26.5 ps  scan_in[9] -> u_liveness.g_entry[14].hash[17]$_DFF_P_/SI
   hold/shift/SS  +27.2 ps  scan_in[9] -> u_liveness.g_entry[14].hash[17]$_DFF_P_/SI

On 690a96c the worst hold at SS is a shift hop, and the scan ports are
well clear:

.. code-block:: text

   hold/func/SS   +30.9 ps  u_update.g_tag[12].page[4]$_DFF_P_/QN -> u_update.g_tag[14].page[4]$_DFF_P_/SI
   scan_in hold   +44.4 ps  scan_in[14] -> u_ingest.arrive_user[7]$_DFF_P_/SI
   scan_out setup +158.4 ps u_regs.axil_rdata[26]$_DFFE_PP_/QN -> scan_out[1]

A port flop is now only 10 to 20 um from its pin, so the short port path has
too little delay for hold against the tree's mean arrival, and hold repair
puts two or three buffers on each scan input. That is most of the rise from
280 to 352 hold buffers on scan inputs. SLVT drivers remain only on the four
scan outputs that still detour.
Setup at SS in ``func`` is 2 ps under 6c95fc1 and 11.5 ps under 62c6607 on
paths with no scan hop (``u_liveness.descriptor_offset[0]`` into
``u_repacker.queue_entry[0][39]``). Each commit gives a different tree and
repair from the tree stage on, and this was not traced further.

On 690a96c ``make scan-shift`` passed (every chain, SCAN PASS) and ``make
check-floorplan`` met all targets (16 chains hold all 12,669 scan flops).

Not taken and not checked
-------------------------

Matching the 15 tree segments to the port pairs by place was not built,
because the scan inputs span only 11.6 um of the edge, and so do the scan
outputs. That would save at most about 12 um on each chain. Running a segment
backwards reverses the latest-clocked-first order of its hops between
branches, and starting the walk from the south moves only the ends of the
whole walk. Neither was built. Neither would bring the middle chains, which
lie in the north half, any nearer.

The pair rule also pairs pipeline copies, which costs about 190 hold
buffers. Keeping it to flops fed from another clock or a port would cost
less, but that was not tried. The detours through old port buffers on
690a96c could be removed by taking the port path at the restitch back to
the buffer beside the pin, which was not tried either. Only the ``slack``
group of sign-off was run on each layout. Electrical checks, routing, DRC,
power and drop were not run. The first try, the port flops without the pair
fix, was built and signed off for slack. It took a synchronizer's first
stage as the tail of chain 15, so it was not kept.
