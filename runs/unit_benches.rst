Unit benches
============

Two rules of the specification show at no port of the block: the slot order of each queue (Bonito-AMU
Specification, Slot layout) and the write buffer's priority list, in particular that an entry of
another queue on the wanted bank's number is free and is written when stage A brings nothing
(Bonito-AMU Specification, Write buffer). Sign-off's design check fails a block bench that reaches
inside the design, so the mutants check of release-3 left mutant 9 (bit 3 of ``u_slots.last_alloc``
stuck at 1 outside reset) and mutant 29 (the queue compare of ``u_write_buffer.entry_free`` stuck at 1)
alive.

Two unit benches drive the modules' own ports. ``tb/unit/queue_slots_tb.sv`` drives ``amu_queue_slots``
(queue 5) with allocations to its queue and to others, commits of its queue and of others, pops, frees by
the last read in and out of order, drops of its own and of other queues, idle cycles and resets of one to
four cycles. Its reference offers the first free slot after the last allocated, wrapping from 15 to 0,
takes slot 15 as the last allocated and start bank 0 after a reset, advances the start bank by the
beat-count parity, offers a freed slot from the second cycle after its port and a dropped slot from the
next cycle. It also counts the FIFO entries that commits of queue 5 take and pops return, and expects
``fifo_avail`` high while fewer than eight are held, registered from the values after the cycle's
allocation, commit and drop.
``slot_next``, ``slot_avail``, ``fifo_avail`` and ``start_bank`` are compared in every cycle.
``tb/unit/write_buffer_tb.sv`` drives ``amu_write_buffer`` with random stage A beats, a wanted queue and
bank that hold for a few cycles, and queue heads, and checks every cycle's write against the priority
list, the announce (``wr_next_*``) and the pending mask of every valid head, and in the next cycle the
queue, bank, row and data of stage B. Both benches run with every assertion on from a random start
state, print their seed and counts of the cases reached, and fail when a kind of case was reached too
rarely.

``scripts/unit_benches.sh`` (``make unit``, CI step ``unit-benches``) builds both in Verilator and runs
seeds 1 to 4 of 6,000 cycles each. Seed 1 of the write buffer reported::

    write_buffer_tb: choices: 153 urgent entry, 2077 stage A beat, 719 free entry, 138 forced, 2875 none
    write_buffer_tb: 284 writes of another queue on the wanted bank's number (116 with stage A empty), ...
    write_buffer_tb: PASS seed 1

FIFO entry reserved at commit
-----------------------------

Commit da8c411 moved the reservation of a queue's FIFO entry from allocation to the commit of the
message's last write (Bonito-AMU Specification, Ordering). ``amu_queue_slots`` gained ``fifo_avail``,
``commit_valid`` and ``commit_queue``, its ``slot_avail`` no longer depends on the count of entries, and
a drop returns no entry. The slot bench of 5f28b41 left the two new inputs open, so Verilator started
them at random values and the RTL's own assertions (a commit while ``fifo_avail`` is low, more than
eight entries held) stopped every seed within the first ten cycles.

The bench now drives a commit of queue 5 only while ``fifo_avail`` is high, either of a message already
allocated and not yet committed or of the message allocated in the same cycle (a one-beat message), and
commits of other queues at any time. A pop takes the oldest message committed in an earlier cycle, the
frees follow the pops in read order (or in any order in the mixed mode), and a drop cuts short only a
message that has not committed. The busy, any-order and fill modes are kept, and the fill mode's commits
outrun its pops, so cycles with every slot in use and cycles with every entry held both occur several
hundred times a seed. Besides the earlier counts, a seed now fails with fewer than 100 commits together
with their allocation, 100 commits together with a pop, 100 commits of other queues, or 20 commits in
the cycle after a pop from a full FIFO. A run of 300 cycles (``+cycles=300``, seed 1) fails on its case
counts.

