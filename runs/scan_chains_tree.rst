Scan chains along the clock tree
================================

Release 1.0 carried 10,566 hold-repair buffers, a fifth of its 52,928
cells, and 7,967 of them sat on shift hops. We read the hold paths of the
scan inputs before hold repair, found the cause in the order of the chains
against the clock tree, and stitched the chains again once the tree exists.
The layout of this record is commit 43baead. Its whole sign-off run (every
check but the record of figures passed, and that one failed only because
cell area and wire length moved) is the "after" column below; the "before"
column is the release 1.0 sign-off run.

Cause
-----

A shift hop is a flop's ``QN`` straight into the next flop's ``SI``. Its
hold slack is the clock-to-Q delay (about 30 ps at the fast corner) less the
scan input's hold time (about 6 ps), the 8 ps hold uncertainty, and the
derate on the two clock paths below the point where they part, since the
reconvergence credit removes the shared part only. The flow repairs to a
margin of 12 ps after the tree and 10 ps in the ECO round, so a hop needs
about 12 ps of slack before repair to get no buffer.

``make shift-hops`` reads every scan input fed straight from a flop's output
in the database after the tree and setup repair, before hold repair, and
groups these hops by how many clock nets below the common one the capture
flop sits. Slack is the worst over the corners. On the build of release 1.0
(commit 917e23c):

.. code-block:: text

   Clock nets below the common one    Hops  Mean slack  Under 0 Under 12.0  Mean skew  Mean length
   0 (same leaf net)                  3787      21.1ps        0         0      0.0ps        1.7um
   1                                   848      18.8ps        0        32     -0.0ps        3.5um
   2                                   823      14.0ps        0       473     -0.0ps        4.4um
   3                                  1429      10.1ps        1      1208     -0.2ps        4.8um
   4                                  2323       7.1ps      108      2093      0.1ps        2.4um
   5                                  2600       5.9ps      410      2222      0.1ps        3.2um
   6 or more                           820       6.1ps      167       672     -0.5ps        4.4um
   all                               12630                  686      6700                 37236um in all
   1 hops out of falling-edge flops, with half a cycle of hold slack, left out
   scan inputs not fed straight from a flop: 38 by buffer or inverter

The mean arrival difference of a hop is zero to half a picosecond in every
group, so the chains did not step from early to late branches on the
whole. What costs the slack is the derate: the deeper the two clock paths
part, the more unshared delay carries 5% each way, and 57% of the hops
parted three or more nets up, because a stripe ordered by place crosses
leaf and gate boundaries at random. A typical one, at the fast
corner:

.. code-block:: text

   Startpoint: u_ingest.slot1_data[97]   (leaf clkbuf_leaf_4__13962_, behind u_slot1_gate)
   Endpoint:   u_ingest.slot0_data[100]  (leaf clkbuf_leaf_4__13963_, behind u_slot0_gate)
      156.8 ^ slot1_data[97]/CLK           launch clock, early
      188.2 v slot1_data[97]/QN            31.4 clock to Q
      188.3 v slot0_data[100]/SI
      181.3 ^ slot0_data[100]/CLK          capture clock, late
        8.0   clock uncertainty
      -14.2   clock reconvergence pessimism
        6.0   library hold time
        7.3   slack (MET)

Both flops have the same early clock arrival, 156.8 ps, but their clock
paths part at ``clkbuf_leaf_0_clk``, above the two clock gates, and of the
24.5 ps between early launch and late capture the reconvergence credit
gives back only 14.2 ps. The hop meets hold and still gets a buffer, since 7.3 ps is under
the 12 ps margin. Before hold repair 686 hops were negative and 6,700 were
under 12 ps, and the 7,967 buffers are about 1.2 for each of those.

Fix
---

The chains are still stitched by place after global placement, so that
every later stage times and repairs them. After the clock tree and before
setup repair, ``flow/cts.tcl`` stitches them again along the tree
(``restitch_scan_chains`` in ``flow/scan.tcl``). It walks the tree depth
first from ``clk``, takes all units of a leaf net in a row, nearest first
from where the chain stands, and at each branch point takes the branches
latest clocked first, by the mean early arrival of their flops, so that a
hop between branches mostly goes into a flop clocked no later than its
source. Since the order goes by a branch's mean, single hops can still go
into a later flop, by 0.8 to 5.5 ps on average where the paths part three
or more nets up (table below).
The sequence is cut into the 15 ``clk`` chains by flop count, as before,
and chain 15 on ``tck`` is walked the same way. The rules of the first
stitching hold: a synchronizer's first stage is followed by its second,
falling-edge flops lead, and the scan ports keep their chains. The input
and output port buffers are kept and moved to the new first and last
flops; two buffers left driving nothing are removed. No RTL, constraint,
margin or derate changed.

The new order ends a chain wherever the walk of the tree reaches its flop
count, often far from the south edge. Right after the stitching, the
flow's own timing at the slow corner missed the 470 ps budget of
``scan_out[0]`` and ``scan_out[1]`` by 48 ps, on a 27 fF wire from the
last flop's output (tools/logs, ``shift_hop_path.txt``). Setup repair, which
follows, buffers those wires, and the stage ended at +31.1 ps, against
+32.3 ps in release 1.0.

The same report after the fix:

