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
the buffer beside the pin, which the next section tries. Only the ``slack``
group of sign-off was run on each layout. Electrical checks, routing, DRC,
power and drop were not run. The first try, the port flops without the pair
fix, was built and signed off for slack. It took a synchronizer's first
stage as the tail of chain 15, so it was not kept.

Port buffers at the restitch
----------------------------

On commit e231c1e, placement had put a repair buffer on three scan output
paths, near the old last flop: ``load_slew7604`` on ``scan_out[0]``,
``load_slew7595`` on ``scan_out[1]`` and ``load_slew7596`` on
``scan_out[15]``. The restitch moved the input of each to the new last
flop, so the path ran out to the buffer and back to the pin. By the placed
positions that is about 217, 229 and 189 um, where the flops lie 11, 12 and
84 um from their pins. No scan input had a buffer beyond its own port
buffer. A fourth buffer, ``load_slew7600`` on ``scan_out[2]``, also drives
the framing logic of ``u_ingest.arrive_last`` and stays where it is.

The detours did not reach the final layout. Setup repair, which removed 462
buffers, took out all three, so the final port paths of e231c1e are the
port buffer and hold buffers only (9 to 43 um on the core inputs, 16 to
66 um on the core outputs). The long detours of commit 690a96c are gone on
this layout for that reason.

We tried cutting each port path back at the restitch itself. ``chain_head``
returned the net after the scan input's own port buffer, ``chain_tail``
returned the input of the scan output's own port buffer, and the net that
the port buffer left went to ``remove_idle_buffers``. The walk back from a
scan output still stopped at a net with functional loads. The restitch then
removed 9 buffers instead of 6 (the three above), kept ``load_slew7600``,
and wrote the same chain order file. The fast setup line of the restitch
stayed at the tree's 179.7 ps instead of falling to 160.4 ps.

Every stage after the restitch then repaired a different netlist. The final
port nets came out within 5 um of e231c1e, and the scan port slacks within
9 ps. The layout had 189 fewer hold buffers, but hold at FF from
``u_ingest.word_beat[6]`` into ``u_ingest.u_buf_a_lo.u_macro/addr_in[6]``,
already the worst at FF on e231c1e, fell from +2.8 ps to -0.1 ps:

.. code-block:: text

   fail hold/func/FF: -0.000124 ns (at least 0), u_ingest.word_beat[6]$_DFFE_PP_/QN to u_ingest.u_buf_a_lo.u_macro/addr_in[6]
   fail hold/shift/FF: -0.000124 ns (at least 0), u_ingest.word_beat[6]$_DFFE_PP_/QN to u_ingest.u_buf_a_lo.u_macro/addr_in[6]

The change gained nothing at the ports of the final layout and lost the
slack pass, so it was not committed and ``flow/scan.tcl`` stays as on
e231c1e. A rebuild of e231c1e gave the same final netlist and the same
timing lines as the first build.

