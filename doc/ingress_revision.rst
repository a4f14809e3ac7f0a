Bonito-AMU Ingress Revision
===========================

This revision of the ingress was specified to carry one message a cycle for every message of 8 to 32
bytes, from one context and from four contexts interleaved beat by beat. It replaces the input and
skid registers, the two pending write entries, the old-message state of allocation and the pacing.
The header finder's step, the rotators, the residues, the operation stage and everything behind it
stay as they are. It is not built, and the Bonito-AMU Specification describes the ingress as built.
Release 1.1 takes up a beat buffer, the four pending entries and the older message states without any
pacing, under the zero-load latency rule, and leaves the tail path out for its area (Bonito-AMU
Specification, Tail beats).

Under the specification's latency rule (13 cycles for a message whose context is alone in ingress,
15 among interleaved contexts) the revision's cycle model reaches 93.6 messages per 100 cycles at
worst, because a registered ``ing_tready`` must admit each beat before it is seen and the two
further cycles leave no room for the costliest beat that can come. Only a pacing that knows each
beat in the cycle it arrives reaches 99.0 there, and ``ing_tready`` cannot be formed that late. With
16 cycles the model reaches 99.0, with no margin against 99 (design review row V10). Two probes of
the revision's costliest parts then measured its added state and paths at 82,056 um2 of die against
the limit of 80,000, and the port's path for two headers at -70 ps after the clock tree, about -50
ps once routed (Ingress revision probes record, rows V5 and V9). The revision therefore meets the
goal neither within the specification's rule nor, at 16 cycles, within the clock and the die limit,
and the crossing rate stays open.

Why the built ingress stops at 83.4
-----------------------------------

One write and one completion are taken a cycle, so the writes of steps with two writes must wait in
ingress while the steps that carry none go by. Four contexts in phase bring those steps together,
and the built pacing holds every message to 13 cycles, so it stops the port before the writes can
wait long enough. The two pending entries, the single old message a context and the finder step
that a tail beat costs each bind as well (Crossing rate record). The revision removes all four
limits together. With 16 cycles among interleaved contexts, a cycle model of the rules below
(``scripts/ingress_model.py``) gives 99.0 messages per 100 cycles at worst, and with the pending
entries or the tail beats left as built, or with a shallower queue, at least five lengths fall below
99. The rules are written for that bound.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Beat queue
     - Four accepted beats in order, each with the port's tracking of its context and the tail
       flag. Replaces the input and skid registers.
   * - Header finder
     - One beat, one step a cycle, as built. Loads the first beat of the queue that is not a tail
       beat, past at most two tail beats.
   * - Tail path
     - Writes up to two tail beats a cycle from the head of the queue into the pending entries,
       without a finder step.
   * - Pending entries
     - Four writes in stream order, each with the state of its message. One leaves a cycle into the
       operation stage.
   * - Pacing
     - Keeps the finder's and the write stage's schedule of the accepted beats, and raises
       ``ing_tready`` for the next cycle only when any beat that can come next meets its bound.

Beat queue
~~~~~~~~~~

The queue holds four beats in the order they were accepted. ``ing_tready`` is raised for the next
cycle only while an entry will be free then, so no beat is ever refused for room, and a core reset
empties the queue. Each entry keeps the beat (data, keep, context, last), the position of its first
header and whether that header is straddled, the open message's rotation, and the tail flag, all
from the port's tracking of its context (Pacing). The finder and the tail path read the entries
from the head. A beat accepted in cycle 1 can be under the finder in cycle 2, as in the built
ingress, so a lone message still reaches dispatch in 9 cycles.

Tail beats
~~~~~~~~~~

A tail beat is the last beat of a batch (``ing_tlast``) that holds only the end of its context's
open message, whose header was found in an earlier beat, and ends exactly at that message's last
byte. No header starts in it, so it needs no table read and no finder step. The port knows such a
beat from its context's tracking (open, not straddled, and the bytes still to come equal to the
beat's byte count), and rotates it into slot alignment by the context's rotation before the queue
stores it. Every other beat goes to the finder.

