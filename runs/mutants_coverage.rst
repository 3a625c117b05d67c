Surviving mutants and coverage
==============================

The mutant draw of the last whole sign-off run (Final whole sign-off run)
left three mutants alive, and coverage missed two lines and three branches,
although both bars passed. We answered each item with a test where the
change can be seen at a port, and with a written argument where it cannot.
The RTL did not change, and the sign-off configuration still lists twelve
bench runs: the new stimulus went into the errors, reset_random and flush
runs, whose earlier checks all stay.

Both sign-off runs were made with the same command, ``before`` on an export
of commit 1c00901 (``git archive``) and ``after`` on commit d0e0685:

.. code-block:: text

   signoff run signoff/mysid_gc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_NAME

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1c00901)
     - After (d0e0685)
   * - Lines
     - 99.822%, 1,120 of 1,122
     - 100%, 1,122 of 1,122
   * - Branches
     - 99.44%, 533 of 536
     - 100%, 536 of 536
   * - Mutants, all
     - 29 of 30 caught (survivor 8), 1 more proved equivalent
     - the same
   * - Mutants, control logic
     - 18 of 20 caught (survivors 104 and 110), 1 more proved equivalent
     - the same
   * - Bench time, twelve runs
     - 2.15 s
     - 2.50 s
   * - ``bench_page_cycles``
     - 539
     - 539

The three survivors stay, since none of them can change a port, and the
sign-off command reports them as survivors because its proof does not finish
within its time. The draw is the same in both runs, and the numbers are
those of its report.

.. code-block:: text

   before  lines      99.822 % (at least 90), 1120 of 1122 covered; not rtl/gc_parser.sv:364, rtl/gc_parser.sv:365
   before  branches   99.44 % (at least 90), 533 of 536 covered; not rtl/gc_parser.sv:364 (elsif),
                      rtl/gc_update.sv:206 (cond_then), rtl/reset_sync.sv:23 (cond_then)
   after   lines      100 % (at least 90), 1122 of 1122 covered
   after   branches   100 % (at least 90), 536 of 536 covered
   both    mutants    all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   both    mutants    control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Outcomes
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Outcome
   * - Mutant 8, ``gc_liveness.sv:409``, ``!next_end`` stuck at 1 in the
       logic of ``descriptor_live``
     - Changes no port (argument below)
   * - Mutant 104, ``gc_repacker.sv:276``, ``!release_request[0]`` stuck at
       1 in the logic of ``take_end``
     - Unreachable (argument below)
   * - Mutant 110, ``gc_parser.sv:344``, ``position == PAGE_WORDS`` stuck at
       0 in the logic of ``lane_next``
     - Unreachable (argument below). The same condition stuck for the whole
       branch is killed by ``sparse``
   * - Lines ``gc_parser.sv:364-365`` and the branch at 364
     - Covered by ``errors``
   * - Branch ``gc_update.sv:206`` (``cond_then``)
     - Covered by ``flush``
   * - Branch ``reset_sync.sv:23`` (``cond_then``)
     - Covered by ``reset_random``

Mutant 8
--------

The mutant loads ``descriptor_live <= head_verdict`` where the design loads
``!next_end && head_verdict``. The two differ only on an edge that loads an
end marker.

#. ``descriptor_live`` and ``descriptor_end`` are loaded on the same edge
   (``descriptor_load``, lines 404 to 409), so the mutant's value only ever
   stands beside ``descriptor_end`` = 1.
#. ``descriptor_live`` goes to the repacker alone (``mysid_gc.sv``), where
   both bits enter the same queue entry (bits 26 and 27, lines 140 and 146)
   and move together from entry 1 to entry 0.
#. ``head_live`` (bit 26) is read at lines 277, 279, 281 and 287, and each
   term also holds ``!head_end``. With ``head_end`` = 1 it cannot change
   ``take_dead``, ``close_first``, ``open_new`` or ``launch``, and nothing
   else reads it.

So no register outside the descriptor path and no port sees the mutant.

Mutant 104
----------

``take_end`` loses ``(half_a_requested || !release_request[0])``. The two
differ only while an end marker is at the queue head with
``release_request[1]`` = 0, ``half_a_requested`` = 0 and
``release_request[0]`` = 1. We show that no end marker meets that state.