.. list-table::
   :header-rows: 1

   * - Figure
     - e231c1e
     - e231c1e with the cut
   * - Buffers removed at the restitch
     - 6
     - 9
   * - ``scan_out[0]``, ``[1]``, ``[15]`` after the restitch (placed positions, through the buffer)
     - 217 / 229 / 189 um
     - 11 / 12 / 84 um
   * - Routed port nets, core inputs, mean / most
     - 30.0 / 43.2 um
     - 29.9 / 43.3 um
   * - Routed port nets, core outputs, mean / most
     - 24.0 / 65.9 um
     - 24.6 / 65.8 um
   * - Routed port nets, ``scan_in[15]`` / ``scan_out[15]``
     - 38.2 / 86.0 um
     - 38.3 / 85.3 um
   * - Worst ``scan_in`` setup, ``func``, SS / TT / FF
     - +114.8 / +209.4 / +262.3 ps
     - +105.8 / +205.5 / +258.3 ps
   * - Worst ``scan_in`` hold, ``func``, SS / TT / FF
     - +48.1 / +24.4 / +13.5 ps
     - +48.5 / +24.6 / +13.8 ps
   * - Worst ``scan_in`` hold, ``shift``, SS / TT / FF
     - +51.3 / +25.9 / +12.5 ps
     - +47.5 / +26.3 / +13.9 ps
   * - Worst ``scan_out`` setup, ``func``, SS / TT / FF
     - +196.9 / +261.3 / +297.2 ps
     - +193.7 / +260.2 / +297.0 ps
   * - Worst ``scan_out`` hold, ``func``, SS / TT / FF
     - +98.1 / +63.7 / +43.8 ps
     - +98.1 / +64.6 / +44.6 ps
   * - Worst ``scan_out`` hold, ``shift``, SS / TT / FF
     - +94.9 / +62.1 / +44.8 ps
     - +99.0 / +62.8 / +44.5 ps
   * - Setup, ``func``, SS / TT / FF
     - +23.6 / +161.0 / +222.0 ps
     - +29.5 / +172.5 / +225.0 ps
   * - Hold, ``func`` and ``shift``, SS / TT / FF
     - +31.6 / +18.9 / +2.8 ps
     - +31.4 / +18.9 / -0.1 ps
   * - Flow timing lines, restitch, fast setup
     - 160.4 ps
     - 179.7 ps
   * - Flow timing lines, eco, slow setup / fast hold
     - 18.0 / 3.2 ps
     - 24.5 / 0.5 ps
   * - Hold buffers on scan inputs / data inputs / SRAM pins
     - 227 / 1,180 / 1,426
     - 214 / 1,157 / 1,344
   * - Hold buffers on output ports / other logic / more than one kind
     - 15 / 1,601 / 136
     - 18 / 1,585 / 78
   * - Hold buffers in all
     - 4,585
     - 4,396
   * - Cells, SLVT among them
     - 46,825, 1,528
     - 46,616, 1,143
   * - ``slack`` group of sign-off
     - pass
     - fail

In shift, setup at the scan ports has nanoseconds in hand on both layouts
(about +2,870 ps from ``scan_in[15]`` and +7,780 ps into ``scan_out`` at SS).
Port net lengths are the routed length of every net from the pin to the end
flop, summed, in the final database. Both final netlists were proved
equivalent to the RTL, and ``make scan-shift`` passed on both (SCAN PASS).

Chain 15 ends on a synchronizer's first stage,
``u_tap.g_fail_sync[4].u_fail_sync.first_stage``, on e231c1e as on the
trial. Placement put
``load_slew7601`` between that flop and the inverter in front of the second
stage's data pin, and ``only_follower`` looks through one buffer or
inverter only. The restitch therefore saw the first stage as a single flop
and took it as the ``tck`` flop nearest ``scan_out[15]``, so its output
now also reaches that port. This was not changed here, since the chain
order was to stay as it is. The 1.0625 GHz sign-off run of c3c2452 then
failed ``crossings`` on it::

    fail synchroniser/u_mbist.mbist_done: u_mbist.mbist_fail[4] to u_tap.g_fail_sync[4].u_fail_sync.first_stage: stage 1 of 2 (u_tap.g_fail_sync[4].u_fail_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[15], u_tap.g_fail_sync[4].u_fail_sync.data_out

Commit f34347d mends the pair search: a follower may sit behind up to two
buffers or inverters and behind nothing else (before, any cell with one
output passed, so two flops feeding one gate could both claim the flop
behind it), a scan output's port path does not count as a functional load,
and no flop is claimed twice. No chain of the layout of f34347d ends on a
first stage.

Only the ``slack`` group of sign-off was run, on the 1.2 GHz configuration
alone. The path lengths right after the restitch are Manhattan estimates
from placed positions, since that database is not written. Electrical
checks, routing, DRC, power and drop were not run, and neither was a second
build of the trial.