The tail path takes the tail beats at the head of the queue, at most two a cycle, and writes each
into the pending entries as the message's last write: the context's residue below the rotation and
the rotated beat above it, as the finder's merge does. It takes them when the finder holds no beat
ahead of them, so that writes stay in stream order. A tail beat whose context had a step in the
same cycle is taken in the next cycle, when its residue is readable through the staging register.
When the finder finishes a beat and the head of the queue holds one or two tail beats, the finder
loads the beat behind them, and the tail path writes them in the next cycle ahead of that beat's
first step. Three tail beats in a row leave the third for the following cycle.

Pending entries and message state
---------------------------------

The four pending entries hold writes in stream order, and the oldest leaves into the operation
stage each cycle that it has room. A finder step is taken only when the entries, after the write
that leaves in that cycle, have room for its writes and those of the tail beats that go ahead of it.

Each entry carries the state of its message (queue, slot, start bank, beat, core, handler address,
handler and length, allocated and dropped, about 60 bits), so the state that allocation kept for
each context's message before its last header is no longer needed, and a context can have any
number of messages with writes waiting. A write of an open message takes its context's state when
it enters the entries. A write of a message whose header is in the same step takes the allocation
result of that header in the next cycle, when the header is in the operation stage, and keeps its
entry waiting until then if allocation waits for a slot or FIFO entry. Writes still leave in the
order of their bytes in the stream, so messages complete, and take sequence numbers, in stream
order.

Pacing
------

Tracking
~~~~~~~~

The port tracks every context's next beat: whether a message is open and how many of its bytes
are still to come, whether a header is straddled and how many of its bytes are held, and the
rotation. When it accepts a beat it follows the headers that start in it. The end of the header at
each byte position is formed in parallel from the beat's length bytes, as the built port already
does for one header, and the port follows the first two: the end of the first header selects the
second's end. A beat with at most two headers starting in it therefore leaves its context's
tracking exact in the cycle that accepts it, and its cost (finder steps and the writes of each step)
is known then. For a beat with three or four headers starting in it, the queue works out its cost
and its context's tracking in the next cycle, from the stored beat. Until then its context's next beat counts as the costliest beat there is.

Schedule
~~~~~~~~

The pacing keeps the schedule of the accepted work as the finder and the pending entries will run
it: the cycle of the last finder step and the cycle in which the last accepted write leaves. A beat
of k steps with w(1) to w(k) writes, appended to the schedule, takes its steps one a cycle from the
cycle after the last one, and not before the cycle after it is accepted, each step no earlier than
the pending entries have room for its writes. Its writes leave one a cycle, each no earlier than its
step and no earlier than the cycle after the last accepted write. A message's latency is 9 cycles
plus the cycles by which its write leaves after the cycle after its last beat is accepted. Tail beats
take no step and one write. Both cycles are kept relative to the present cycle and fall by one each
cycle, and a finder or write stage that stands still (allocation waiting for a slot or FIFO entry,
the table or the ordering unit not ready) holds them.

Admission
~~~~~~~~~

``ing_tready`` is a register. It is raised for the next cycle only when the beat that can come then
meets its bound if it is accepted in that cycle, with the schedule as it will be. When a beat waits
on the port, it is the next one, and its context is known. When the port accepts a beat, the next
one can be of any context. In both cases the beat is judged as the costliest beat its context's
tracking allows: its first header where the tracking puts it, and every message from there of 8
bytes with its own write, after the end of the open message. The bound is 13 cycles when every beat
and pending write inside ingress is of that context, and 16 otherwise. A beat counted as the
costliest is later counted at its real cost, which can only be lower.

The judgment for the next cycle uses the schedule after the beat accepted in the present cycle,
whose cost comes from the port's two headers. Because those costs take few values, each selects
one of a set of judgments that are formed from registers only, as the built pacing does with its
comparisons.

Resets and cut batches
----------------------

A core reset clears the queue, the finder's beat, the pending entries with their message state, the
schedule and every context's tracking, so a message or header cut by it is gone, as in the built
ingress. A batch that ends inside a message or a header is truncated as before. Its last beat is
not a tail beat, because it does not end at its message's last byte, so the finder truncates it
and allocation frees its slot. A tail beat waiting in the queue when a reset comes is dropped with
the queue.