.. code-block:: text

   Clock nets below the common one    Hops  Mean slack  Under 0 Under 12.0  Mean skew  Mean length
   0 (same leaf net)                 11688      19.9ps        0         0      0.0ps        2.3um
   1                                   713      24.1ps        0         1     -0.3ps       16.3um
   2                                   145      25.5ps        0        20     -0.2ps       27.4um
   3                                    41      23.4ps        0        11      0.8ps       31.8um
   4                                    42      25.6ps        0         9      1.5ps       43.1um
   5                                    17      23.6ps        0         5      2.8ps       46.8um
   6 or more                             5      29.8ps        0         1      5.5ps       67.3um
   all                               12651                    0        47                 46879um in all
   1 hops out of falling-edge flops, with half a cycle of hold slack, left out
   scan inputs not fed straight from a flop: 17 by buffer or inverter

Hops between branches are now 963 rather than 8,843, and 47 hops are under
the margin rather than 6,700, none negative. The price is length: a hop between leaves is
16 to 67 um long, and the hops take 9.6 mm more wire.

Before and after
----------------

Hold buffers are counted by ``scripts/cell_count.py`` on the final
netlist, each by the pins at the end of its chain of hold buffers. The
script follows the SRAMs' bus pins. In release 1.0 the 653 buffers that end
at SRAM pins feed 585 of them (560 write-data bits, 21 address bits and 4
enables), and no hold buffer ends at an output port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (917e23c)
     - After (43baead)
   * - Hold buffers, on scan inputs
     - 7,967
     - 69
   * - Hold buffers, on data inputs
     - 784
     - 727
   * - Hold buffers, on SRAM pins
     - 653
     - 737
   * - Hold buffers, on other logic
     - 1,133
     - 995
   * - Hold buffers, on output ports
     - 0
     - 0
   * - Hold buffers, feeding more than one kind
     - 29
     - 3
   * - Hold buffers in all
     - 10,566
     - 2,531
   * - Cells (taps, fill and decap left out)
     - 52,928
     - 44,888
   * - Cell area
     - 8,697.6 um2
     - 8,055.2 um2
   * - Utilization after routing
     - 57.3%
     - 55.7%
   * - SLVT share
     - 2.1%
     - 3.0%
   * - Power on the sustained run, total
     - 99.39 mW
     - 98.86 mW
   * - Power, logic (total less the SRAMs)
     - 26.58 mW
     - 26.06 mW
   * - Power, SRAMs
     - 72.81 mW
     - 72.80 mW
   * - Setup, ``func`` and ``mbist``, SS / TT / FF
     - +63.7 / +211.6 / +270.0 ps
     - +64.1 / +209.3 / +269.1 ps
   * - Setup, ``shift``, SS / TT / FF
     - +582.8 / +620.9 / +640.6 ps
     - +583.7 / +621.4 / +641.0 ps
   * - Hold, ``func``, SS / TT / FF
     - +27.0 / +17.6 / +10.6 ps
     - +13.1 / +15.6 / +7.9 ps
   * - Hold, ``shift``, SS / TT / FF
     - +27.0 / +17.6 / +10.6 ps
     - +13.1 / +14.7 / +7.9 ps
   * - Hold, ``mbist``, SS / TT / FF
     - +27.0 / +17.6 / +10.6 ps
     - +13.1 / +15.6 / +10.9 ps
   * - Wire length, routed
     - 532,927 um
     - 545,372 um
   * - Vias
     - 551,686
     - 527,246
   * - Static drop at the workload's power, VDD / VSS
     - 1.38% / 1.09%
     - 1.37% / 1.10%
   * - The same at 1.25 times the power
     - 1.72% / 1.36%
     - 1.71% / 1.37%
   * - Clock skew at the slow corner, free flops / all sinks
     - 20.7 / 52.4 ps
     - 20.7 / 50.9 ps

The 8,040 cells that went are almost all hold buffers, and cell area fell
7.4%. Power fell by only 0.53 mW, 2% of the logic's share: the buffers on
shift hops toggle with their flops in functional use but drive only a scan
input, and most of the power is in the SRAMs, the flops and the clock,
which did not change. Wire length rose 2.3%, since the longer hops between
leaves outweigh the wire of the removed buffers. The worst hold is now an
SRAM address pin at the fast corner (``u_output.read_beat[1]`` into
``u_buf_even_lo`` ``addr_in[0]``, +7.9 ps), where the SRAM is clocked 45 ps
after the launching flop and has its own 50 ps hold check. At the slow and
typical corners the worst hold is now a scan input port into its chain's
new first flop (``scan_in[9]`` into ``u_update.g_tag[3].page[14]``, +13.1 ps
at SS, against +27.0 ps in release 1.0). The new first flops lie far from
the port buffers at the south edge, setup repair made the buffer a fast
one (``BUFx8`` SLVT) to drive the 30 fF wire within the port budget, and
hold repair left the path just above its margin. Starting each chain at a
flop near its scan port would avoid this.

Tried and not taken
-------------------

A variant took, among the branches within 2 ps of the latest remaining one,
the nearest first, to shorten the hops between leaves. It routed 534,743 um
(10.6 mm less) with 140 hold buffers on scan inputs and 44,955 cells, but
setup at the slow corner after the ECO was +32.7 ps in the flow's own
timing, against +56.6 ps for the layout above, on a 32-bit counter in
``gc_regs`` that has no scan hop on it. The two layouts differ from the
tree stage on, and repair and routing landed differently. In the flow's own
timing the variant gave up about 24 ps of setup (release 1.0 had +57.2 ps
there) for wire alone, so it was not taken to sign-off, and its code was not
kept.

Not checked
-----------

The hop report reads estimated wires before hold repair, not the routed
layout, and leaves out the scan inputs fed through a buffer or an inverter
(17 after the fix, 38 before), which it counts. Shift hold after the fix was
judged by the sign-off run's ``shift`` mode only, as before.