#. ``release_request[0]`` rises only through ``request_half_a &&
   !release_request[0]``, which also sets ``half_a_requested`` (line 352),
   or through ``take_end && !half_a_requested`` (line 451).
   ``half_a_requested`` falls only at ``take_end`` (line 354). Between the
   end marker of page *n* and that of page *n+1*, a request without
   ``half_a_requested`` can therefore only be page *n*'s request for half A
   that has not fired yet.
#. ``release_fire[0]`` clears ``release_request[0]`` (line 449) and gives
   ``half_release[0]`` one edge later (line 446). Ingest clears
   ``half_claimed[0]`` only on ``half_release[0]`` (``gc_ingest.sv`` line
   125) and takes the beat 0 of a page only while ``half_claimed_next[0]`` is
   0 (lines 126, 127 and 140). Page *n* claimed half A with its beat 0, and
   its request can only fire after that, because ``release_fire`` needs
   ``half_full[0]`` and ``released`` is cleared only when ``half_full``
   falls. So beat 0 of page *n+1* is taken after page *n*'s request for half
   A has fired.
#. The parser builds the end marker of page *n+1* from that page's beats,
   which it takes after the port. When the marker reaches the head, page
   *n*'s request has fired, and any later request came with
   ``half_a_requested`` (step 1). After a core reset both are 0, and ingest
   and repacker take the same reset.

In every cycle with an end marker at the head ``half_a_requested ||
!release_request[0]`` holds, and ``take_end`` is the same in both.

Mutant 110
----------

The sign-off command changes the condition only in the multiplexer of
``lane_next``. In its mutated netlist this reads ``_03632_ = _04272_ ? 3'h0 :
_02446_`` with ``_04272_ = _01105_ & ~(on[110])``, where ``_01105_`` is
``position == 13'h1000`` and ``_02446_`` is ``lane``. ``item_end``,
``new_page``, ``walk_state_next``, ``position_next`` and ``decode`` still
follow the branch, and only ``lane_next`` keeps ``lane`` instead of 0.

#. The branch is taken at a final beat with ``position`` = 4,096.
#. At every final beat ``lane`` equals ``position[2:0]``. A decode sets
   ``lane`` to the header's lane plus ``header_n``, and ``header_n`` is the
   record length *L* modulo 8 (``6 + low_sum[4:2]``, with *L* = (key length
   + value length + 27) / 4). ``position`` becomes the start plus *L*, at
   the decode of a short record and at the first beat of a longer one, which
   comes before its final beat. ``new_page`` clears both.
#. So ``lane`` is 4,096 mod 8 = 0 in the branch, and ``lane_next`` is 0 in
   the design and in the mutant. A decode in the same cycle writes
   ``lane_next`` in both alike.

The whole branch, with the condition stuck at 0 for every signal, costs two
cycles at each exactly full page end, and ``sparse`` catches that through
the west stream check of its dead pages.

Coverage
--------

Lines 364 and 365 of ``gc_parser.sv`` are the skip state's exit when the
page's last beat has already left the queue. The walk only gets there with
a malformed record whose header lies in beat 511 (or in beat 510 with a
header that moves the queue), because every other way into the skip state
leaves beat 511 still to be taken. The errors run now sends a page whose last
header starts at byte 16,356, where 28 bytes remain and a header must still
be read, and whose lengths run past the end. The number of malformed records
that the errors run expects moves from 1 to 2.

Line 206 of ``gc_update.sv`` takes the end of the next page from its close
when the head page is freed in the same cycle. The flush run now ends with
nine steps, each of which puts one record into the open page and flushes it,
while the held confirm of the page before is released 0 to 8 cycles after
the flush begins. With the present timing the meeting falls at 4 cycles.

The ``test_mode`` branch of ``reset_sync`` is taken only in test mode. The
specification's table of modes sets ``test_mode`` only in ``shift`` (MBIST
runs with it at 0), so no earlier run took it. The same table of core reset
timing gives its effect at the ports, however, and capture cycles of a scan
test run in test mode with ``scan_en`` at 0. The reset_random run now gives
two more core resets on an idle block, one in each mode, and checks that
``idx_rsp_ready`` rises two edges earlier in test mode (4 and 2 edges after
``rst_n`` rises). In the final netlist of the last whole run ``test_mode``
drives only the two bypass multiplexers.

