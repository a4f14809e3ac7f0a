Bonito-AMU Specification
========================

The active-message unit (AMU) receives batches of active messages from the transport receive
layer of one 200 Gb/s NIC port, splits each batch into messages, stages every message in one of
``NUM_QUEUES`` queues and dispatches it to one of 16 host cores. Messages of one source are
dispatched in the order in which they completed at ingress, and no core receives more messages
than its credit limit allows. The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with about 86,000 placed cells and 19 SRAM macros. ``NUM_QUEUES`` is 8.

The block sustains one 32-byte beat per cycle at ingress and at dispatch, and one message per
cycle when every message fits in 32 bytes (up to 24 argument bytes), whatever its offset in the
beat. Ports, registers and
formats are specified in Bonito-AMU Interface, and the chip-level rules in Bonito-AMU
Integration Notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 54 16

   * - Unit
     - Module
     - Function
     - Clock
   * - Reset
     - ``amu_reset``
     - Two-flop synchronizer and registered reset tree for each clock
     - clk, clk_ctrl
   * - Ingress
     - ``amu_ingress``
     - Beat buffer (input register and a ring of two beats), four batch contexts with byte
       residue, header finder, 32-byte byte rotator, four pending write entries, slot
       allocation requests with three older message states a context, bank write requests
     - clk
   * - Handler table
     - ``amu_htable``
     - 256x32 lookup by handler ID, control access, clearing sweep
     - clk
   * - Ordering
     - ``amu_order``
     - Issue and release numbers in two 128x64 register files, readiness, clearing sweep
     - clk
   * - Queue (one per queue)
     - ``amu_queue``
     - Slot free mask, start bank, descriptor FIFO in flops (head register and seven-entry
       ring), ready bit of every entry
     - clk
   * - Write buffer
     - ``amu_write_buffer``
     - Four beat entries between write stages A and B, choice of the bank write, the pending
       beats of every queue head
     - clk
   * - Bank pair (one per queue)
     - ``amu_bank_pair``
     - The queue's even and odd 64x256 banks, their write and read control, first read-mux
       stage
     - clk
   * - Dispatcher
     - ``amu_dispatch``
     - Round-robin grant, per-core credits, read engine with one beat of read-ahead, late
       register, read-data mux, descriptor insertion, hold register, output skid buffer
     - clk
   * - Control
     - ``amu_ctrl``
     - AXI4-Lite slave and status on clk_ctrl, request and response crossing, configuration
       registers and error counters on clk
     - clk_ctrl, clk

SRAMs, clock gates and reset synchronizers sit behind one-cell wrappers: ``amu_bank_ram``
(fakeram7_64x256), ``amu_table_ram`` (fakeram7_256x32), ``amu_state_rf`` (fakeregfile_128x64),
``amu_clock_gate`` (ICGx2_ASAP7_75t_R) and ``amu_sync``. The kit ships no usable simulation
model for the macros, so the testbench carries its own models with the LEF pin names.

All FIFOs, the ready-bit compare, the arbiter and the credit counters are placed together beside
the dispatcher, because grant, pop, credit update and the head compare close in one cycle. Each
bank pair receives only registered requests.

Operation
---------

A header is found in cycle 2 after its beat is accepted. The handler table is read in the same
cycle, and in cycle 3 the entry selects the queue and core. A slot of that queue is reserved
in cycle 3 (allocation). When no slot is free, the header waits in allocation, which holds it and
one operation more, and the finder then stands still. The beat buffer in front of the finder then
fills, and ``ing_tready`` falls when it has no room left, which stalls all four contexts. The
message's last write reserves an entry of the queue's descriptor FIFO (commit), and it waits in the
same way while the FIFO has no free entry. The arguments are rotated into slot alignment and
written beat by beat into the queue's banks through the write buffer.

A message completes in the cycle in which its last byte leaves the rotator. Completion starts
the ordering read (O0), the message receives the next sequence number of its source (O1), and
its descriptor is written into the FIFO entry reserved for it (O2). A descriptor is ready when
its sequence number equals its source's release number. The dispatcher grants at most one ready
head per cycle, round robin among queues whose head core has a credit. The grant pops the head and
spends a credit, the release number is written and broadcast in the next cycle, and the message's
beats are read from the banks and sent as one packet.

Slot layout
~~~~~~~~~~~

A queue has 16 slots of eight beats. A message is stored exactly as it arrived, header at slot
byte 0 and argument byte n at slot byte 8 + n, so a message of L argument bytes takes
ceil((8 + L) / 32) beats (one to eight). At dispatch the header bytes are replaced by the
descriptor.

Beat k of slot s is stored at row 4s + k/2 (integer division) of bank (b + k) mod 2, where b is
the start bank kept with the slot. Each message of a queue starts on the bank opposite to the
last beat of the previous message allocated to that queue, so the write stream of one queue
alternates between the two banks across message boundaries. At allocation the queue's start
bank register advances by the parity of the message's beat count. It is 0 after a core reset.
Slots are allocated round robin. A queue offers the first free slot after the one it allocated
last, counting upward and wrapping from 15 to 0. A core reset makes slot 15 the last allocated,
so after a reset every queue takes slots 0, 1, 2 and onward while they stay free. Slots held by
open messages or by messages not yet read are skipped, so the order can have gaps. No port of the block shows which slot holds a
message, so the block testbench, which sees the design only at its ports, cannot check this order. The
unit testbench of ``amu_queue_slots`` checks it at the module's own ports, with the start bank, the
reservations and the slot offered after a reset (see Verification).

A slot is freed by the last read of its message. It can be allocated again two cycles after that
read is presented, and its first new write follows at least two cycles later. A message that is
cut short by the end of its batch after allocation frees its slot. It never held a FIFO entry,
and its partial data is never read.

Pipeline and latency
--------------------

Cycles are counted from the clock edge that accepts a message's last beat into the beat buffer
(cycle 1). The table is the path of a one-beat message that is alone in ingress and at dispatch.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Front
     - Back
   * - 1
     - Input register, the head of the beat buffer
     -
   * - 2
     - Header found, table read launched, O0 launched, arguments rotated
     - O0: both register files read
   * - 3
     - Entry on the table output and captured, queue and slot allocated, write request formed
       (stage A), commit with the FIFO entry taken
     - O1: sequence number, issue write, ready bit
   * - 4
     - Stage A beat chosen for stage B by the write buffer
     - O2: descriptor written into its FIFO entry
   * - 5
     - Bank write presented
     - Grant and credit update
   * - 6
     -
     - Bank read presented, release write and broadcast
   * - 7
     -
     - Read data registered after the 2:1 stage in the bank pair
   * - 8
     -
     - Dispatch register loaded, ``dsp_tvalid`` high in cycle 9

The latency is counted from the accepting edge of a message's last ingress beat to the first edge at
which ``dsp_tvalid`` is high with the message's first beat. A message meets no contention when, as
seen at the ports, every earlier message has been dispatched (its last dispatch beat accepted)
before the edge that accepts the message's first beat, every beat accepted from that edge until the
message's first dispatch beat is one of its own beats, and its core has a credit and ``dsp_tready``
is high from its last ingress beat to its first dispatch beat. Earlier means accepted since the last
core reset. A message that the block drops (its handler entry invalid or a reserved source bit set)
counts as dispatched at once when it shares the message's first beat, which only a dropped message can
do, because a batch starts at byte 0 of a beat. Otherwise it counts as dispatched 24 cycles after the
edge that accepts its last beat, or after the last dispatch beat of an earlier message if that comes
later. From that edge the finder has at most 23 cycles of work left: the four pending writes and the
rest of its own beat, which it loaded at least a cycle before (eight cycles), and the two beats that
the beat buffer holds ahead of the last beat and the last beat itself (five cycles each, as for the
contended bound below). Table accesses start at least ten cycles apart and each holds a step for one
cycle, so at most three add to that, and a beat accepted at the 25th edge or later finds the finder
and its pending entries empty. The latency of such a message is its zero-load latency, which is at
most 13 cycles whatever its context.

A lone one-beat message reaches dispatch in 9 cycles. A header that crosses a beat boundary is found
in the first step of the beat that brings its second part, so such a message reaches dispatch 9
cycles after that beat. A message of several beats is written one slot beat per ingress beat, and
its last write leaves the finder in the step of its last beat, except when the rotation leaves two
slot beats in that ingress beat, which takes one more cycle (10 cycles). A message that ends in a
tail beat takes the tail beat's step (9 cycles), and the first message after a reset is alone like
any other. Each dropped header in front of the message in its first beat takes one step, one cycle
more each, and a control access to the handler table in the header's cycle holds the step for one
cycle. A message behind three dropped headers therefore reaches dispatch in 12 cycles, and every
uncontended kind ends within 13. The latency run measures each of them.