Timing paths
------------

The port's two headers add one 25-way select of a 9-bit end to the path from ``ing_tdata`` that
today ends with +16.1 ps at SS (layout route-10), followed by the selection of precomputed
judgments, about 100 ps more, so that path must be rebuilt before anything else: the second
header's end selected from the per-context first ends in parallel with the context select, and
the judgments formed for each of the few cost classes from registers. The tail rotation at the
port is a 32-way byte rotation of the port's beat by a registered rotation selected by
``ing_tid``, in parallel with the tracking. The tail path's merge is a 4:1 residue select and a
2:1 byte select per tail beat behind registers. The finder's load takes one of the first three queue
entries, which adds a 3:1 select in front of the load that today drives some 1,100 registers
through copies of the load enable. The schedule is a chain of at most five small additions and
maximums on 5-bit values behind registers. These paths are judged on the placed design, with scan
flops, clock gates, OCV and uncertainty, before the layout is closed.

The timing probe built the port's second header in that form (Ingress revision probes record). The
path into the tracking registers ends at -23.2 ps after placement and -70.0 ps after the clock tree,
against +43.5 ps and +2.6 ps for the built design, and the path into ``ing_tready`` at +0.6 ps and
-20.7 ps.

Size
----

The queue adds two beats of storage to the two registers it replaces, the pending entries two
entries, and the message states of the writes that wait (built in the probe as three older states a
context in allocation), with the port's rotator for tail beats, the tail path's two merges and the selects in front of each. The area probe built these
(Ingress revision probes record): 1,835 um2 more synthesized area, 1,665 more registers and 13,284
more cells, which give a die of 82,056 um2 at 48% utilization against the limit of 80,000 um2
(77,844 um2 today), before the new pacing and the fixes of the review.

Rate and latency
----------------

``scripts/ingress_model.py`` runs the bench's crossing sweep (16 batches of 40 messages, contexts in
turn, messages whose last byte is accepted over a window of 500 cycles that starts 64 cycles after
the first of them) through the rules above. The table gives the lowest rate over every length and
mix and the number of lengths and mixes below 99 (Crossing rate record, Model of the revised
ingress, gives every length).

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Rules
     - Lowest
     - Below 99
   * - interleaved bound 15 (the specification's)
     - 93.6
     - 20
   * - interleaved bound 15, ideal pacing
     - 99.0
     - none
   * - interleaved bound 16
     - 99.0
     - none
   * - bound 16, port follows one header
     - 88.8
     - 14
   * - bound 16, one tail beat a cycle
     - 98.6
     - 5
   * - bound 16, three beats in the queue
     - 98.4
     - 5
   * - bound 16, three pending entries
     - 93.6
     - 21
   * - bound 16, tail beats take a finder step
     - 97.2
     - 6
   * - bound 13, the revised structure
     - 83.8
     - 24

The ideal pacing admits each beat knowing its cost in the cycle it arrives, which a registered
``ing_tready`` cannot do. Six pending entries or four writes into them a cycle change nothing at 16
cycles.

Review
------

The review of this text before any RTL (design review rows V1 to V16) worked the sweep, the mixes,
tail beats, resets, cut batches, allocation waits and the latency bounds through the rules and the
model. Besides the three findings above it found faults in the rules that would corrupt data or
order if built as written: a tail beat that needs two slot writes (V1), a skipped tail that leaves
its context open (V2), message state taken before allocation writes it (V3), a tail of a skipped or
discarded message (V4), a costliest beat that undercounts an open message of two writes (V6), and a
beat accepted before its context's tracking exists (V7). Each row gives the fix. They are not folded
into this text, since the revision is not built.

Verification
------------

The bench keeps every check of the built ingress that the rules do not change. The latency run
checks each message against its bound (13 or 16), and the pacing's admission at the exact edge for
a waiting beat in every case the rules name: behind beats of one to four steps, with the finder
standing still on allocation, behind tail beats, and after a beat whose cost the queue works out a
cycle late. Each new check is seen to fail on a scratch mutant of the rule it checks. The crossing
sweep's rates are compared with the model's, length by length, for one and four contexts.
