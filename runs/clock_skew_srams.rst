Clock tree: SRAM clock pins and skew
====================================

The tree builder would put the 11 SRAMs on a tree of their own, so the
first clock tree stage took their clock pins off ``clk`` before the tree and
hung each SRAM on the nearest leaf of the register tree afterwards. The tree
builder reported 20.8 ps of skew, but the clock report of the routed layout
(commit 9709040, extracted wires, one corner a session) showed far more:

.. code-block:: text

   MISS slow clk: skew 95.7 ps over 3303 flops on free branches (at most 30)
   MISS slow clk: skew 104.1 ps over all 12834 sinks, gated branches and SRAMs included (at most 80)

The late flops were the read registers of the output buffers, at 330 to
360 ps against a body of 265 to 300 ps, and the SRAMs themselves came at 300
to 368 ps. An SRAM clock pin takes 25 fF, about as much as a whole leaf of
flops, so each leaf that took an SRAM was slowed with all its flops.

Each SRAM now gets a BUFx4 of its own, 3 um out from its clock pin, fed from
the net one level above the nearest free leaf. The buffer takes the place
of a leaf buffer, so the SRAM is clocked with the flops and no leaf carries
its load. That brought the free branches to 35.8 ps at the slow corner, still
over the budget. The body of the distribution spread from 263 to 299 ps, of
which the builder's own skew was 24.2 ps, and the builder reported that it
kept back 45 ps for what repair and routing would add. With the builder's
limit at 20 ps instead of 30 it built 15.6 ps, and the routed layout met
every clock target.

.. list-table:: Clock skew of the routed layout, late arrivals, ps
   :header-rows: 1

   * - Tree
     - Corner
     - Free flops
     - All sinks
     - Mean insertion
   * - SRAMs on leaves, limit 30
     - slow
     - 95.7
     - 104.1
     - 283.8
   * -
     - fast
     - 47.0
     - 55.9
     - 169.3
   * - SRAM buffers, limit 30
     - slow
     - 35.8
     - 66.1
     - 284.1
   * -
     - fast
     - 20.8
     - 35.1
     - 169.6
   * - SRAM buffers, limit 20 (commit 4bfab90)
     - slow
     - 24.4
     - 52.9
     - 299.4
   * -
     - typical
     - 23.6
     - 39.5
     - 222.0
   * -
     - fast
     - 24.4
     - 35.9
     - 178.8

The tighter limit cost 15 ps of insertion delay at the slow corner. Setup at
the slow corner after the ECO went from +38.7 to +29.7 ps in the flow's own
timing, and hold at the fast corner from +10.1 to +7.2 ps, with 659 hold
buffers added in the ECO round. The SRAMs now sit 10 to 35 ps after the mean
of the flops.

A later SRAM clock gives the paths into the SRAM (address, write data,
enables) that much more time for setup, and takes the same amount from their
hold, since the SRAM captures later while the flops launch at the same time.
On top of the macro's own 50 ps hold check, this is why hold repair puts
buffers on the SRAM inputs. The read path pays twice: the SRAM launches its
read data later, and the flops that capture it are clocked no later, so its
setup loses the same amount and its hold gains it. An earlier text of this
record had hold into the SRAM inputs helped by the late clock, which is
wrong.

In the release 1.1 layout (record "Scan chains along the clock tree") the
SRAMs sit 27 to 39 ps after the mean of the flops at the slow corner and 13
to 24 ps after it at the fast corner, and 737 hold buffers end at SRAM pins.