Evidence
--------

Each mutation was applied to a copy of ``rtl/`` in the build folder, and the
bench was built from the copy with the files of ``design.json`` and run with
each run's plusargs, as the sign-off command does:

.. code-block:: text

   mkdir -p build/scratch/m104 && cp -r rtl build/scratch/m104/rtl
   sed -i '276s/!release_request\[0\]/1'"'"'b1/' build/scratch/m104/rtl/gc_repacker.sv
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mysid_gc_tb \
     -Mdir build/scratch/m104/obj -o bench -j 4 -f build/scratch/m104/files.f
   build/scratch/m104/obj/bench +test=sparse +period_ns=0.941

.. list-table::
   :header-rows: 1

   * - Copy
     - Change in the copy
     - Twelve runs
   * - unchanged
     - none (commit d0e0685)
     - all BENCH PASS
   * - ``m8``
     - ``gc_liveness.sv:409`` ``!next_end`` replaced by ``1'b1``
     - all BENCH PASS
   * - ``m104``
     - ``gc_repacker.sv:276`` ``!release_request[0]`` replaced by ``1'b1``
     - all BENCH PASS
   * - ``m110s``
     - ``gc_parser.sv:348`` ``lane_next = 3'd0;`` removed, which is the
       sign-off's mutant 110
     - all BENCH PASS
   * - ``m110``
     - ``gc_parser.sv:344`` condition replaced by ``1'b0`` for the whole
       branch (bench of commit 1c00901)
     - sparse: ``BENCH FAIL west stream waited 10 cycles over 6 pages of
       dead 64-byte records (edge 16304)``
   * - ``inv``
     - assertions ``lane_matches_position`` (``walk_state == WALK_BODY &&
       final_beat |-> lane == position[2:0]``) and ``end_marker_release``
       (``head_valid && head_end |-> half_a_requested ||
       !release_request[0]``) added
     - all BENCH PASS
   * - ``negp``
     - ``lane_matches_position`` weakened to ``lane == 3'd0``
     - small_records, sparse, errors, core_reset, reset_random, registers,
       mbist and flush: ``%Error: gc_parser.sv:637: Assertion failed in
       mysid_gc_tb.dut.u_parser.lane_matches_position``
   * - ``negr``
     - ``end_marker_release`` weakened to ``half_a_requested`` alone
     - errors, overwrites, registers and flush: ``%Error:
       gc_repacker.sv:658: Assertion failed in
       mysid_gc_tb.dut.u_repacker.end_marker_release``
   * - ``t365``
     - ``gc_parser.sv:365`` ``new_page = 1'b1`` replaced by ``1'b0``
     - errors: ``BENCH FAIL watchdog: run errors still going after 400000
       cycles``
   * - ``t206b``
     - ``gc_update.sv:206`` replaced by ``head_end <= tag_end[head_after]``,
       and the unit's assertion on ``head_end`` removed
     - flush: ``BENCH FAIL update hash a8e29869eb2c28ef old 00108000 new
       00000000 with none expected (edge 10868)``
   * - ``t23``
     - ``reset_sync.sv:23`` replaced by ``assign reset_out_n =
       second_stage``
     - reset_random: ``BENCH FAIL the core leaves reset 4 edges after rst_n
       rises, and 4 in test_mode (edge 1846)``

The weakened assertions fail, so the two that hold in every run do check
the states of the arguments. With its assertion in place, ``t206b``'s change
is also caught by the update unit's own assertion (line 610) in the flush
run.

Not run
-------

Gate-level simulation was not run, since this build folder holds no
netlist, so the new stimulus has not yet been seen on the synthesized and
final netlists. The four-state runs of ``tb/run.sh`` were not repeated. The
scratch copies, scripts and assertions stay in the build folder and are not
part of the project.

Later runs
----------

The whole runs after the change to the update unit's reads (records
"Seventh whole sign-off run" and "Release 1.0 sign-off run") draw other
mutants, since the RTL changed. Their survivors are 8 (``gc_liveness.sv:409``,
as above) and 105 (``gc_repacker.sv:276``, the mutation of 104 above), with
29 of 30 and 19 of 20 caught. The release run, on the new stimulus, has 100%
of lines and branches covered, and its gate-level runs of all twelve tests
passed on the synthesized and the final netlists.