The script now builds with ``-Werror-PINMISSING``, so a bench that leaves a port of its module open no
longer builds. The bench of 5f28b41 against the current RTL fails that way (``%Error-PINMISSING ...
Instance has missing pin: 'fifo_avail'``, and the same for ``commit_valid`` and ``commit_queue``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Slot bench and script
     - ``UNIT_RUNS=queue_slots scripts/unit_benches.sh`` on the RTL of da8c411, seeds 1 to 4
   * - 5f28b41
     - 4 fail, the RTL's assertions within the first ten cycles
   * - bench of 5f28b41, script of b9b9889
     - the bench does not build (three missing pins)
   * - b9b9889
     - 4 pass

``make unit`` from an empty build folder passes all eight runs in 10.2 s. Seed 1 of the slot bench
reported::

    queue_slots_tb: 2020 allocations (1296 after an idle cycle, 275 wraps), 1739 frees (334 out of order), 157 drops, 12 resets
    queue_slots_tb: 1837 commits (396 with the allocation, 581 with a pop, 64 just after a pop from full), 629 of other queues, 1775 pops
    queue_slots_tb: 419 cycles with every slot in use, 499 with every reservation held
    queue_slots_tb: PASS seed 1

Over seeds 1 to 4 every slot was in use in 417 to 548 cycles, every entry was held in 269 to 499, and 27
to 64 commits followed a pop from a full FIFO in the next cycle.

Seen to fail
------------

Each check was seen to fail on a copy of the RTL with one change applied by hand outside the repository,
given to the script in place of the design file (``UNIT_BUILD=DIR scripts/unit_benches.sh
COPY/amu_queue_slots.sv``, which runs the CI runs ``queue_slots`` and ``write_buffer``). The copies below
were made again on the RTL of bfce99e, which releases a dropped slot in the cycle of its port, and run
with the bench and script of 2eacfb1. Each carries the same change as its earlier copy on the RTL of
da8c411, except that the copy in which a drop returns an entry now returns it in the cycle of the drop.
Every copy fails all four seeds of ``queue_slots`` and passes all four of ``write_buffer``, and the first
error of each seed comes from the bench's own checks except where the table says otherwise. Under mutant
9 (sign-off's mutant of ``u_slots.last_alloc``, bit 3 at 1 outside reset) the copy takes slot 8 as the
last allocated after the first allocation (slot 0), and so offers slot 9 instead of slot 1::

    FAIL  queue_slots  seed 1  status 1  (queue_slots_tb: ERROR cycle 3: slot_next 9, expected 1 (last allocated 0, used 0001))

With the room computed as if there were no commit, seed 1 fails at cycle 31. Queue 5 held seven entries,
and the one-beat message allocated and committed in cycle 30 took the eighth, but the copy still showed
room::

    FAIL  queue_slots  seed 1  status 1  (queue_slots_tb: ERROR cycle 31: fifo_avail 1, expected 0 (reserved 8))

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Copy of ``amu_queue_slots.sv`` (RTL of bfce99e)
     - ``queue_slots``, seeds 1 to 4
     - first error, cycle in seeds 1, 2, 3 and 4
   * - as committed
     - 4 pass
     - none
   * - room for a commit computed without the commit
     - 4 fail
     - ``fifo_avail``, 31, 375, 144 and 562
   * - a pop does not return its entry
     - 4 fail
     - ``fifo_avail``, 23, 20, 20 and 22
   * - the entry also counted at allocation
     - 4 fail
     - ``fifo_avail``, 10, 11, 12 and 11
   * - mutant 9, ``last_alloc`` bit 3 at 1
     - 4 fail
     - ``slot_next``, 3, 3, 4 and 5
   * - ``slot_avail`` still gated by the room for a commit
     - 4 fail
     - ``slot_avail``, 31, 375, 144 and 562
   * - a drop still returns an entry
     - 4 fail
     - ``fifo_avail`` at 31 in seed 1, the RTL's assertion of at most eight entries in seeds 2 to 4. A
       build without assertions fails on ``fifo_avail`` at 31, 19, 20 and 22.
   * - room for a commit computed without the pop of the cycle
     - 4 fail
     - ``fifo_avail``, 33, 163, 147 and 552
   * - no limit on entries
     - 4 fail
     - ``fifo_avail``, 31, 375, 144 and 562
   * - start bank toggled on every allocation
     - 4 fail
     - ``start_bank``, 2, 4, 2 and 2

Seeds 1, 3 and 4 fail in the same cycles as the copies of da8c411 did on the bench of the time. In seed
2 slot 12 was dropped in cycle 130 and is free a cycle sooner, so the stimulus differs from cycle 131 on,
and the errors moved from cycle 373 to 375, and from 371 to 163 for the room computed without the pop.

The buffer bench and ``amu_write_buffer.sv`` are unchanged since 5f28b41, and their copies were not run
again. Their earlier results follow. Under mutant 29 the buffer bench fails at cycle 74 of seed 1. Stage A was empty, queue 2's
bank 1 was wanted and the one entry held a beat of queue 1 on bank 1, which the copy did not write.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Copy of ``amu_write_buffer.sv`` (earlier run)
     - ``write_buffer``, seeds 1 to 4
   * - as committed
     - 4 pass
   * - mutant 29, queue compare of ``entry_free`` at 1
     - 4 fail, stage B write
   * - pending mask without the slot compare
     - 4 fail, ``pending``
   * - forced write not announced
     - 4 fail, ``wr_next_valid``
   * - stage A beat passes an entry of its queue and bank
     - 4 fail, stage B write
   * - lowest free entry instead of the oldest
     - 4 fail, stage B write

Drop timing
-----------

A message that is cut short after its allocation releases its slot, and the specification (Ordering)
registers the queue status from the values after the current cycle's allocation, commit and drop. Up to
c333d24 the RTL kept a drop in a register and cleared its slot one cycle later, as it does a free, so the
dropped slot was missing from ``slot_avail`` and ``slot_next`` for one cycle. Since bfce99e the RTL
clears a dropped slot in the cycle of its port, and a free keeps its one cycle of delay. The assertion
on a drop now checks that the dropped slot is in use. The bench of 2eacfb1 takes drops at this timing in
the CI run ``queue_slots``, and the separate run ``queue_slots_drop_next_cycle`` was removed.

The allocator of c333d24 fails the run in all four seeds. Seeds 1, 3 and 4 fail where the dropped slot
was the only free one. In seed 1 queue 5 allocated slot 14, its last free slot, in cycle 161 while slot
6 was dropped, and the RTL offered slot 6 only from cycle 163::

    FAIL  queue_slots  seed 1  status 1  (queue_slots_tb: ERROR cycle 162: slot_avail 0, expected 1 (used ffbf))

In seed 2 slot 6 was freed in cycle 74 and slot 13 dropped in cycle 75, so in cycle 76 the first free
slot after slot 7 was 13. The RTL, still holding the drop, offered slot 6, and an allocation in that
cycle would have taken it out of the slot order::

    FAIL  queue_slots  seed 2  status 1  (queue_slots_tb: ERROR cycle 76: slot_next 6, expected 13 (last allocated 7, used dfbf))

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL of ``amu_queue_slots.sv``
     - ``scripts/unit_benches.sh`` with the bench of 2eacfb1, ``queue_slots`` seeds 1 to 4
   * - c333d24
     - 4 fail, ``slot_avail`` at cycles 162, 174 and 614 in seeds 1, 3 and 4, ``slot_next`` at cycle 76
       in seed 2
   * - bfce99e
     - 4 pass

The four ``write_buffer`` seeds pass in both. ``make unit`` from an empty build folder passes all eight
runs in 12.1 s. Seed 1 of the slot bench reported::

    queue_slots_tb: 2053 allocations (1300 after an idle cycle, 322 wraps), 1773 frees (276 out of order), 162 drops, 12 resets
    queue_slots_tb: 1858 commits (428 with the allocation, 607 with a pop, 97 just after a pop from full), 633 of other queues, 1809 pops
    queue_slots_tb: 563 cycles with every slot in use, 691 with every reservation held
    queue_slots_tb: PASS seed 1

Sign-off
--------

The design check still passes with the new bench in ``tb/unit/`` (``signoff run signoff/amu.toml --only
design``)::

    PASS  design       14 of 14 items passed, 4 s

At e60f3fc the design and bench checks passed with the unit benches present (``--only design,bench``,
bench 16 of 16 items in 233 s). The bench check was not run again, because the block bench is unchanged.

Not checked
-----------

The benches do not show that the block drives these ports as the specification's other sections
require, for example that a dispatcher frees a slot only with its last read or that ingress allocates
only while ``slot_avail`` is high. That is the block bench's part, and the stimulus here keeps to those
rules rather than testing them. The slot stimulus is looser than the block in three ways that the
module cannot see: a queue may hold more than four open messages, a pop may come in the cycle after its
commit, and a free in the cycle of its pop. The slot bench uses one queue number and the buffer bench
the default four entries and eight queues. ``scan_en`` stays low, so the entries' clock gates run in
function mode only. The mutants check was not run again, because sign-off runs it on the block bench alone and its
result for mutants 9 and 29 cannot change.
Neither the block bench nor sign-off was run on the RTL of bfce99e for this record.
