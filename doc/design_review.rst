Design review
=============

The plan was read before design work against the hand-off sheet alone,
apart from its writing. Each finding below is a failing case worked through
in that reading. A second set of cases (S1 to S5)
came from a later reading of the plan against the hand-off sheet. Cases F1 and F2 were found later by runs, and their fixes changed the plan,
so they are listed here with the same columns. Cases V1 to V6 came from the
mutant draw and the coverage of the sign-off runs after RTL freeze. They
changed no RTL, and their fix is a test, or the reason why no test can see
the change. Cases C1 to C7 came from a reading of the landed design, its
first rebuild from a clean checkout and the checks of its hand-off views.
Cases D1 to D3 came from a reading of release 1.0 and its records. Cases E1
to E9 came from a reading of register revision 2 and its ECO plan before the
layout work, made apart from the change. The ECO's build, and the make
targets that these cases name, are those of release 1.2 (commit c32f5bf);
release 2.0 builds revision 2 from ``rtl/`` itself. Cases G1 to G8 came from a
reading of the plan for the 1.2 GHz grade (Mysid-GC specification, Budgets)
with the hand-off sheet and the grade's limits, made apart from the plan and
after the first layout at 833 ps. Cases H1 to H7 came from a reading of the
plan for spare cells and revision fields (Mysid-GC specification, Spare
cells and revision fields) with the hand-off sheet, made apart from the plan
while its first layout was built. Cases I1 to I10 came from a reading of the
plan for power recovery (Mysid-GC specification, Power recovery) and of its
first stage script with the hand-off sheet, made apart from the plan before
the first routed result. Cases J1 to J6 came from a reading of release 2.2 as
the hand-off to chip integration, made apart from the work; they are mended
in release 2.3. Cases K1 and K2 are the two failures that release 2.3's new
tests found, and cases K3 to K7 came from a reading of the plan for release
2.4's metal-only fix, made apart from the plan. The checks that cases E, J
and K name are those of their own releases: the base digest check and
sign-off's ``frozen`` table and cell and net goals are those of releases 2.2
to 2.4, and the fix stage's targets those of release 2.4 (commit fa38fb4).
Release 2.5 keeps ``make tap-glitch``, ``make fix-tree``, ``make new-wires``,
``make change-list`` and ``make unchanged-views``, the last three on the
power recovery of its own build. Cases L1
and L2 are the two faults of release 2.4 that release 2.5 mends, and cases
L3 to L5 came from a reading of that change, made apart from it.
The last column
names the testbench run (``+test=NAME``) or the flow run that covers the
case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - All-live records of 40 bytes give more than 256 relocations to one
       output page. The pending-update table fills at relocation 256, the page
       never closes, no confirm comes and the block hangs.
     - A page closes, padded, at 256 records or when the next record does
       not fit. So one page never fills the table, a full table always holds
       entries of a closed page, and the repacker's wait for space ends with
       that page's confirm.
     - ``small_records``
   * - R2
     - high
     - With 4 KiB records and a back end that holds 17 pages unconfirmed, the
       4-bit tag repeats and one confirm releases two pages.
     - A page is not opened while its tag is in use. A confirm for a tag
       with no closed page waiting is ignored and counted.
     - ``held_confirms``
   * - R3
     - high
     - Descriptors must last until the repacker reads the half. Reading the
       FIFO twice costs three single-port accesses a record, and 28-byte
       records fill 256 entries before a half fills. The record's own key
       hash was stored nowhere.
     - Two descriptors per 64-bit word (512 records, one access a record).
       Liveness keeps lookups in its own flip-flop queue with the key hash
       and offset, and writes a 512-entry verdict queue.
     - ``workload``, ``small_records``
   * - R4
     - high
     - Victims at 20% live: one output page gathers relocations from six
       victims. A victim slot held until the confirm stalls ingest, and early
       reuse gives a compare-and-swap the wrong old page.
     - Each table entry carries the full victim page number and the length.
       Descriptors keep only one bit for the two victim pages in the buffer.
     - ``sparse``
   * - R5
     - high
     - An update held at the index port by back-pressure when its key is
       overwritten cannot be withdrawn. Two notifications for one key logged
       one dead copy twice, and no length was kept for the log.
     - The held request is compared with the window and its response
       ignored. Squashed entries are masked. Each new copy is logged dead
       once. Table and window carry the length. The message and pipeline
       models settle the rules.
     - ``overwrites``, protocol models
   * - R6
     - high
     - A reset released inside the synchronizer's capture window puts
       ``clk_lite`` on odd or even edges, so the AXI4-Lite path has 163 ps
       and a write can act twice.
     - ``clk_lite`` takes its phase from ``lite_phase`` and does not depend
       on ``rst_n``. Register file, counters and log stay on ``clk``, and
       every strobe between the clocks is qualified by the phase.
     - ``registers``, ``core_reset``
   * - R7
     - high
     - ``rst_n`` alone with 24 requests outstanding: the index engine answers
       after release, and a new record pairs with a stale answer.
     - The neighbours drop this block's outstanding requests and unconfirmed
       pages while ``rst_n`` is low. The integration notes state it, and the
       testbench's neighbour models follow it.
     - ``core_reset``
   * - R8
     - high
     - Choosing the window depth by area alone (8 or 11 entries) gives 605
       or about 850 cycles a page.
     - ``WINDOW_DEPTH`` is chosen within 14 to 32, nearest 50,000 cells.
       The routed block has about 53,000 cells at 14 entries, so the depth
       is 14 and the planned size is corrected instead.
     - ``workload`` (538 cycles at 14 entries, 910 at 8 and 538 at 16 by
       ``make throughput``); the update unit's bench measures 531 cycles at
       14 to 32 entries and 934 at 8
   * - R9
     - medium
     - A host write while the relocation waits in the table makes the later
       compare-and-swap fail, and the new copy was neither indexed nor logged.
     - Every failed compare-and-swap logs the new copy dead, as a squash
       does.
     - ``overwrites``
   * - R10
     - medium
     - Bumps from (25, 25) um leave three rows on a 172 um die and feed the
       top 47 um from one side.
     - The bump array is centred with as many rows and columns as fit.
     - Drop analysis at placement
   * - R11
     - medium
     - Hold buffers on the SRAM inputs and scan paths use up the buffer
       budget before any repair.
     - 14,000 cells for buffers, and pin channels sized for them.
     - Cell count at placement
   * - R12
     - low
     - The cycle budget left out skew and the scan flip-flop's output
       inverter, so the aligner followed by the CRC tree had no margin.
     - Budget corrected, and a register stage between aligner and CRC tree.
     - Placed timing at the slow corner
   * - S1
     - high
     - With ``tck`` stopped and ``trst_n`` low, the TAP registers keep their
       power-up value. A random ``SELECT`` crosses to ``clk`` and takes all
       11 memories onto the BIST port in normal use.
     - ``SELECT`` and ``START`` are ANDed with the TAP reset synchronizer's
       output, which clears without ``tck``, before they cross to ``clk``.
     - ``mbist_fault``
   * - S2
     - high
     - An output page closes only when another live record arrives, so the
       last page of a collection hangs. An exactly full page confirmed
       before the next record was ignored.
     - A page also closes when its last beat is written, and on
       ``CTRL.FLUSH``, which sends the partial page once all pages taken are
       copied.
     - ``flush``
   * - S3
     - high
     - After a core reset in mid-page the read path goes on at beat 200,
       which the block takes as beat 0, so live records are judged dead. An
       AXI4-Lite read in flight never completes.
     - The read path restarts its page at beat 0 and the AXI4-Lite master
       abandons its access whenever ``rst_n`` is asserted. The interface
       document states both.
     - ``core_reset``
   * - S4
     - high
     - The asynchronous assertion of the reset reaches synchronous reset
       inputs untimed, so a presented compare-and-swap can be half cleared.
     - The synchronizer feeds two plain flip-flops, and every other register
       resets from the second, so assertion is synchronous and timed like
       any other path.
     - ``reset_random``, timing sign-off
   * - S5
     - medium
     - The dead-copy log can overflow, and the plan did not say whether it
       drops or stalls.
     - Sixteen entries. A dead update keeps its window entry until it is
       logged, so the window fills and issue stops. Nothing is dropped.
     - ``overwrites``
   * - F1
     - high
     - In the sustained run the pending-update table stays full. Each confirm
       freed a few entries, and the rule that closed the open page whenever
       the table was full closed every second output page after four
       records, giving 1,041 cycles a page.
     - The full-table close is dropped. The 256-record close already keeps
       one page from filling the table, so a full table always holds
       entries of a closed page and the wait ends.
     - ``workload``, ``small_records``
   * - F2
     - medium
     - The TAP reset synchronizer clears in the middle of a cycle, and its
       output reached the synchronous resets of the TAP registers untimed,
       the hazard of S4 on ``tck``.
     - Two plain flip-flops follow the synchronizer, as for the core reset.
       ``SELECT`` and ``START`` still fall at once with the synchronizer
       output.
     - ``mbist_fault``, crossing sign-off
   * - V1
     - low
     - Mutant 8 of the draw, ``descriptor_live`` of an end marker taken from
       the verdict queue instead of 0, survives every run.
     - None. The repacker reads the live bit only with the end bit clear,
       so no port can see it (Surviving mutants and coverage, Mutant 8).
     - argument in Surviving mutants and coverage
   * - V2
     - low
     - Mutant 104, an end marker taken while the release of half A of the
       victim page before still waits, would merge two releases of half A.
       It survives every run.
     - None. Beat 0 of the next victim page waits for that release, so the
       state is never reached (Surviving mutants and coverage, Mutant 104).
     - argument in Surviving mutants and coverage
   * - V3
     - low
     - Mutant 110, ``lane_next`` at an exactly full page end kept at
       ``lane`` instead of 0, survives every run.
     - None. ``lane`` is already 0 there (Surviving mutants and coverage,
       Mutant 110). The two cycles that the whole branch saves are checked
       by the west stream of the dead pages.
     - ``sparse``, argument in Surviving mutants and coverage
   * - V4
     - low
     - No run sent a header in the page's last beat that runs past the page
       end, so the parser never left a page whose last beat it had already
       taken out of its queue.
     - The errors run sends a page whose last header starts 28 bytes before
       the end and runs past it.
     - ``errors``
   * - V5
     - medium
     - No run freed the head page of the pending-update table in the cycle
       in which the next page closes, where the next page's end must come
       from the close and not from its tag's old end.
     - The flush run releases a held confirm at nine offsets around a
       flush, and one of them meets the close.
     - ``flush``
   * - V6
     - low
     - No run took the bypass of the reset synchronizers in test mode,
       whose release timing the specification states.
     - The reset_random run resets the core once in test mode and checks
       that the core leaves reset two edges earlier.
     - ``reset_random``
   * - C1
     - medium
     - A two-bit pointer of the three-entry issue queue, or a four-bit
       pointer of the 14-slot window, can name an entry that does not exist.
       Simulation gives x there and synthesis any value, and the equivalence
       check in CI let any netlist value pass at such an x.
     - The update unit reads the queue head and the slots through views
       padded with zero entries, and asserts that the pointers never select
       them. The equivalence check leaves every x of the reference free.
     - ``make equiv`` in CI, the update unit's bench, record "Defined reads
       in the update unit"
   * - C2
     - low
     - CI named the layout, synthesis and equivalence tools outside the
       tool folder, so a change of tools would touch CI.
     - The presence check is a make target of the tool commands' include,
       which CI calls.
     - CI
   * - C3
     - medium
     - The first ``make signoff`` from a clean checkout lost 31 ps of setup
       in the ECO, whose setup repair resized 1,707 cells on paths that met,
       and failed the record of setup slack (+32.2 ps against +55.2 ps).
     - The ECO's setup repair leaves out its finishing step. Setup is +63.7
       ps.
     - ``make signoff``, record "Seventh whole sign-off run"
   * - C4
     - low
     - The sustained run printed ``page_cycles`` half a cycle high: it added
       0.5 before a cast that itself rounds, so 538.0 printed as 539.
     - The mean is rounded once.
     - ``workload``
   * - C5
     - low
     - The plan took 27 cycles for an update's slot time. A trace of the
       sustained run shows 28, so 8 window entries give 910 cycles a page,
       not the hand-off sheet's 800.
     - The specification gives the 28 cycles and the figures at 8, 14 and 16
       entries. The depth stays at 14.
     - ``make throughput``, record "Window depth and page_cycles"
   * - C6
     - medium
     - The block's Liberty model gives clock-to-output arcs without the 5%
       derate, so a top read the block's outputs up to 16 ps optimistic.
     - The integration notes require the top to derate the block instance's
       delay arcs. The model check applies that derate and finds the model
       at most 1.6 ps optimistic on the layout of commit fdd4c88, 1.2 ps
       in the release 1.0 run and 1.4 ps in the release 1.1 run.
     - ``make model-check``, record "Timing model check"
   * - C7
     - medium
     - The plain SDC files were written with the slow corner's reference
       registers. At the fast corner they read the hold of ``scan_out[5]``
       15 ps more optimistic than the block's own constraints, more than the
       block's 10.6 ps of hold margin.
     - One plain file for each mode and corner, each written in a session
       with that corner alone. Setup and hold now agree exactly at every
       port in every mode and corner.
     - ``make sdc-check``, record "Timing model check"
   * - D1
     - low
     - The README named release 1.0 by a tag, but the repository holds no
       tags, so a reader of a clone cannot find the release.
     - Releases are named by commit in the README and the release records
       (1.0 is 822d634, with the code of 917e23c), and the README says how
       to rebuild 1.0 from its commit.
     - README, Releases
   * - D2
     - low
     - The clock record on SRAM clock pins said that the SRAMs, clocked 10
       to 35 ps after the mean of the flops, were helped by this on hold
       into their inputs. A later capture clock makes that hold harder, and
       the read path loses setup as well.
     - The record now gives the effect at each SRAM pin: more setup and
       less hold on the inputs, less setup and more hold on the read path.
     - Record "Clock tree: SRAM clock pins and skew"
   * - D3
     - low
     - The specification's size section put the buffer line down to about
       five hold buffers on each of the 1,326 SRAM inputs and about 2,000
       from scan. The release 1.0 layout had 653 hold buffers ending at SRAM
       pins and 7,967 on scan paths.
     - The section gives the hold buffers by what they feed from the cell
       count of the release 1.1 layout, and the planned size from it.
     - ``scripts/cell_count.py`` on the final netlist, record "Scan chains
       along the clock tree"
   * - E1
     - high
     - The testbenches still checked revision 1. They expected ``ID``
       0x4D47_4301, and the unit bench expected ``RECORDS_GOOD`` to read 0
       after an event in the cycle of a clear, where revision 2 gives 1.
       With no test of the restart, mutants such as a restart at 1 for two
       framing events would survive.
     - The testbench changes are part of the ECO's patches. The reference
       model restarts its counters at the events of the clear's cycle, and
       directed tests put an event on every counter in that cycle, and in
       the cycles before and after it, the two framing events included. A
       reset in the clear's own cycle has no test.
     - ``registers`` (41 placed clears after its own sequence), the unit
       bench of the register unit, ``make test-revision1``
   * - E2
     - high
     - The change edited the frozen RTL in place and kept release 1.1's
       source only as a reverse patch, so a clean checkout's flow through
       placement and its equivalence check no longer built the release 1.1
       design.
     - ``rtl/``, ``tb/`` and the flow stay as released. Revision 2 is
       ``eco/rtl.patch`` with the testbench patch, applied by make to a copy,
       and has its own sign-off configuration.
     - ``make base`` (the rebuilt DEF's digest is the release 1.1 run's),
       CI
   * - E3
     - low
     - The new rule was stated four times in the interface and the
       specification, only once with the edge it acts on, and the ``CTRL``
       row still said that a clear clears every counter.
     - The interface states the rule once, with the edge, and the ``CTRL``
       row says restart. The specification gives the edge in its timing
       table and refers to the interface.
     - Document reading, ``registers``
   * - E4
     - low
     - The change had no rows in this review.
     - Cases E1 to E9.
     - This table
   * - E5
     - medium
     - The plan's restart gate took the core reset from ``reset_final``'s
       output, the root of the whole core reset, 40 to 60 um from the
       counters, so the reset's root would gain a long new branch.
     - The restart gate is a NAND of the existing clear-or-reset net and a
       branch of the buffered core reset, both of which already reach the
       counters. The root's net is not touched.
     - The ECO's edit record and the frozen check's list of rerouted nets
   * - E6
     - medium
     - Hold on the eleven new paths from event flip-flops on ``clk`` leaves
       into counters on their gated clocks is positive but small at the fast
       corner, about 20 to 30 ps, and the plan checked corners, not modes.
     - New gates are RVT, like the cells around them. Sign-off times setup
       and hold in every mode at the slow, typical and fast corners, and the
       ECO stage reports the new paths at slow and fast.
     - Sign-off ``slack``, the ECO's path reports
   * - E7
     - low
     - The TAP's ``IDCODE`` keeps version 1, so a tester that identifies the
       part over JTAG cannot tell the revisions apart.
     - The interface says that only the register ``ID`` carries the
       revision. The TAP stays as released. Release 2.1 raises the version
       to 2 (case H7).
     - Document reading
   * - E8
     - low
     - The capture values of the 13 changed counter flip-flops and of
       ``read_hold[1:0]`` change, so test patterns made for release 1.1
       would mismatch there, and the 32 new gates have no stuck-at coverage.
     - The integration notes say so. The project has no ATPG step. Chains,
       their order and shift are unchanged.
     - ``make scan-shift`` on the ECO's netlist
   * - E9
     - low
     - A comment in the register unit said that a counter's clock gate
       opens only for an event. It also opens for a clear and for the
       reset.
     - The comment says so.
     - Document reading
   * - G1
     - medium
     - The cycle budget took the 5% derate as 5% of the period (40 ps). With
       300 ps of insertion on each side and no shared clock path it is
       15 + 15 ps on the clocks and 36 ps on 720 ps of data, 66 ps. The scan
       flop's clock-to-output, setup and inverter are 112 to 121 ps, not
       105. About 595 ps is left for logic at 833 ps, not 630, and a depth
       sized on the old table would have been 6% optimistic.
     - The table counts the derate on both unshared clock paths and the
       data, and the flop at 115 ps, in both grades' columns.
     - ``make path-classes`` and sign-off's slack under ``mysid_gc_1200``
   * - G2
     - medium
     - The plan did not say where a port budget is counted from. Counted
       from the clock at the pin, ``rd_tready`` would be 15 ps short at
       833 ps before any wire. It also said that every port is registered,
       while ``pg_tready``, ``idx_req_ready`` and the AXI4-Lite handshake
       inputs pass up to seven gates to the enables that they steer, so a
       ``clk`` port keeps only 55 to 71 ps less room at 833 ps, not 100.
     - Budgets count from the mean clock arrival at the port registers, as
       the constraints set them. The specification gives the room inside the
       block for each group in both grades, and the specification and the
       interface name the inputs with logic before their registers. They
       stay as they are, since registering them would change the ports'
       cycle behaviour.
     - Sign-off's port budgets and slack under ``mysid_gc_1200``;
       ``make path-classes`` (input ports)
   * - G3
     - low
     - The SRAMs' typical-only view took a 10% derate, a third of the kit's
       own spread from TT (clock to output 1.40 times at SS, setup 1.47
       times). Timed with that spread and a hold check 1.3 times as long at
       FF, the first layout at 833 ps missed hold into an SRAM write-data
       pin by 0.9 ps.
     - The constraints derate the SRAMs as the kit's flops spread, and the
       flow repairs hold against that. The SRAM figures stay estimates.
     - ``make path-classes`` (SRAM inputs at FF) and sign-off's slack
   * - G4
     - low
     - The drop budget was stated at the 1.0625 GHz power. Scaled to 1.2 GHz
       the routed layout draws about 112 mW and VDD drops about 10.8 mV,
       within 16.8 mV but past the three budgeted lines. Its per-bump
       current (11.4 mA) was the die's average, not the peak density
       (27.6 mA at 1.2 GHz). The plan also bounded SLVT for leakage and
       drop, which at 32% would add under 0.2 mW at the typical corner.
     - The drop budget is restated at 1.2 GHz power with the peak bump
       current, and SLVT is bounded by the specification's limit alone.
     - Sign-off's ``ir`` under ``mysid_gc_1200``, on the sustained run at
       833 ps
   * - G5
     - low
     - The interface gave ``clk`` at 941 ps and ``clk_lite`` at 1882 ps only,
       so a testbench written from it would run the slower grade alone.
     - The interface gives both grades and says that behaviour at the ports
       is the same cycle by cycle.
     - Sign-off's ``bench`` under ``mysid_gc_1200`` (every run at 833 ps), in
       CI
   * - G6
     - low
     - ``lite_phase`` belongs to no port group of the limits, and the plan gave
       it no budget.
     - It takes the notifications' budget (293 ps at 833 ps), which the
       configuration's entry for the remaining ports also holds it to.
     - Sign-off's port budgets under ``mysid_gc_1200``
   * - G7
     - low
     - The window depth's table was timed at 941 ps with 2 to 10 ps to spare,
       so the accepted range of 8 to 32 slots is not shown at 833 ps.
     - The depth is fixed at 14 for the 1.2 GHz grade, and the other depths
       are listed as untimed at 833 ps.
     - ``make throughput`` (cycles at 8, 14 and 16 slots); no timing of
       other depths
   * - G8
     - low
     - The plan said both that the registered hash is kept in five copies and
       that repair buffers its fan-out; one merged copy would drive 19
       compares a bit. The window, about 1,500 um2 of cells, does not fit
       the 672 um2 channel that the plan put it in. A second compare stage
       would change the ports' outcomes, so the one-cycle check has no
       fallback but its margin.
     - The synthesis keeps every register, and ``ovw_hash[0]`` drives exactly
       five flip-flops. The floorplan text places the window east of the
       table. The check's margin is reported with each layout.
     - ``make path-classes`` (host-overwrite compare); the synthesized
       netlist
   * - H1
     - high
     - The RTL's ``IDCODE`` reads 0x2D47_C001, but the unit and top-level
       benches still expected 0x1D47_C001 (``gc_tap`` failed with 5 errors),
       and the bench runner and depth runs did not list the tie cells'
       models, so they stopped at elaboration.
     - The benches expect the interface's value, built from its fields, and
       both scripts list the models.
     - ``make unit``; sign-off's ``bench``, ``+test=registers`` and
       ``+test=mbist``; ``make throughput``
   * - H2
     - high
     - A used spare flop was to take its clock from the nearest leaf. For 22
       of the 40 spare flops that leaf is behind a functional clock gate, and
       for one it is on ``tck``; the group beside ``gc_regs`` would load on
       counter 7's events only.
     - The flop takes the clock and clock gate of the register that it
       implements, from the nearest leaf of that branch.
     - Specification, Metal-only fixes; the equivalence checks of any fix
   * - H3
     - high
     - Spares are left out of the chains by name, and a used flop kept its
       name and its tied scan enable: the chain order view would list one
       flop fewer than the chain, and in shift the flop would capture its
       data input and break the chain.
     - A used spare flop is renamed without the prefix and its scan enable
       moves to ``scan_en``. The chain is then one flop longer than the
       others.
     - Specification, Metal-only fixes; ``make scan-shift`` and the chain
       check on any fix
   * - H4
     - medium
     - A bit change was said to touch V1 and M2 within 0.2 um, but the
       incremental route removes and re-routes the whole net, about 40 um to
       its load for the ``IDCODE`` bits, on any layer from M2 to M7.
     - The plan says that the net is re-routed and that the frozen check
       proves the base layers.
     - Specification, Revision fields
   * - H5
     - medium
     - The spares' leakage was put at 2% of the block's. From the typical
       Liberty with inputs low a group leaks 32 nW, so the pool leaks 1.3 uW,
       0.1%.
     - Corrected, with the leakage measured on the layout in its record.
     - Sign-off's ``power`` (leakage) beside release 2.0's
   * - H6
     - low
     - The two grid points without a group lie in row-less gaps between the
       north macros, not on macros as the rule said, and the check's bar of
       40 groups has no margin.
     - The rule covers any point without rows. The bar stays at all 40
       groups, so that a lost group comes back to the plan.
     - ``make check-targets`` (spare groups)
   * - H7
     - low
     - The ``IDCODE`` fields split correctly (version 2, part 0xD47C, bit 0
       set), but manufacturer 0x000 is no JEDEC code.
     - The interface calls the field a placeholder.
     - Document reading; the benches compare all 32 bits
   * - I1
     - high
     - The chain-order trace follows only BUF and INV cells. Chain 5 enters
       through hold10273, so once that buffer is a delay cell the trace finds
       no scan pin, the chain view fails and so does ``make all``. 253 shift
       hops pass hold chains too.
     - The trace follows delay cells (HB*) as well; the bad-chain case stays.
     - ``make views`` (chain order), ``make test-netlist-checks``
   * - I2
     - high
     - The stage wrote its database and DEF after ``extract_parasitics``,
       which drops the detailed router's patches, so the DEF that sign-off
       reads could miss them.
     - A last router pass follows the checks' extraction, and the database
       and DEF are written before the final extraction and copied to the
       release once it passes.
     - Sign-off's ``routing`` on the release
   * - I3
     - high
     - The incremental global router opened after the edits, so it marked no
       net dirty and the moved loads of a removed buffer kept guides that did
       not reach them.
     - The window opens before the first edit, as in release 2.1's ECO round,
       and again before each round that puts cells back.
     - Sign-off's ``routing`` (opens, router markers) on the release
   * - I4
     - high
     - The frozen table kept ``placement`` with no exception, so every
       removed hold buffer fails it. A smaller master in a mirrored row could
       also read as moved.
     - The removed hold buffers are listed as allowed changes; goals hold
       moved and added cells to none and the removals to at most 2,014, the
       number of chains (the stage takes one a chain). The frozen trial of
       the first routed result showed no moved cell.
     - Sign-off's ``frozen`` and ``goals``
   * - I5
     - medium
     - Chains in series on one path each spent the whole hold slack: an HB4
       and an HB2 in front of one SRAM write-data pin, both removable at
       86 ps of slack, leave about 1 ps.
     - A removal is kept only where none of its endpoints has lost a buffer
       already.
     - The stage's routed hold check; sign-off's ``slack`` (hold, FF)
   * - I6
     - medium
     - The script sized clock leaf buffers although the plan kept the tree for
       a later attempt, and the frozen table keeps the clock tree.
     - The plan makes the clock leaves a third attempt with their own rule.
       That attempt moved the free-flop skew to 31.5 ps, so the release
       leaves the tree as it was and the frozen table keeps it whole.
     - ``make check-targets`` (skew, insertion); sign-off's ``frozen``
   * - I7
     - low
     - The plan had the sign wrong: an RVT SDFHx1 clock pin has about 3% less
       load than an LVT one.
     - Corrected.
     - Document reading
   * - I8
     - low
     - ``make signoff`` did not run the netlist equivalence with release 2.1.
     - ``equiv-eco`` and its bad case are own checks of ``make signoff``.
     - ``make equiv-eco``, ``make test-equiv-eco``
   * - I9
     - low
     - The sign-off record holds figures to 2% of ``runs/signoff.csv``, and
       the recovery moves several by more.
     - Record runs of both grades on the new layout come before the release
       run.
     - Sign-off's ``record``
   * - I10
     - low
     - Plan and script disagreed: the 40 ps floor for changes that move a pin
       and the rounds after routing were missing from the plan, the limit
       check did not follow every class, and a comment gave the buffers'
       corner scaling as 1.8 to 2.0 where LVT buffers scale 1.6 to 1.8.
     - The plan states both, every class ends with the limit check, and the
       comment gives the measured ratios and the margin that covers them.
     - Document reading; the stage's log
   * - J1
     - medium
     - Five layout scripts set the extraction rules with a command that only
       the layout tool has, so they do not run in OpenROAD, and the Makefile
       and two run records quoted the layout tool's own messages.
     - The command stands in a hook in the tools folder, which the scripts
       source, the message filter is a variable there, and the quotes are
       its log excerpts. A portability check in CI fails on a file outside
       the tools folder that names a tool, calls a command that the layout
       tool has and OpenROAD lacks, or quotes one of its messages; it is seen
       to fail on a script that calls the rules command. Release 2.1's DEF
       keeps its digest through the change.
     - ``make portability``, ``make test-portability``, the build's base
       digest check
   * - J2
     - high
     - The power stage opened the incremental global router before its first
       edit, so 17,262 nets had new wires against 7,390 whose pins moved,
       152 of them clock nets. In a metal-only fix every net laid again is a
       mask change.
     - Flavour swaps, whose pin and obstruction shapes the stage compares, are
       made with the router closed; changes of footprint and removals are
       made again with it following. The stage lists the nets that it marks
       and those that the router's passes changed beyond them, sign-off
       bounds the nets with new wires by the two, and an own check names
       every extra net and every changed clock net with its cause, and fails
       on a net changed outside the router's passes or left unmarked on a
       resized or removed cell's pins.
     - ``make new-wires``, ``make test-new-wires``; sign-off's ``frozen`` and
       ``goals``
   * - J3
     - medium
     - The list of changed cells gave a removed hold buffer's delay cell or
       smaller size as its master before (751 of 20,225 lines).
     - The stage keeps release 2.1's master for every changed cell, and an
       own check compares every line with both DEFs; it is seen to fail on a
       list with one wrong master.
     - ``make change-list``, ``make test-change-list``
   * - J4
     - medium
     - The worst VDD point rose by 1.7 mV while the power around it fell,
       with no cause found.
     - Traced in the solve: no current near the node rose and no supply wire
       changed. The solver's rail nodes on a dead-end stub moved when a
       filler 15 um away changed, which raised the stub's modelled
       resistance. The stub itself is release 2.1's grid and is not changed.
     - ``make drop-trace``, ``make test-drop-trace``
   * - J5
     - medium
     - The timing model was compared with the flat block in ``func`` at
       833 ps at the slow and fast corners only, and no view modelled scan
       shift.
     - Shift models at every corner, and a model check of every mode of both
       grades at every corner, setup and hold, each with its bound.
     - ``make model-check``, ``make test-model-check``
   * - J6
     - medium
     - The clear tests placed each counter event in one shape, no clear met a
       reset, no counter reached its wrap, and the two simulators drew
       different record sizes from one call.
     - Tests from the interface specification: clears with events before,
       on and after the clearing edge, clears in the first and last cycle of
       each reset and after it, each counter through its wrap in the register
       unit's bench, and the draws in separate statements. Two of them
       failed on release 2.3 and stood as open items; release 2.4 passes
       them (cases K1 and K2).
     - ``+test=registers``, ``+test=mbist_fault``, the register unit bench
   * - K1
     - high
     - A TAP reset with ``tck`` stopped cleared only the ``trst_n``
       synchronizer. When ``tck`` ran again the synchronizer output rose one
       edge before the TAP registers cleared, so the old ``SELECT`` took all
       11 memories for a ``tck`` period (``rd_tready`` 0 on edge 8606 at
       833 ps), and from power-up the select was X and ``tdo`` depended on the
       start state.
     - Metal-only fix of release 2.4: the levels and ``tdo`` are ANDed with
       both plain stages behind the synchronizer, six spare gates in all. At
       every ``tck`` edge of the reset one input of each gate stays low. The
       specification gives when the registers clear and the TAP answers.
     - ``+test=mbist_fault``, ``+test=mbist``, the TAP unit bench, ``make
       tap-glitch``, ``make test-tap-glitch``, ``make gatesim-starts``;
       sign-off's ``gatesim``
   * - K2
     - medium
     - A good record of 100 bytes that ends in lane 0 of its last beat
       pulsed ``record_good`` from T+4 to T+5, where the specification gave
       T+5 to T+6 for every record, so a clear acting on T+6 missed it.
     - The parser is right and the sentence was wrong. The specification now
       gives the pulse by the item that decides each event, and the reference
       model follows it shape by shape.
     - ``+test=registers``, ``make test-parser-pulse``
   * - K3
     - high
     - A frozen table with M1 among its layers counts every new via on a pin,
       since a via is read as a shape on each layer that it spans, and a
       comparison of shape lists counts the M1 enclosure of each new via
       even where it lies inside the pin.
     - The frozen table keeps base layers (cells and their places) and the
       supply layers M8, M9, V7 and V8. The masks are compared by the merged
       geometry of each layer of both GDS files, and no layer below V1 may
       differ.
     - Sign-off's ``frozen``, ``make masks``, ``make test-masks``
   * - K4
     - medium
     - The reference model took one parser latency from the old sentence, so
       the model and the sentence agreed with each other and only the block
       disagreed, and the clear tests placed only two record shapes.
     - The model computes each event's cycle from its deciding item, and the
       clears are placed before, on and after the event for four shapes. The
       tests fail on a parser whose pulse is one cycle early or late.
     - ``+test=registers``, ``make test-parser-pulse``
   * - K5
     - high
     - Equivalence and zero-delay simulation judge no glitch, and the gates
       that ship are wired by hand from spares, so a proof on the RTL says
       nothing of a netlist in which one input reaches a gate twice.
     - An own check on the final netlist requires each fixed cone to be a
       tree of AND, OR, NAND, NOR, inverter and buffer cells in which each
       source enters once.
     - ``make fix-tree``, ``make test-fix-tree``
   * - K6
     - medium
     - In ``test_mode`` the synchronizer is bypassed, so a pulse of
       ``trst_n`` with ``tck`` stopped reaches no plain stage and the TAP
       registers never clear.
     - The specification requires ``trst_n`` low over three rising edges of
       ``tck`` in ``test_mode``, and the proof covers that case.
     - ``make tap-glitch`` (its cover task)
   * - K7
     - medium
     - A layer limit set on the routed database stops at the old nets'
       guides, and the detailed router moves neighbouring wires aside, so
       the fix's nets cannot be kept low and other nets get new wires.
     - The touched nets are routed in a session of their own with every
       other net held as special wiring, with M3 as their top layer, and
       their wiring is spliced back.
     - ``make fix`` (each net's top layer and length), ``make new-wires``,
       ``make masks``; sign-off's ``goals`` (nets rerouted)
   * - L1
     - high
     - ``STATUS``, ``LOG_LOCATION`` and ``LOG_LENGTH`` were registered once
       more before the read select, so a read returned the state of one
       cycle before it. With 14 entries logged, a ``LOG_POP`` write on
       ``clk_lite`` edge E and a read of ``LOG_LOCATION`` taken on E+2 (legal,
       since a write and a read may be open together) returned the popped
       entry and ``LOG_COUNT`` 14. Software then reports that dead copy twice
       and never reads the next one.
     - The register file reads ``idle`` and ``log_count`` directly, and the
       update unit keeps the oldest entry in a register that takes the entry
       the log holds after each edge (specification, Registers). ``ID``
       revision 4.
     - ``+test=registers`` (reads placed on E, E+2 and E+4 after a pop and
       on R to R+3 after a response), the ``gc_regs`` and ``gc_update`` unit
       benches, ``make test-read-timing``
   * - L2
     - medium
     - The M9 offset added a pitch to a remainder that was already positive,
       so the strap pattern began one pitch east and each pad of the west
       bump column covered three straps of its rail (190 VDD and 182 VSS
       feed points instead of four straps under every pad).
     - The pitch is added only to a negative remainder, and M5 uses the same
       rule and keeps its offset. The feed points are 200 VDD and 192 VSS.
       The feed point writer stops unless every pad covers four straps.
     - ``make test-bumps``, sign-off ``grid`` and ``ir``
   * - L3
     - low
     - The top-level bench's AXI4-Lite master ran one access at a time, so
       after a ``LOG_POP`` write on E its first read was taken on E+4, where
       the stale read gave the right value, and no test could see L1.
     - The master can place a write's handshakes and a read's address on
       chosen ``clk_lite`` edges, so a read is taken on E+2 with the write's
       response still open, and the reference model keeps the log's timing
       edge by edge.
     - ``+test=registers``, ``make test-read-timing``
   * - L4
     - low
     - The new next-count signal of the log was used in the update unit
       before its declaration, which strict SystemVerilog compilers refuse.
     - Declared before use; synthesis gives the same netlist byte for byte.
     - ``make synth`` (netlist compared)
   * - L5
     - low
     - A ``LOG_POP`` written while the log is empty still removes an entry
       pushed on the next ``clk`` edge, since emptiness is judged in the cycle
       of ``log_pop``, while the interface said only "ignored when empty".
     - The interface says that the pop is ignored when the log is empty
       after the ``clk`` edge that follows the write's handshake.
     - Interface, AXI4-Lite registers