Every other message is contended: a later header of a beat that holds several, the second write of
a step, a message of a batch that offers more than one message a cycle, and the messages of
interleaved contexts. The buffer depths bound a contended message at 34 + ``NUM_QUEUES`` cycles (42
at eight queues) in traffic of one-beat messages while, from the first beat of the oldest message not
yet dispatched at the edge that accepts the message's first beat to the message's first dispatch beat,
``dsp_tready`` stays high, no core reaches its credit limit, no queue holds eight messages not yet
dispatched and no control access reaches the handler table:

- Ahead of the message's last write, in cycle 1 of its last beat, there are at most the four writes
  in the pending entries, the rest of the finder's beat, the two beats that the beat buffer holds
  ahead of the last beat (it holds three), and the writes and steps of the last beat before the
  message's own write.
- A beat has at most four steps. Its first step writes at most two slot beats and every later step
  at most one (Header finder), so a beat costs at most five cycles of writes or of steps without a
  write.
- From cycle 2 every cycle lets a write leave the pending entries or takes a step without a write,
  because the finder stands still only while the entries are full or a header waits for an older
  state (Write stage), and in both cases a write leaves. With no slot or FIFO wait, allocation takes
  one operation a cycle.
- The last write therefore leaves by cycle 2 + 4 + 5 + 2 x 5 + 4 = 25, 23 cycles after a lone
  message's, and its descriptor is ready 3 cycles later as in the table.
- At dispatch every message is one beat and each grant sends one. The message's beat waits at most
  two cycles in the write buffer (Write buffer), and its head is then granted within ``NUM_QUEUES``
  grants, one a cycle, because round robin passes at most the ``NUM_QUEUES`` - 1 other queues. A
  first read that meets the announced write, or that the engine takes behind the beat of the grant
  before, comes one cycle after the grant (Read-ahead). Dispatch therefore adds at most 2 +
  (``NUM_QUEUES`` - 1) + 1 cycles, and the bound is 9 + 23 + ``NUM_QUEUES`` + 2 = 34 +
  ``NUM_QUEUES``.

A message of several beats at dispatch holds the port for one cycle a beat, and round robin can send
several such packets of other queues first, so a message behind them has no bound from the buffer
depths. Neither has a message that waits in allocation for a full descriptor FIFO or a slot, which
stops every context behind it, nor one that waits for a credit or the host (Bonito-AMU Integration
Notes, Latency).

With all four messages of a beat in one queue, the four writes are presented in cycles 5 to
8 on alternating banks and the reads in cycles 6 to 9 on the same alternating banks, so each
read meets the write of the other bank. The bank write is presented in cycle 5 from stage B so
that the dispatcher in cycle t learns the write of cycle t + 1 from the write buffer and can
choose its read before the write is presented.

Header finder
~~~~~~~~~~~~~

The finder holds one beat and works through it in steps, one step per cycle. A step takes the
open message of the beat's context and at most one header, because the handler table has one
read per cycle: every header found is one table read, so the finder can never find more than one
header per cycle, and one message per cycle means that every finder cycle finds a header. For
messages of at most 32 bytes (up to 24 argument bytes) each message is found in exactly one step
and written with exactly one bank write (its one slot beat), so the finder and the write stage
each need one cycle per message and nothing else.

Four batch contexts interleave beats, so every context keeps its own state between its beats:
whether a message is open and is being skipped or discarded, the bytes of it still to come, its
rotation (the byte position at which it started) and its source, and a 248-bit residue register
behind its own clock gate. The residue holds the context's last beat rotated to the open
message's start, so the bytes of a message that crosses a beat boundary are kept while other
contexts' beats pass through the finder. A residue is written in the cycle after the step that
produced it, and a beat of the same context that is loaded in that cycle reads it from the
staging register instead.

A header that starts at byte 25 to 31 of a beat has only 7 to 1 of its 8 bytes in that beat (a
straddled header). The step that reaches it ends the beat and leaves the context straddled, with the
header's bytes at the bottom of the residue. The header is found in the first step of the context's
next beat, which is the cycle in which its second part is under the finder (cycle 2 after that beat
is accepted, as for any header), from the header bytes kept for the context and bytes 0 to 6 of the
new beat. The step is shallow: the residue's bytes come from the context's residue register, or from
the staging register for a beat that follows its own context, through one 4:1 context select and one
2:1 staging select, and each header byte is then chosen between a residue byte and beat byte 0, 1 or
2 by the number of bytes the residue holds (one to seven), which is a start register decoded when
the beat is loaded. The table read of a straddled step is therefore four 2:1 levels behind
registers, and this design does not change it. The next step takes the beat's first own header,
which starts where the straddled message ends.

The steps of a beat are the headers found in it: the straddled header that its second part
completes, and every header that starts in it with all eight bytes. For messages of 8 to 32
bytes every beat but one holds at least one such header, because the next header after a
message that starts at byte p <= 24 starts at byte p + m - 32 <= 24 of the next beat (m <= 32
the message bytes), and a message that starts at byte 25 or later is found in the next beat.
The one exception is a batch's last beat when it holds only the end of a message whose header
was found in an earlier beat (a tail beat), which costs one step with nothing found (see Tail
beats below).

Three things used to leave a finder cycle without a header. This design removes the first two.

- A straddled header with only its handler byte in the earlier beat (a header at byte 31) has
  its length in byte 0 of the new beat, so the end of the beat's first own header depends on
  that byte. The input register used to hold such a beat for one cycle so that the pacing could
  cost it. With no pacing the finder works out that end in the straddled step, and the beat passes
  like any other.
- A step that finds a header of context c while a write of an earlier message of c still waits
  in the pending entries used to wait, because allocation replaces a context's message state with
  each header. Allocation now keeps, for each context, the states of the three messages before its
  last header as well (57 bits each, Write stage), and each pending write counts the headers of its
  context that passed it (its age, 0 to 3), so that it uses the state of its own message.
- A batch's last beat that holds only the end of a message whose header was found earlier (a
  tail beat) takes a finder step with nothing to find. This remains (see Tail beats below).

The headers that shift a context's states down by one are exactly those that replace its message
state, which are the headers that are looked up: every header with a valid length and a valid
source, including one whose table entry is invalid and whose message is dropped. A header with a
bad length or a reserved source bit is counted and replaces nothing, and it ages no write. A write
that leaves in the same operation as a header of its context uses the state from before the shift,
so it is not aged. Writes still leave in the order of their bytes in the stream, so messages
complete, and take sequence numbers, in stream order. A step that finds a looked-up header of
context c waits while a write of c of age 3 stays in the entries after the write that leaves in
that cycle, since a fourth older state would be needed. The state that leaves the oldest position
then belongs to a message with no write left, because every write of a message older than a header
exists by the step that finds that header.

Write stage
~~~~~~~~~~~

The operation stage takes one header and one write per cycle, and every write of a message of at
most 32 bytes is that message's last, so it is also its completion, of which the ordering unit
takes one per cycle. A step writes the end of its open message and the whole of a new message
that fits after it (two writes), the end of its open message alone, a new message alone (one
write) or nothing, when its header's message crosses into the next beat. From one context a step
with two writes always follows one with none. Four contexts whose batches run in phase bunch the
steps with two writes together: for 24-byte messages each context carries four messages in three
beats, with writes of 1 and 0 in the first beat's two steps, 1 in the second beat's step and 2 in
the third's, so the four steps of the third beats bring eight writes in four cycles.

Four pending write entries take up the difference. They hold writes in stream order, and the
oldest leaves into the operation stage in every cycle in which allocation has room. The finder
takes a step only when the entries, after the write that leaves in that cycle, can take the step's
writes, so with four entries only a step of two writes behind four waiting writes waits. A write
that waits adds to its message's latency, which only the contended bound limits (Pipeline and
latency).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Content
   * - Pending entry (x 4)
     - 273
     - Valid, truncated, last, orphan, age (2), context (2), source (9), slot beat (256)
   * - Older state (x 3 x 4 contexts)
     - 57
     - Queue (4), slot (4), start bank, beat (3), core (4), handler address (23), handler (8),
       length (8), allocated, dropped
   * - Beat buffer entry (x 3)
     - 291
     - Beat (256), keep (32), context (2), last; the ring adds two 1-bit indices and a 2-bit count

