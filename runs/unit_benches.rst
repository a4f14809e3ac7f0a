Unit benches
============

Two rules of the specification show at no port of the block: the slot order of each queue (Bonito-AMU
Specification, Slot layout) and the write buffer's priority list, in particular that an entry of
another queue on the wanted bank's number is free and is written when stage A brings nothing
(Bonito-AMU Specification, Write buffer). Sign-off's design check fails a block bench that reaches
inside the design, so the mutants check of release-3 left mutant 9 (bit 3 of ``u_slots.last_alloc``
stuck at 1 outside reset) and mutant 29 (the queue compare of ``u_write_buffer.entry_free`` stuck at 1)
alive.

Two unit benches now drive the modules' own ports. ``tb/unit/queue_slots_tb.sv`` drives
``amu_queue_slots`` (queue 5) with allocations to its queue and to others, pops, frees by the last read
in and out of order, drops of its own and of other queues, idle cycles and resets of one to four cycles.
Its reference offers the first free slot after the last allocated, wrapping from 15 to 0, takes slot 15
as the last allocated and start bank 0 after a reset, advances the start bank by the beat-count parity,
offers a released slot from the second cycle after its port and allows at most eight reservations.
``slot_next``, ``slot_avail`` and ``start_bank`` are compared in every cycle. ``tb/unit/write_buffer_tb.sv``
drives ``amu_write_buffer`` with random stage A beats, a wanted queue and bank that hold for a few
cycles, and queue heads, and checks every cycle's write against the priority list, the announce
(``wr_next_*``) and the pending mask of every valid head, and in the next cycle the queue, bank, row and
data of stage B. Both benches run with every assertion on from a random start state, print their seed
and counts of the cases reached, and fail when a kind of case was reached too rarely.

``scripts/unit_benches.sh`` (``make unit``, CI step ``unit-benches``) builds both in Verilator and runs
seeds 1 to 4 of 6,000 cycles each. From an empty build folder the CI step took 11 s. Seed 1 of the
write buffer reported::

    write_buffer_tb: choices: 153 urgent entry, 2077 stage A beat, 719 free entry, 138 forced, 2875 none
    write_buffer_tb: 284 writes of another queue on the wanted bank's number (116 with stage A empty), ...
    write_buffer_tb: PASS seed 1

Each check was seen to fail on a copy of the RTL with one change applied by hand outside the repository,
given to the script in place of the design file (``UNIT_RUNS=queue_slots scripts/unit_benches.sh
COPY/amu_queue_slots.sv``). Under mutant 9 the slot bench fails at cycle 4 of every seed, because the
slot after an idle cycle is searched from slot 8 instead of slot 0::

    FAIL  queue_slots  seed 1  status 1  (queue_slots_tb: ERROR cycle 4: slot_next 9, expected 1 (last allocated 0, used 0001))

Under mutant 29 the buffer bench fails at cycle 74 of seed 1. Stage A was empty, queue 2's bank 1 was
wanted and the one entry held a beat of queue 1 on bank 1, which the copy did not write.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Copy of the RTL
     - ``queue_slots``, seeds 1 to 4
     - ``write_buffer``, seeds 1 to 4
   * - as committed
     - 4 pass
     - 4 pass
   * - mutant 9, ``last_alloc`` bit 3 at 1
     - 4 fail, ``slot_next``
     -
   * - start bank toggled on every allocation
     - 4 fail, ``start_bank``
     -
   * - reservation limit removed
     - 4 fail, ``slot_avail``
     -
   * - mutant 29, queue compare of ``entry_free`` at 1
     -
     - 4 fail, stage B write
   * - pending mask without the slot compare
     -
     - 4 fail, ``pending``
   * - forced write not announced
     -
     - 4 fail, ``wr_next_valid``
   * - stage A beat passes an entry of its queue and bank
     -
     - 4 fail, stage B write
   * - lowest free entry instead of the oldest
     -
     - 4 fail, stage B write

A run of 300 cycles fails both benches on their case counts.

Drop timing
-----------

The specification (Ordering) registers the queue status "from the values after the current cycle's
allocation and drop". The run ``queue_slots_drop_next_cycle`` (``UNIT_RUNS=queue_slots_drop_next_cycle
scripts/unit_benches.sh``) takes a drop that way and fails on the RTL in every seed. At cycle 186 of
seed 1 the queue held seven reservations, allocated slot 6 and received a drop of slot 3, so the
reference offered a slot in cycle 187. The RTL counts the drop one cycle later, so ``slot_avail`` is low
in cycle 187 and high in cycle 188, as after a free::

    FAIL  queue_slots_drop_next_cycle  seed 1  status 1  (queue_slots_tb: ERROR cycle 187: slot_avail 0, expected 1 (used 8875, reserved 7))

The difference only delays an offer by one cycle and never offers a slot early. Neither the RTL nor the
specification was changed. The run stays in the script as a listed miss and out of CI, and the CI runs
take a drop from the second cycle, like a free.

Sign-off
--------

The design and bench checks still pass with the unit benches in ``tb/unit/`` (commit e60f3fc,
``signoff run signoff/amu.toml --only design,bench``), and the bench's figures are unchanged::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 233 s
    SIGNOFF PARTIAL amu (not signed off): 2 passed; not run: lock, coverage, mutants, ...

Not checked
-----------

The benches do not show that the block drives these ports as the specification's other sections
require, for example that a dispatcher frees a slot only with its last read or that ingress allocates
only while ``slot_avail`` is high. That is the block bench's part, and the stimulus here keeps to those
rules rather than testing them. The slot bench uses one queue number and the buffer bench the default
four entries and eight queues. ``scan_en`` stays low, so the entries' clock gates run in function mode
only. The mutants check was not run again, because sign-off runs it on the block bench alone and its
result for mutants 9 and 29 cannot change.
