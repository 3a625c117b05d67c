Defined reads in the update unit
================================

The equivalence check in CI proves the netlist of global placement equal to
the RTL. Until now it let an unknown value of the reference match any value of
the netlist whenever the reference held one, and the reference did hold
some: synthesis warned of 14 reads in ``gc_update`` that could pass the end
of an array. The issue queue has three entries behind two-bit pointers, and
the window has 14 slots behind four-bit pointers. The pointers wrap before
the end, but the logic does not say so, so simulation gives x for a fourth
queue entry or a fifteenth slot and synthesis picks any value. With that
allowance a real mismatch at such a value would also have passed.

Cause
-----

Synthesis of the frozen RTL (commit 1c00901) warned on these reads (the
messages are kept with the tool commands, Tools of the implementation flow,
Log excerpts):

.. list-table::
   :header-rows: 1

   * - Lines of ``gc_update.sv``
     - Arrays read
     - Entries
     - Pointer
   * - 384, 385, 389 to 391, 501
     - ``queue_valid``, ``queue_squashed``, ``queue_match``, ``queue_hash``,
       ``queue_old``, ``queue_new``, ``queue_length``
     - 3
     - ``queue_head``, two bits
   * - 431
     - ``slot_valid``
     - 14
     - ``alloc_pointer``, four bits
   * - 511 to 513, 565, 566
     - ``slot_answered``, ``slot_squashed``, ``slot_presented``,
       ``slot_failed``, ``slot_new``, ``slot_length``
     - 14
     - ``retire_pointer``, four bits

We also read ``gc_liveness`` and ``gc_regs`` for the same pattern. Their
variable selects are written as loops over the array's own entries
(``staging`` in the liveness unit's verdict groups, the 12 event counters in
the register read multiplexer) or index arrays whose size is a power of two
(the 32-entry lookup queue, the two descriptor slots), so none can pass an
end, and synthesis warned of none there.

Fix
---

Commit 7d12413 reads the queue head and the slots at the two window pointers
through views padded to the pointers' range: four entries for the queue and
16 for the window, the extra ones tied to zero. The pointers never reach the
padding, and two new assertions in ``gc_update`` state that on every clock.
The queue and the window keep their sizes, and no register was added. The
padding's constant zeros let synthesis drop a little logic.

The CI equivalence check now always leaves an unknown value of the reference
free, so that the netlist must agree with the reference whatever value that
x holds, and the fallback that let it match anything is gone (commit
34f61bc). The only x left in the reference are the don't-care data inputs of
registers whose enable is off.

Results
-------

Both equivalence runs took the netlist of global placement that ``make
equiv`` builds, and the checker ran with eight threads. The layout of the
frozen RTL was built with four threads, that of the padded reads with eight.

.. list-table:: Equivalence of the placed netlist with the RTL
   :header-rows: 1

   * - RTL
     - Synthesis warnings of reads past an end
     - Cells after synthesis
     - Unknown reference values
     - Verdict
   * - Frozen, commit 1c00901
     - 14
     - 36,520
     - match anything (former fallback)
     - equivalent (CI at commit a10a4e0)
   * - Frozen, commit 1c00901
     - 14
     - 36,520
     - free
     - no proof after 540 s: the checker found no relation between the
       registers of the two
   * - Padded reads, commit 7d12413
     - 0
     - 36,374
     - free
     - equivalent, in about a minute

After the change, the first whole ``make signoff`` from a fresh clone
(commit e6c8213, empty build folder and home folder) ran the bench, coverage,
mutants and both gate-level simulations again:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     lines 99.822 % (1120 of 1122), branches 99.44 % (533 of 536)
   PASS  mutants      all 29 of 30 caught, control 19 of 20 caught
   PASS  gatesim      24 of 24 items passed (12 runs on the synthesized and 12 on the final netlist)

The sustained run still gives 539 for ``page_cycles``. The unit benches pass,
``gc_update`` with the two new assertions. That run failed only its record
check, on setup slack, which the record "Seventh whole sign-off run" takes
up.

Later finding
-------------

The two new assertions have no condition before them, so in four-state runs
of the top-level bench they failed at power-up, while the synchronized reset
and the pointers were still unknown. The bench's own verdict stood, and the
four-state runs of ``tb/run.sh`` only read that verdict, so the failure went
unseen until the depth runs, which read the simulator's exit code. The two
assertions now wait for a known reset, and ``tb/run.sh`` also fails a run
whose simulator exits with an error. With the old assertions all twelve
four-state runs then failed, and with the new ones all twelve pass. The
two-state runs of the sign-off command start from zero and never saw it.