Tail beats
~~~~~~~~~~

A tail beat costs one finder step, so a batch whose last beat is a tail beat takes one cycle more
than its messages (41 cycles for 40 messages, 97.6 per 100), from one context and from four. It is
the only loss left in the crossing sweep (Worked rates).

A tail beat needs no table read and no step, because it holds only the end of its context's open
message and ends exactly at its last byte. The finder could pass up to two tail beats at the head of
the beat buffer into two tail registers whenever it loads a beat, and load the beat behind them. Each
tail register would write its message's last slot beat in the next cycle, ahead of the step, through
its own byte rotator and residue merge. The cycle model gives 99.0 at worst for that rule, and the
rule built on a scratch branch gave 98.8 in the bench's crossing sweep (four contexts at 18 argument
bytes, every other length at 99.0 or more). Its structure, synthesized before its function was
built, adds 1,300 um2 of cells and puts the die at 82,130 um2 at 48% utilization, or 82,743 um2
with the header ends worked out for each of the three beats that placement needs, both within the
die-area goal of 74,000 to 86,000 um2 (Bonito-AMU Runs, Ingress revision probes). It is not built in
this release.

Worked rates
~~~~~~~~~~~~

For messages of m = 8 + L bytes, L = 0 to 24, the stream needs m / 32 beats per message, which
the port takes at up to one beat per cycle, and the finder one step and the write stage one
write per message. The table gives, for a batch of 40 messages from one context starting at byte
0, the beats, the steps per beat (fewest to most), the straddled headers, whether the last beat
is a tail beat, and the finder cycles per batch.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 14 14 12 12

   * - L
     - m
     - Beats
     - Steps per beat
     - Straddled
     - Tail beat
     - Cycles
   * - 0
     - 8
     - 10
     - 4
     - 0
     - no
     - 40
   * - 1, 2, 3
     - 9 to 11
     - 12 to 14
     - 1 to 4
     - 7 to 9
     - no
     - 40
   * - 4 to 7
     - 12 to 15
     - 15 to 19
     - 1 to 3
     - 5 to 10
     - no
     - 40
   * - 8
     - 16
     - 20
     - 2
     - 0
     - no
     - 40
   * - 9, 13, 17, 18, 21, 22
     - 17 to 30
     - 22 to 38
     - 1 to 2
     - 7 to 9
     - yes
     - 41
   * - 10 to 12, 14 to 16, 19, 20
     - 18 to 28
     - 23 to 35
     - 1 to 2
     - 0 to 9
     - no
     - 40
   * - 23
     - 31
     - 39
     - 1 to 2
     - 14
     - no
     - 40
   * - 24
     - 32
     - 40
     - 1
     - 0
     - no
     - 40

The offset of a message in its beat does not change its finder cost. A header at byte 0 to 24
is found in a step of its own beat, one at 25 to 31 in the first step of the context's next
beat, and the one-byte case at 31 no longer holds the beat. From one context every length runs
at one message per cycle in a steady window, except that a batch that ends in a tail beat takes
one more cycle. From four contexts the pending entries take up the bunched writes (Write stage), so
the same holds. The bench's ``crossing_msg_rate_pct`` (``+test=workload``, window as in
Verification) gives 97.4 at worst in run release-12, at 9 argument bytes from one context, and the
cycle model 97.2.
Every length whose batch ends in a tail beat runs at 97.4 to 98.2 in the bench, and every other
length and mix at 99.2 or more (Bonito-AMU Runs, Crossing rate).

Resets in mid-message
~~~~~~~~~~~~~~~~~~~~~

A core reset empties the beat buffer and clears every context's state in the finder, the finder's
beat, the residue staging register, the pending writes, allocation's two held operations and the
older message states, so a message or a straddled header cut by it is gone, as is the transport's
stream state. A batch that ends inside a message, or inside a header,
is truncated as before, and a truncated write that waits in the pending entries frees its slot when
it leaves.

Timing paths
~~~~~~~~~~~~

The port no longer feeds any logic but the beat buffer. ``ing_tdata``, ``ing_tkeep``, ``ing_tid``
and ``ing_tlast`` go to the input register through a 2:1 select and to the ring entry named by the
write index, and ``ing_tvalid`` reaches the ring's index and count and the ready register. The
finder's load remains the late path: a step's end reaches some 1,100 registers of the finder through
copies of the load enable, and the same enable now also loads the input register from the ring and
sets the input register's valid bit, the ring's read index and count, and the ready register. The age compare of the pending entries adds one 2-bit compare and an OR of three to the
step's take condition, and the state select in allocation becomes a 4:1 select in front of the
message-state select.

With sign-off's parasitics at SS, the ingress port's worst path on the routed layout of release 1.1
is a plain load of the ring from ``ing_tvalid`` (+94.4 ps on route-13, against +13.1 ps into the
pacing's registers on route-10 of release 1.0), and the worst path of the block is the finder's step
into its pending entries (+38.6 ps at sign-off). The figure of each path class at placement, global route and
after routing is in Bonito-AMU Runs, Layout of the ingress without the pacing.

Beat buffer
~~~~~~~~~~~

The beat buffer holds the input register and a ring of two beats (data, keep, context and last).
The input register takes the oldest beat whenever it is empty or the finder loads it in that cycle:
the oldest beat of the ring, or the beat accepted in that cycle when the ring is empty. Every other
accepted beat goes to the ring. The ring is written at its free end on every accepted beat, with no
clock gate, and only its count decides whether the beat stays there. ``ing_tready`` is a register. It is high in the next cycle only when the buffer, after this
cycle's acceptance and load, holds at most two beats, no core reset is applied and the clearing
sweeps of the handler table and the ordering unit have ended. A beat accepted in a cycle with
``ing_tready`` high therefore always finds room, and no beat is refused or taken twice at the edge at
which the ready falls. The ready follows neither the pending entries nor a forecast of latency, and
the port works out no header positions.

Without a tail path the depth does not change the rate: the cycle model gives 97.2 at worst in the
crossing sweep with two, three, four or five beats, and the bench gave 97.4 with three and 97.2 with
five, with the largest contended latency at 26 and 32 cycles. Three beats are kept, the least that
the ring's indices allow, because each beat held adds five cycles to the contended bound and 291
flops to the outline.

Banks and throughput
--------------------

A bank is single-ported, so a read and a write of one bank cannot share a cycle. Two mechanisms
keep both streams at one beat per cycle. A write buffer lets a write wait while the dispatcher
needs its bank, and a read-ahead in the dispatcher reads around a write that cannot wait. When a
read and a write of one bank would still fall in one cycle, the write goes ahead and the read
takes another beat or waits.

Write buffer
~~~~~~~~~~~~

The write buffer (``amu_write_buffer``) sits between write stage A and stage B. It has four
entries, each holding one beat with its queue, bank and row, and it keeps the entries in
arrival order. In every cycle it chooses at most one candidate for stage B, from its entries and
the beat in stage A, and stage B presents that beat to the banks in the next cycle. A stage A
beat that is not chosen takes a free entry. The buffer never holds back ingress.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Content
   * - Entry (x 4)
     - 268
     - Valid, queue (4), bank, row (6), beat (256)
   * - Age order
     - 6
     - One bit for each pair of entries, set when the first of the pair is older
   * - Stage B
     - 268
     - Valid, queue, bank, row and beat presented to the banks, as before

The dispatcher names a wanted bank for the read that it forms in the same cycle, when that read
has no other beat to take:

- the bank of the late beat while the late register is full,
- otherwise, while the read engine is busy, the bank of its lowest unread beat when a beat is
  already read early or the lowest unread beat is the message's last,
- otherwise no bank.

A candidate is free when it is not on the wanted bank of the wanted queue. An entry is urgent
when it is free and holds a beat of its queue's head (see Grant and read rules). The buffer
writes, in this order of priority:

1. the oldest urgent entry,
2. the stage A beat, when it is free and no entry holds a beat for its queue and bank,
3. the oldest free entry,
4. the oldest candidate, when all four entries are full and stage A holds a beat (a forced
   write).

Otherwise nothing is written, and a stage A beat that is not written takes a free entry. The
stage A beat therefore goes straight to stage B whenever nothing for its queue and bank waits,
and an entry is written ahead of it only when the entry's message is at the head of its queue.
Entries that are neither urgent nor in the way are written in cycles in which stage A is empty
or held back.

The buffer announces to the dispatcher, in the cycle before it is presented, each write that can
meet a read: the chosen write when no bank is wanted, and a forced write. Every other write is
free, so it is on a bank that the dispatcher does not read in that cycle. The dispatcher reads
around an announced write as described under Read-ahead below.

Beats for one row of one bank are written in the order in which they left stage A. Two such
beats are for one queue and bank, so the stage A beat never passes an entry of the same row,
urgency is shared by the whole slot, and the wanted bank holds back all of them or none. A beat
of a message that was cut short can therefore wait in the buffer after its slot is freed, but it
is written before any beat of a new message in that slot and bank.

The beat entries, their 5:1 mux and stage B belong beside the write-bus register, and the
entries' valid, queue, bank and row, the age order and the choice beside the dispatcher, which
forms the wanted bank, takes the announce and the pending mask, and holds the queue heads. The
wanted bank, the announce and the pending mask are then formed and used in one place, and only
register-to-register paths cross the band: the stage A tags going toward the dispatcher, and the
choice going back to the 256-bit mux and the entry loads. Placement is left to the placer, which
puts the tags and the choice within about 25 um of the dispatcher's read engine registers and
stage B's beat about 60 um to the west of them, beside stage A's beat.

The buffer takes one write a cycle from stage A. A write stage that gives two writes in one step
needs a second input, a room signal that stops the second write when the entries cannot take it,
and a new sizing, and is reviewed together with the buffer.

Grant and read rules
~~~~~~~~~~~~~~~~~~~~

A queue head is not granted while a buffer entry holds a beat of its slot. The buffer compares
the queue and slot of every entry with the valid head of that queue and masks the head's
request. A descriptor reaches the head at the earliest in the cycle after its last beat left
stage A, so in any cycle every beat of the head is in its bank, in stage B or in an entry, and
the compare of the entries covers the ones still missing. A message is therefore granted at the
earliest in the cycle in which its last beat is written, as without the buffer, and its first
read, presented in the next cycle, finds every beat in its bank. No read is served from the
buffer.

Read-ahead
~~~~~~~~~~

The dispatcher reads the lowest unread beat of the message it is sending. When the announced
write is on the bank of that beat, the dispatcher reads the following beat from the other bank
instead, and the lowest beat is read as soon as its bank is free. The lowest unread beat is
always read next, so at most one beat is ever out of order.

A beat read early waits in a 266-bit hold register (data, keep, core and last) in front of the
output skid buffer until the beat ahead of it arrives, and the beats behind it pass through the
hold register one cycle late until the stream has a gap. The hold register also keeps a beat
while the four skid entries are full, which is judged from the registered count so that
``dsp_tready`` reaches only the skid buffer control. A read is issued only while fewer than six
beats are between their read and their registered acceptance at the port, because the output
register, the four skid entries and the hold register take six.

The grant looks at the buffer entries but not at the announced write. A head whose first beat is
blocked is still granted. When the dispatcher is otherwise idle, such a head reads beat 1 at the
grant if it has more than one beat, and otherwise nothing, and its first read is left to the
engine. No bank is wanted while the engine is idle, because the head that will be granted is not
known in time, so that first read comes one cycle late.

The next message can be granted in any cycle in which the engine has one beat left to read, its
beat 0 included, so a message whose first read was left to the engine blocks no grant. The
engine reads that beat in the same cycle, and the new message's first read is left to the engine
in turn and follows in the next cycle. In one-beat traffic the reads then run one cycle behind
the grants, at one message per cycle. If the engine's beat is blocked, it moves to a one-entry
late register and is read before any other beat. When that beat is the last of a message whose
beat 0 was read in order, the new message's first beat is read at the grant if its bank is free,
and it waits in the hold register as an early beat. Otherwise (the beat is beat 0, or it follows
a beat read early) the new message's first read is again left to the engine, because a second
beat out of order has no place. A message's slot is freed by its last read, so a beat in the
late register keeps its slot until it is read.

The granted descriptor is kept with the engine until the message's beat 0 is read, and the read
stage takes it with that read, from the grant, the engine or the late register. A grant in the
cycle of that read therefore replaces nothing that is still needed. A read reserves its place in
the output in the cycle in which it is issued.

Rate
~~~~

For traffic that reaches one queue from one context, writes alternate between the two banks in
every cycle. A read that lags the write by an odd number of cycles never meets it, and one that
lags by an even number takes the beats of each pair in swapped order, so both run at one beat
per cycle. A wanted bank, where one is named, never matches the next write in these cases, so
the buffer stays empty and writes leave stage A in order. One-beat messages to one queue read
one cycle after their write and run at one message per cycle. Mixed one-beat and two-beat
messages to one queue also alternate, because the start bank follows the previous message's last
beat. The earlier mapping (s + k) mod 2 ran this mix at 75%. Long messages spread over several
queues run at one beat per cycle. Two contexts that interleave beats of eight-beat messages into
one queue while it is being read form the write pattern x, x, not x, not x, which the read-ahead
covers (the two-context case of ``+test=four_contexts``).

Four contexts that interleave beats into the queue being read write each bank in runs, four in
a row when the contexts take turns with their messages in the same phase, while the reader
alternates. One beat of read-ahead does not cover such a run, and without the buffer the case
ran at 83.9 beats per 100 cycles (four contexts in turn, messages of one to eight whole beats
at random). The buffer reorders the writes so that each one meets the read of the other bank. A
beat arrives in every cycle and at most one is written, so in steady traffic the buffer fills
in the first cycles in which every candidate is on the wanted bank and then stays full, and the
buffer chooses from five candidates in every cycle. Five candidates from four contexts always
include two beats of one context, and two consecutive beats of one message are on opposite
banks. All five can be on the wanted bank only when a message boundary, or a beat of that
context already written, lies between those two, and only then does a forced write cost a read
cycle. This is an argument for the size, not a bound on the rate.

The size was chosen with a cycle model of the two streams. The model has the four contexts
(in turn or at random) writing messages of one to eight whole beats, one beat a cycle, with the
start bank rule, the choice above, the pending mask, the wanted bank, and a reader that reads in
order with one beat of read-ahead and grants the next head on the last beat. It leaves out the
late and hold registers, the output limit of six beats, credits and the ingress pipeline. It
gave 82 to 88 beats per 100 cycles without the buffer, 99.9 with three entries and 100.0 with
four. The bench run ``+test=four_contexts`` measures the case on the RTL, and at least 99
beats per 100 cycles are required.

With the FIFO entry reserved at allocation the RTL fell short of that. With four contexts writing
messages of one to eight whole beats into the queue being read, dispatch ran at 97.4 beats per 100 cycles with the
contexts in turn and 98.0 at random (83.9 and 88.9 without the buffer), and the same traffic
spread over the queues at 99.9. With four entries no read is lost to a write any more. Two
entries left 0.6 to 0.8% of cycles lost that way and ran at 97.3 and 97.7, and eight ran at
97.5 and 97.1, so the depth no longer sets the figure. Two losses remained, which the model leaves
out:

- A head whose last beat waits in an entry is granted one cycle late, which costs a read when
  the engine is about to finish the message ahead of it (0.6 to 0.9% of cycles).
- A queue that reserved its FIFO entry at allocation had four of its eight held by the open
  messages of the four contexts. A short delay at dispatch then filled the other four,
  allocation stalled ingress for every context, and the FIFO later ran empty while the open
  messages were finished (0.7 to 1.3% of cycles). The entry is therefore reserved at commit
  (see Ordering), so only completed messages hold entries, and the first loss is the one that
  remains.

The bench run with messages of mixed lengths gave 95.2 at commit 88365ec (84.7 without the buffer)
and 96.8 at commit 0b8b883 with the entry reserved at allocation, and gives 99.2 with the entry
reserved at commit. Its lengths fill the last beat only in part, so the write stage takes two
writes for some ingress beats (see row W6 of Bonito-AMU Design Review).

The buffer adds no cycle to a message whose writes find nothing waiting for their queue and
bank, and in uncontended traffic nothing waits. After contention, entries can remain while
ingress keeps stage A busy, but they hold back only beats of their own queue and bank, and they
go first only when their message is at the head of its queue. A beat of another queue arriving
behind a full buffer is written straight from stage A, so a four-header beat for another queue
reaches dispatch in 12 cycles as without the buffer, unless an entry becomes urgent in those
cycles. A beat that stage A loses to an urgent entry takes an entry, and later beats for its
queue and bank wait behind it until its own message is at the head, so each message of such a
run can be one or two cycles late until stage A has an empty cycle and the entries drain. The
latency limit is met in uncontended traffic, where the buffer is empty, and a four-header beat
for another queue straight after four contexts have filled the buffer is measured against it
as well. A last beat that waits delays its message's grant by the cycles that it waits.

A core reset empties the entries and stage B, together with the queues that the beats were
going to. A message cut short by the end of its batch leaves its beats to be written in order,
and they hold back the grant of a new message in the same slot only until then.

Timing
~~~~~~

The buffer adds three paths, each from registers to registers in one cycle at SS.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Path
     - Logic
     - Depth (gates)
   * - Choice
     - Wanted bank from the dispatcher's late and engine registers and the pending mask,
       compare with five candidates, priority and age pick, then across the band to the
       select fan-out of 256 bits and the 5:1 AND-OR mux into stage B
     - about 16, one band crossing
   * - Announce
     - The choice's queue and bank, valid when no bank is wanted or the write is forced, then
       the dispatcher's existing compares with the engine, the late beat and the heads' start
       banks, all beside the dispatcher
     - about 12 ahead of the compares
   * - Pending mask
     - Queue and slot of four entries against each valid head's slot, into the arbiter request
       beside the head's release match, beside the dispatcher
     - about 5

The pending mask is the only addition to the grant loop, and it starts from registers in
parallel with the release match, which is at least as deep. The choice path carries the 256-bit
select across the band from the dispatcher's registers to the write bus register.

At placement, at SS with the flow's parasitics, the choice path into stage B has 111.6 ps of
slack, the announce path through the dispatcher's read request 60.9 ps and the grant loop 65.8
ps, against 34.3 ps for the worst path of the block (Bonito-AMU Runs, Write buffer).

The buffer adds 1,079 flops (the entries' 1,072, the age order and a reset register) and its
5:1 mux. Synthesis gives 58,940 cells and 34,315.8 um2 of cells and macros, against 55,742 cells
and 33,791.0 um2 without it, an increase of 524.7 um2 or 1.6%. The floorplan at 48% utilization
grows from 76,362 to 77,665 um2 (352.5 by 220.3 um), inside the die-area goal of 74,000 to
86,000 um2.

Ordering
--------

Every source has a 16-bit issue number (the next sequence number to give) and a 16-bit release
number (the sequence number that may dispatch next). Four sources share a 64-bit word, the
issue numbers in one 128x64 register file and the release numbers in the other, and writes use
the lane mask. Sequence numbers are given in completion order, which is also the order in which
descriptors enter the FIFOs. In the cycle after a grant, a register writes release = seq + 1 for
its source and broadcasts (source, seq + 1) to every FIFO entry and to O1 and O2, which set ready
on a match. The broadcast is registered to keep the compare of every entry out of the grant
loop. Each queue compares it with its head in the same cycle and adds the match to the head's
ready bit, so the next message of a source can be granted in the cycle after its predecessor.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Action
   * - O0
     - Read the issue word and the release word of source S. A read of a word written at the
       same edge returns the old word.
   * - O1
     - If the message commits: seq is the issue lane, or the value that the previous
       message of S wrote in the last cycle. Write issue = seq + 1. The ready bit is seq equal
       to the release lane, with the release write of the last cycle and this cycle's broadcast
       applied (this cycle's broadcast wins).
   * - O2
     - Write the descriptor into the reserved entry of its queue's FIFO, applying this cycle's
       broadcast to its ready bit.
   * - FIFO
     - Every valid entry applies the broadcast every cycle. An entry written in cycle t can be
       granted from cycle t + 1.

These four bypasses are the only ones. A release number never passes the sequence number of a
message that has not been granted, so a stale release lane can only be equal to seq when the
current value is too. The ready bit can therefore be formed as the OR of the three compares
(release lane, last cycle's write, this cycle's broadcast) instead of applying them in
priority. O0 is launched speculatively in the cycle a message may
complete. The commit follows in the next cycle only when the message holds its allocation,
otherwise nothing is written and O0 is launched again when the message completes. A last write
that waits for a FIFO entry launches O0 again in every second cycle and commits only in the cycle
after its own read, so O1 never uses a word older than one cycle, which the bypasses above cover.
An entry freed in a cycle without that read therefore costs the waiting commit one more cycle. A
one-beat message is allocated and committed in the same cycle.

Each FIFO is a head register with a seven-entry ring behind it, every ring entry behind its own
clock gate. A push into an empty FIFO, or into one whose only entry is popped in the same cycle,
goes straight to the head, and a pop loads the head from the oldest ring entry, so a pop selects
only the head's input.

The FIFO entry is reserved in the allocation stage by the operation that carries the message's
last write, in the cycle in which it commits, so O1 never holds and the back end accepts every
completion. That operation waits while its queue has no free entry, and the operations behind it
wait too. A one-beat message takes its slot and its entry in the same cycle. The queue status that
ingress sees (``q_slot_avail``, ``q_fifo_avail``, ``q_slot_next``, ``q_start_bank``) is
registered from the values after the current cycle's allocation, commit and drop, so two
allocations or two commits in consecutive cycles never take the same slot or entry. A pop frees
its entry for a commit from the next cycle on.

After a core reset, a 128-cycle sweep writes zero to every word of both register files and a
256-cycle sweep clears every table entry. Ingress stays not ready until both end.

Progress
~~~~~~~~

The oldest descriptor in all the FIFOs is the head of its queue, because each FIFO is in
completion order, and it is next for its source, because every earlier message of that source
completed earlier and has been granted. Only a missing credit can hold it, and credits return
from the host or are raised over AXI4-Lite. A last write that finds no free FIFO entry waits
and stalls the stream, but every entry belongs to a committed message, which dispatch frees
alone, so that wait ends. A header that finds no free slot waits as well. While the stream is
stalled, dispatch frees every slot of a committed message, so only open messages keep slots that
need the stream. The messages that hold a slot without a committed last write are each context's
current message and the messages whose last writes wait in the four pending entries or in
allocation's two held operations, so at most ten, and the slot wait ends because the slot count
(16) is above that.

The sequence space must hold every message of one source that is in flight at once. In flight
means completed and not yet granted, at most one per FIFO entry, so 8 x ``NUM_QUEUES`` (at
most 80) against 65,536 numbers. The FIFO entries and heads compare only the low seven bits of
the sequence number with the broadcast, which is exact for the same reason, since 80 is below
128.

Models
~~~~~~

Two Murphi models check ordering before the RTL. ``make model`` compiles and runs both with two
threads. The figures are from ``make model`` at commit 2e60c96.

.. list-table::
   :header-rows: 1
   :widths: 20 38 16 14 12

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - Protocol
     - 2 contexts, 2 sources, 2 queues, 1 core, FIFO depth 2, 3 slots, credit limit 0 or 1,
       sequence space 4
     - 3,436,392
     - 14,258,308
     - 111 s
   * - Pipeline
     - 2 contexts, 2 sources, 2 queues, FIFO depth 2, 4 slots, sequence space 4
     - 1,304,080
     - 20,866,256
     - 154 s

The protocol model has the transport, ingress, ordering, queues and banks, dispatcher, host and
control as units that pass messages, and any message that its receiver does not expect in its
state is an error: a header inside an open message, a last beat or cut without one, a
descriptor without a reserved entry or into a full FIFO, a grant or a broadcast for a message
that is not next, a read of a slot that holds another message, a packet out of order for its
source or beyond its core's credits, and a credit return above the count in use. The stream
holds one beat until ingress takes it, so a header that finds no free slot stalls every context,
and so does a last beat that finds no free FIFO entry for its commit. A header may take any free
slot, which covers the round robin order. A cut message frees its slot only. Invariants check
that in-use credits equal what the host holds or is still returning, that every reserved FIFO
entry belongs to a committed message in the ordering stages or in the FIFO, with no more entries
taken than the depth, and that every used slot belongs to exactly one message.

The protocol model has three slots. With two slots and a depth of two, every message in a FIFO
or in the ordering stages holds a slot, so a last beat always finds a free entry and the
commit's wait is never reached (the model without the wait gives the same 275,496 states). Four
slots, the depth plus the contexts as in the block, run past five minutes (about 13.7 million
states).

The pipeline model is one rule per clock cycle with the register files, their read-during-write
behaviour, the FIFOs, the slot count of each queue, the four bypasses above, the grant and its
broadcast. Allocation takes a slot, and the commit takes a FIFO entry in its own cycle or waits
while the queue's FIFO has none, with O0 launched again in a later cycle. Its invariants check
that every FIFO reservation belongs to the message in O2, that every used slot belongs to one
message that has not been granted, that each source's messages in flight match the reference
count, that the register files hold the reference issue and release numbers, and that a
descriptor's ready bit is set exactly when it is next for its source. The numbering is asserted
at O1 and the dispatch order at the grant. The model grants and broadcasts in one cycle, while
the RTL broadcasts from a register in the next cycle. The ordering stages see that broadcast as
the model's grant, and the granted descriptor has already left its FIFO, so the model's cases
carry over. In both models a liveness property requires that every reachable state can drain,
which is the deadlock check.

Both models pass. The models leave out the resets and sweeps, the control port and table
access, bank collisions, beat counts, a context's old message and arbitration fairness (any
eligible head may be granted). The protocol model has one core, and a run with one source and
two cores passes as well (6,942,896 states in 279 s). The pipeline model leaves credits to the
choice of the grant and frees a slot at the grant instead of at the last read. It lets the other
contexts go on while a header or a commit waits, which only adds interleavings, so the stall of
the stream and the slot wait are checked in the protocol model alone. Its four slots cover two
open messages and a full FIFO, so allocation never waits there. The protocol model also drains
with a FIFO depth of one (389,608 states), because an open message holds no entry, and with
three slots, one fewer than the depth plus the contexts.

``make -C model variants`` removes each bypass or the commit's wait, or shrinks one size, and
expects a failure. Each failure is a counterexample, and the testbench replays each one that has
a case file. A FIFO depth of one is no variant, since the protocol model drains with it. The
replay of ``ordering_reservation.txt`` reaches no wait at full size, because its three open
messages hold slots but no entries, and the 16 slots run out only while granted messages are
still being read.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Variant
     - Failure
     - Case file
   * - No issue bypass
     - Two messages of one source completing in consecutive cycles get the same number
     - ``ordering_issue_bypass.txt``
   * - No release bypass of the last cycle
     - A message read in O0 while the previous one of its source is granted is never ready
     - ``ordering_release_last.txt``
   * - No release bypass of this cycle
     - A message in O1 while the previous one is granted is never ready
     - ``ordering_release_this.txt``
   * - No broadcast at O2
     - A message in O2 while the previous one is granted is never ready
     - ``ordering_stage_broadcast.txt``
   * - Sequence space 3
     - Four messages of one source in flight alias, and a ready bit is set early
     - ``ordering_sequence_wrap.txt``
   * - No commit wait, protocol and pipeline models
     - Two messages of one queue commit and fill its FIFO while nothing is granted, and a third
       message of that queue, open in the third slot, commits as well, so three entries are
       taken in a FIFO of two
     - none, the unit testbench of ``amu_queue_slots`` fails on copies without the room check
   * - 1 slot
     - An open message of one context holds the only slot while a header of the other context
       waits, and the stream deadlocks
     - ``ordering_reservation.txt``

The case files are in ``tests/cases``. Lines that begin with ``trace`` give the model's
counterexample in cycles. The other lines are the replay, run in order:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Line
     - Action
   * - ``table H Q C``
     - Write handler H with queue Q and core C before traffic
   * - ``limit C N``
     - Write core C's credit limit before traffic
   * - ``after T limit C N``
     - Write the limit T cycles after traffic starts, whatever the stream is doing
   * - ``batch X H:S:L ...``
     - Send one batch on context X holding the listed messages (handler, source, argument
       length) packed back to back, ``ing_tlast`` on its last beat
   * - ``repeat N batch ...``
     - Send the batch N times
   * - ``idle N``
     - Hold ``ing_tvalid`` low for N cycles
   * - ``begin X H:S:L``
     - Send only the first beat of a message on context X
   * - ``finish X``
     - Send the rest of context X's message and end its batch
   * - ``expect S n ...``
     - Source S is dispatched with exactly these sequence numbers in this order
   * - ``expect S count N``
     - Source S is dispatched N times with consecutive sequence numbers from 0, wrapping at
       65,536

The host model returns every credit a few cycles after the packet's last beat.

Credits and dispatch
--------------------

Every core has an 8-bit credit limit, set over AXI4-Lite and 0 after a core reset, and an 8-bit
count in use. A queue head is eligible when it is ready and its core's count is below its limit.
The arbiter grants round robin among eligible heads (after queue q, queue q + 1 has priority). A
grant adds 1 to its core's count and a return subtracts its count. A return taken at the port is
registered and applied in the next cycle together with that cycle's grant, so the counts stay
exact. A return larger than the count (after the grant) is counted in ERR_CREDIT and the count
becomes 0.

Eligibility is registered per queue, for the core of the head that the queue will show in the
next cycle, with both outcomes of the current grant (head popped or held) formed ahead of it.
This keeps the 16:1 core select out of the grant loop. The registered value is formed from the
count and limit of the cycle before the grant, with that cycle's grant applied and its return
left out. A return therefore counts toward eligibility one cycle after it counts in the
count, and a new limit applies to grants from the second cycle after it is written. Both can
only delay a grant. A lowered limit stops grants to that core until returns bring the count
below it.

A granted message is read beat by beat as described in Banks and throughput, and the next grant
can come while its last beat is read. A grant also needs the dispatcher idle or on the last
beat of a message, room in the output, an empty late register and no beat of the head in the
write buffer.

Control
-------

The AXI4-Lite slave runs on clk_ctrl and is reset only by ``rst_ctrl_n``. A request crosses to
clk, the core domain performs it and the response crosses back, as synchronous paths between
related clocks. One read and one write may be outstanding.

A table access takes the macro in a cycle in which ingress launches no lookup. The handler
table raises a registered hold at most every other cycle, and ingress launches no lookup in
that cycle. A message that is stalled keeps the entry it captured in cycle 3, so control never
waits for a dispatch. Without this, a table write after a core reset could wait for a message
that waited for a credit limit that could not be written, because only one write is
outstanding.

While the core domain is in reset or sweeping, the slave accepts every request, answers one for
a core resource with SLVERR at once and serves STATUS and CONFIG. A request that a core reset
cuts short also gets SLVERR. A control reset alone cancels any request that has passed to the
core domain and is not yet performed, and the slave keeps ``axil_awready``, ``axil_wready`` and
``axil_arready`` low until the core side is idle, so an old response never answers a new
request.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Clock
     - Pin
     - Function mode
     - Shift mode
   * - clk
     - south
     - 1.0 ns
     - 10 ns
   * - clk_ctrl
     - south
     - 2.0 ns, rising with every second rising edge of clk
     - 10 ns, driven like clk

clk_ctrl is divided from clk's source at the NIC top and reaches the block on its own pin. The
constraints create it on that pin with its own period and phase, so every crossing is a timed
synchronous path. The integrator must keep the skew between the clk and clk_ctrl pins within
20 ps, and the constraints add 20 ps of inter-clock uncertainty to every crossing in both
directions, for setup and for hold.

``rst_core_n`` and ``rst_ctrl_n`` are active low and asynchronous at the pins. Each passes a
two-flop synchronizer on its own clock and then a registered tree with one central register and
one register per unit. Every other register resets synchronously, because no ASAP7 scan flop
has an asynchronous reset, and data registers qualified by a reset valid bit are not reset.
Both clocks run during reset. The minimum lengths (16 clk cycles for ``rst_core_n``, 8 clk_ctrl
cycles for ``rst_ctrl_n``) are derived in Bonito-AMU Interface, Resets.

A core reset clears the queues, the ordering state, the credit counts and limits, the error
counters and the table, and it is also the reset of the transport's stream state and of the
host's receive and credit state, because a batch or packet cut by it cannot be resumed. A
control reset clears the AXI4-Lite slave only.

Edges after a reset are counted on the clock of the reset's own domain, and edge 1 is the first
edge that samples the reset pin high. Each ready output is low from the reset until the edge in
the table below, which is the first edge at which it is high. The edge is the same whether or not
a transfer waits on the port, and the control edge does not depend on the core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Output
     - Reset
     - First edge high
     - Path
   * - ``crd_ready``
     - ``rst_core_n``
     - clk edge 5
     - Synchronizer (edges 1 and 2), central register (3), ``crd_ready`` register (4)
   * - ``ing_tready``
     - ``rst_core_n``
     - clk edge 262
     - Synchronizer, central and unit registers (edges 1 to 4), table sweep of entries 0 to 255
       (edges 5 to 260, ``table_ready`` set at 260), ``ing_tready`` register (261)
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - ``rst_ctrl_n``
     - clk_ctrl edge 8
     - Synchronizer, central and unit registers, the core side's report that it is idle, the
       ready registers

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both clocks at
100 MHz). Clock gates are ``amu_clock_gate`` instances with the test enable on ``scan_en``,
placed at branch level: the read-data register of each bank pair, the context and residue
registers of each ingress context, the descriptor FIFO of each queue and each entry of the write
buffer. Scan has 16 chains
on ``scan_in[15:0]`` and ``scan_out[15:0]``, each within one clock. Flops are swapped to scan
flops after the floorplan and stitched by location after the first global placement.
Synchronizer flops stay off the chains.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 18 18

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Power (mW)
   * - fakeram7_64x256 (bank)
     - 33.25 x 46.80
     - 16
     - 24,897.6
     - 96
   * - fakeregfile_128x64
     - 8.36 x 33.60
     - 2
     - 561.8
     - 6
   * - fakeram7_256x32 (table)
     - 8.36 x 42.00
     - 1
     - 351.1
     - 2
   * - Total
     -
     - 19
     - 25,810.5
     - 104

The standard cells with scan take about 8,000 um2, so the core holds about 33,811 um2 of cells,
taps and macros. At 48% utilization the core is 33,811 / 0.48 = 70,440 um2, and at 1.6:1 its
width is sqrt(70,440 x 1.6) = 335.7 um and its height 209.8 um. The core is taken as 336 by
210 um, and the first synthesis fixes it.

The 16 banks stand in two rows along the north and south core edges, four face-to-face pairs a
row. In each pair the left bank is mirrored (MY) so that its M4 pins face east, the right bank
is R0 with its pins facing west, and the two share a pin channel. Each pair holds one queue's
even and odd bank, and its ``amu_bank_pair`` logic sits in the middle band at the channel's
mouth. A pair is 2 x 33.25 um plus the channel, so four pairs with 12 um channels take 314 um of
the 336 um row and leave 22 um for halos between pairs. The two rows take 2 x 46.8 = 93.6 um,
which leaves a middle band of 116.4 um. Five pairs (382.5 um at 10 um channels) do not fit, so
if trial synthesis sets ``NUM_QUEUES`` to 9 or 10, the floorplan is derived again for that count
before placement.

The channel carries the nets of one pair: the 256-bit write bus shared by both banks, 2 x 256
read-data bits toward the 2:1 stage, and the address and enables, about 790 nets. Vertical
tracks on M3, M5 and M7 give 1/0.036 + 1/0.048 + 1/0.064 = 64 tracks per um, so a 12 um
channel has about 770 tracks before power straps. The banks block only M1 to M4, and the nets
that do not fit in the channel run on M5 and M7 over the inner edge of each bank. The channel is
therefore 10 to 14 um, 12 um nominal, checked by the router's congestion map. These channel
figures are estimates.

The middle band holds the logic in data-flow order from west to east: the ingress contexts and
rotator, the handler table and both register files, the queues, arbiter and credits, then the
read-data mux and the dispatch register. Macros stay in R0 or MY so that their M4 pins run along
M4. Ingress pins are on the west edge between the bank rows and the dispatch and credit pins on
the east edge, on M4 and M6. AXI4-Lite pins are on the north edge west of the bank row, scan pins
on the rest of the north edge, and the clocks and resets at the middle of the south edge, on M5 and
M7, which pass over the banks. After placement an input port's buffer that stands more than 10 um
from its pin is moved next to it, except where the pin lies above a bank, so that no input carries a
long wire ahead of its first cell into a timing view. Signal routing stops at M7.

The write bus leaves one 256-bit register and is buffered to all 16 banks along the band. Read
data meet first in a 2:1 stage at each channel mouth and then in an 8:1 tree toward the dispatch
register.

Clock tree
----------

Insertion delay is at most 350 ps at SS on both clocks and skew at most 80 ps, counting the 21
macro clock pins (16 banks, the table, and the read and write clocks of each register file).
Clock nets stay at or under 60 ps of transition at every corner. Each tree is built from its pin
at the middle of the south edge, with the trunk on M6 and M7, and macro clock pins are balanced
to the register tree.

The root buffer of each tree is placed beside its pin in the first row, and the trunk from it
crosses the south bank row to the middle band. A root net longer than 80 um is cut into equal
parts by buffers of the root's cell, so the clk trunk (about 105 um) has one repeater where it
enters the band. The slew that a wire adds grows with the square of its length, and the uncut
net read 60.5 ps at its load with the sign-off extraction. The trunk nets carry a double-width,
double-spacing rule, but the router keeps M6 and M7 at their least width and spacing, because the
kit's table of widths on those layers has no double width (0.064 um), so the rule does not lower
the trunk's resistance.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Budget (ps)
     - Reach
   * - Trunk
     - 90
     - South pin to the middle band (105 um)
   * - Branches
     - 160
     - Along the band to 168 um either side and into the bank rows
   * - Gate and leaf
     - 90
     - Branch clock gates and the last buffer
   * - Total
     - 340
     - 10 ps under the 350 ps limit

The farthest sinks are the westmost and eastmost banks, about 168 + 105 = 273 um of Manhattan
distance from the pin. The budget is checked per stage after the tree is built.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps above the signal layers,
with macro grids from M5 onto the banks' M4 rails. Supply pins are on M9. Static IR drop is at
most 2% of the supply per rail, 14 mV at the nominal 0.7 V, judged with feed points every 50 um
along the M9 straps, which model the chip grid above the block. The chip grid's own drop down to
those feed points is outside this budget.

The macros draw about 104 mW (16 x 6, 2 x 3 and 2 mW) and the logic 40 to 60 mW at TT, so the
block takes up to about 164 mW, 234 mA at 0.7 V. The 336 by 210 um core has about 28 feed points
(7 by 4 at 50 um), about 8.4 mA each, so the path from a feed point to the farthest rail must
stay under about 1.7 ohm per rail. The macro power and these figures rest on the typical-only
SRAM models and are estimates.

Size
----

The first estimate was 48,000 placed cells, with each queue at about 2,000 cells and two banks.
Measured at RTL freeze (commit c3aaaa5), synthesis gives about 56,000 cells with scan and the
routed block about 86,000, and these are the corrected estimate. Every unit is at full size, and
``NUM_QUEUES`` stays at 8, because six queues would remove two of the eight queues and four of
the 19 macros that the function names.

The 30,000 cells between synthesis and layout are repair and the clock tree. Most of them sit on
the two wide buses that span the band.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Cause
     - Cells
     - Note
   * - Write bus from the ingress write stage to the 16 banks
     - 8,500
     - 256 data bits and their strobes, about 33 buffers a bit
   * - Read convergence from the bank pairs to the dispatch register
     - 5,600
     - the read data of eight pairs, merged along the band
   * - Other timing and transition repair
     - 10,100
     - scan enable (1,800), top-level glue, dispatch and queues
   * - Hold buffers
     - 4,500
     - clock crossings into the macros' pins and short scan paths
   * - Clock tree and port buffers
     - 1,700
     -

The hold margin of 10 ps and the data transition target of 90 ps, which A0's repair applies so
that the B0 change stays small, account for about 2,200 of these cells. The same netlist laid out without them
placed 83,800 cells.

B0 revision
-----------

The B0 revision adds 10 ps hold uncertainty at SS and FF and a 90 ps data transition limit, as
an ECO on the routed A0 database that may change at most 3% of instances. To keep that change
small, A0's flow repairs hold with a 10 ps margin at SS and FF and data transition to 90 ps,
while A0's sign-off limits stay as they are, and A0 leaves room for hold buffers beside the
banks' input pins and in dense flop clusters.

Both revisions read one SDC, in which the variable ``REVISION`` (A0 by default, or B0) sets the
hold uncertainty and the data transition limit. The crossings between clk and clk_ctrl keep
their 20 ps for the pins' offset on top of the hold uncertainty, 30 ps in B0. The clock-path
transition limit stays 60 ps.

The ECO starts from A0's routed database and from the parasitics that A0's sign-off extracts. It
repairs transition, then hold at SS and FF, then setup at SS, with the unchanged cells locked,
and routes again only the nets of cells that it added, resized or moved. Setup must still be met
at SS. Besides the sign-off limits, B0 is held to these limits against A0:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Limit
   * - Instances added, moved or removed (a resized cell whose origin changed counts as moved)
     - at most 3% of A0's instances, without fill, decap and taps
   * - Area of hold buffers, in all and added by the ECO
     - at most 10% of the standard-cell area
   * - Flops
     - none added
   * - Macros, pins, power grid and clock tree (cells, places, sinks and wires)
     - unchanged

Verification
------------

The self-checking testbench drives the ports from a reference model of this specification.
Its runs are ``+test=workload`` (sustained traffic, throughput figures and activity for power),
``+test=latency``, ``+test=one_queue``, ``+test=four_contexts``, ``+test=drops``,
``+test=credits``, ``+test=control``, ``+test=resets``, ``+test=control_reset``,
``+test=reset_phases``, ``+test=ordering``, which replays the case files above, and
``+test=random``. The bench prints ``FIGURE msg_rate_pct`` (one-beat messages dispatched per
100 cycles over a steady window), ``FIGURE beat_rate_pct`` (the lower of ingress and dispatch
beats per 100 cycles over a steady window of long messages spread over queues) and the latency
figures below.

The bench judges contention at the ports, as Pipeline and latency states. It holds a message to 13
cycles when every earlier message since the last core reset has been dispatched or dropped before
the edge that accepts its first beat, every beat accepted until its first dispatch beat is one of its
own and holds no byte of another message after it, and its core has a credit and ``dsp_tready`` is
high from its last beat to its first dispatch beat. The last condition of its own beats is stricter
than the rule, so a lone message followed in its last beat by the next message's header is judged
as contended. A dropped message counts as dispatched at once in the bench, also when it ends in an
earlier beat, which holds more messages to 13 cycles than the rule does. Every other message is held to the contended bound of 42 cycles. The bench checks every
message of the latency run and of every run segment that meets the bound's conditions by
construction (host always ready, credit limits of 255 or lone messages, one-beat packets): the
workload's one-beat segments and crossing sweep, the one-beat segment of ``+test=one_queue``, the lone
messages of ``+test=control`` and ``+test=reset_phases``, and the four-header beats of
``+test=ordering``. Each run names the classes it must hold and fails when one is empty. The
remaining runs send multi-beat packets, stop the host or run out of credits, and check data and
order only.

The latency run sends lone messages of every kind, each after everything before it has been
dispatched: every length from 0 to 248 argument bytes, every header offset from 1 to 31 on every
context behind a dropped message in the same beat (a reserved source bit or an invalid table entry),
split headers and tail beats included, every queue and core, and the first message after each of
four core resets. It fails unless each of these is judged uncontended and every queue, core and
context is reached. ``FIGURE latency_cycles`` is the largest latency of its uncontended messages and
``FIGURE contended_latency_cycles`` the largest of its contended ones. A lone one-beat message must
reach dispatch in exactly 9 cycles, and the k-th message (k from 0) of a batch of one beat in 9 + k.

The same run fills the beat buffer. The port offers a beat at every edge while the finder falls
behind, on four-header beats from one, two and four contexts with a free dispatch side, and behind a
header that waits on a full descriptor FIFO while its core's credit is held for 20, 40 or 60 cycles.
Each case checks that exactly the beats and messages sent are taken and dispatched and that
``ing_tready`` fell with a beat on the port, and fails when it never did. In every run the stream
monitor checks that a beat refused at one edge is still on the port, unchanged, at the next.

Two more figures hold the rate at its hard cases. ``FIGURE crossing_msg_rate_pct`` is the lowest
message rate over every message length of 8 to 32 bytes and two mixes of them (0 and 24, and 0,
8, 16 and 24 argument bytes in turn). Each is sent back to back in batches of 40 messages, once
from one context and once from four contexts interleaved beat by beat, every message to the next
queue in turn, with the host always ready and every credit limit at 255. The rate is messages
whose last byte is accepted at ingress per 100 cycles over a window of 500 cycles, which starts 64
cycles after the edge that accepts the last byte of the first message of the length or mix. ``FIGURE
four_context_beat_rate_pct`` is the dispatch beat rate over a window of 2000 cycles, which starts
1000 cycles after the first packet, while four contexts interleave batches of one to six messages
of one to eight beats, all to the queue being read. It is the lower of two runs, with the
contexts in turn and in random order. The ingress beat rate is lower for the same messages,
because dispatch sends every message in whole beats, so it is printed and not judged.
``+test=four_contexts`` runs the two-context case first.

``+test=four_contexts`` then sends the one-beat mix, which ``+test=one_beat_mix`` runs alone:
batches of 40 one-beat messages from byte 0, each of 0 to 24 argument bytes at random, from one, two
and four contexts that keep at least 12 beats queued and take turns beat by beat, with the host always ready, every credit limit at 255 and credits returned 0 to 2
cycles after each packet. Each message goes to the next queue in turn in one half of the
configurations and to a random handler of 0 to 63 in the other, handler h naming queue h mod
``NUM_QUEUES``. Over 2000 cycles after 300 of warm-up it counts the messages whose last beat is
accepted and those dispatched, prints the lower of the two for each configuration, and fails below
97.4 per 100 cycles. Its second half sends batches of 1 to 40 such messages, each from its own
source, and holds every message whose window meets the conditions of the contended bound to 42
cycles.

The reset runs (``+test=resets``, ``+test=control_reset`` and ``+test=reset_phases``) also run from
eight random start states with every assertion enabled (``make reset-seeds``, part of CI). Every
run checks the first edge at which each ready output is high after a reset, and the AXI4-Lite master
presents a write's address and data together or apart in either order, with random gaps and random
response ready, except in the rate and latency runs.

``+test=drops`` ends its dropped traffic with messages cut short after allocation. Each queue in turn
takes 20 batches that each end inside a message of that queue, after at least 25 of its argument
bytes and so past its header's beat, half of them behind a whole message to a random handler, with
no core reset between. Four whole messages of the same queue follow, and all must be dispatched
within 20,000 cycles. A cut message that kept its slot would leave the queue without a slot after
16 such cuts, and the next header of that queue would stop the stream.

``+test=four_contexts`` ends with a sequence, run with the contexts in turn and in random order, in
which the host holds ``dsp_tready`` low while the read engine waits for a message's last beat, so
that its bank stays wanted. Later messages of that queue bring 12 beats for the wanted bank, and
every one after the fourth is a forced write, whose data the reference model checks at dispatch.
The rule that an entry of another queue on the wanted bank's number is written when stage A brings
nothing shows at no port of the block, so the block testbench does not check it.

Two unit testbenches check such rules at a module's own ports (``make unit``, part of CI), each
against a small reference of its own over four seeds of 6,000 random cycles. The one of
``amu_queue_slots`` checks the slot offered, its availability and the start bank in every cycle
(Slot layout), and ``fifo_avail`` against a count of the FIFO entries that its queue's commits take
and its pops return (Ordering). It commits only while ``fifo_avail`` is high, one-beat messages
together with their allocation and other queues' commits included, and it drops only messages that
have not committed. A dropped slot is offered again from the next cycle, as Ordering states, and a
freed one from the second. The one of ``amu_write_buffer`` checks every cycle's write against the priority list of
Write buffer, writes of another queue on the wanted bank's number included, together with the
announce, the pending mask and the beat presented by stage B. Sign-off's mutants check runs the block
testbench only, so it still leaves mutants 9 (the slot order) and 28 (the free test of
the write buffer across queues) alive, although copies of the RTL with either applied fail the unit
testbenches.

All twelve runs pass in Verilator. The first three figures and the two hard cases are sign-off
limits, and the two one-queue figures are asserted by their run. The figures are those of run
release-12.

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 28

   * - Figure
     - Run
     - Measured
     - Limit
   * - ``msg_rate_pct``
     - ``+test=workload``
     - 100.0
     - at least 99
   * - ``beat_rate_pct``
     - ``+test=workload``
     - 100.0
     - at least 99
   * - ``latency_cycles``
     - ``+test=latency``
     - 11
     - at most 13
   * - ``contended_latency_cycles``
     - ``+test=latency``
     - 22
     - at most 34 + ``NUM_QUEUES`` (42)
   * - ``crossing_msg_rate_pct``
     - ``+test=workload``
     - 97.4
     - at least 99, open
   * - ``one_queue_msg_rate_pct``
     - ``+test=one_queue``
     - 100.0
     - at least 99
   * - ``one_queue_mixed_beat_rate_pct``
     - ``+test=one_queue``
     - 100.0
     - at least 99
   * - ``two_context_beat_rate_pct``
     - ``+test=four_contexts``
     - 100.0
     - none in the run
   * - ``four_context_beat_rate_pct``
     - ``+test=four_contexts``
     - 99.8
     - at least 99
   * - ``one_beat_mix_msg_rate_pct``
     - ``+test=four_contexts``
     - 98.8
     - at least 97.4 in the run, 99 required (open with the crossing goal)
   * - ``one_beat_mix_contended_latency_cycles``
     - ``+test=four_contexts``
     - 25
     - at most 34 + ``NUM_QUEUES`` (42)
