Bonito-AMU Specification
========================

The active-message unit (AMU) receives batches of active messages from the transport receive
layer of one 200 Gb/s NIC port, splits each batch into messages, stages every message in one of
``NUM_QUEUES`` queues and dispatches it to one of 16 host cores. Messages of one source are
dispatched in the order in which they completed at ingress, and no core receives more messages
than its credit limit allows. The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) with about 48,000 placed cells and 19 SRAM macros. ``NUM_QUEUES`` is 8 and may be set
from 6 to 10 after trial synthesis.

The block sustains one 32-byte beat per cycle at ingress and at dispatch, and one message per
cycle when every message fits in one beat (up to 24 argument bytes). Ports, registers and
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
     - Input skid buffer and acceptance pacing, four batch contexts with byte residue, header
       finder, 32-byte byte rotator, slot allocation requests, bank write requests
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
cycle, and in cycle 3 the entry selects the queue and core. A slot and a FIFO entry of that
queue are reserved together in cycle 3 (allocation). When no slot or FIFO entry is free, the
header waits and ``ing_tready`` stays low, which stalls all four contexts. ``ing_tready`` is also
paced so that no beat waits behind the headers of earlier beats (see Ingress pacing below). The
arguments are rotated into slot alignment and written beat by beat into the queue's banks.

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
Slots are allocated round robin, from the one after the last allocated.

A slot is freed by the last read of its message. It can be allocated again two cycles after that
read is presented, and its first new write follows at least two cycles later. A message that is
cut short by the end of its batch after allocation frees its slot and FIFO reservation. Its
partial data is never read.

Pipeline and latency
--------------------

Cycles are counted from the clock edge that accepts a message's last beat into the input
register (cycle 1). The table is the path of a one-beat message that is alone in its beat and
meets no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Front
     - Back
   * - 1
     - Input register (skid buffer)
     -
   * - 2
     - Header found, table read launched, O0 launched, arguments rotated
     - O0: both register files read
   * - 3
     - Entry on the table output and captured, queue, slot and FIFO entry allocated, write
       request formed (stage A), commit
     - O1: sequence number, issue write, ready bit
   * - 4
     - Write request moved to stage B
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

The latency limit is 13 cycles from the accepting edge of the last ingress beat to the first
edge at which ``dsp_tvalid`` is high with the message's first beat, without contention. A lone
one-beat message reaches it in 9 cycles. The header finder takes one header per cycle, and a
beat can hold at most four headers (four messages without arguments), so the fourth message of
such a beat completes three cycles late and reaches dispatch in 12 cycles. A few patterns that
leave one step with two writes just ahead of a beat reach the limit of 13, and the latency run
(``+test=latency``) contains them, so it measures 13 cycles.

With all four messages of that beat in one queue, the four writes are presented in cycles 5 to
8 on alternating banks and the reads in cycles 6 to 9 on the same alternating banks, so each
read meets the write of the other bank. The bank write is presented in cycle 5 from stage B so
that the dispatcher in cycle t sees the write of cycle t + 1 in the stage A register and can
choose its read before the write is presented.

Ingress pacing
~~~~~~~~~~~~~~

``ing_tready`` is a register. It is raised for the next beat only when the header-finder steps
and bank writes already inside ingress end in time for that beat to meet the latency limit, the
steps within three cycles and the writes within four. A beat costs the finder one cycle per step
and the write stage one cycle per bank write, and a write never leaves before its step. The beat
accepted in the same cycle is counted too, with its cost worked out at the port from its bytes
and its context's state. A beat that waits on the port is the next one accepted, so its own cost
is used, and its writes must end within six cycles. A beat that may need five write cycles
lowers the write limit by one while any context could start one. A beat that entered the skid
buffer during a stall is not costed and holds the next beat back.

Pacing keeps every uncontended message within the limit, and three kinds of traffic reach it
exactly: a header with only its first byte in one beat and empty messages behind it (a first
message of 23 argument bytes, then empty messages), the same split header after three headers
in the first beat (a first message of 7 argument bytes, then empty messages), and four contexts
interleaving batches of short messages. The latency run contains all three.

Banks and throughput
--------------------

A bank is single-ported. When a read and a write of one bank would fall in one cycle, the write
goes ahead and the read takes another beat. The dispatcher reads the lowest unread beat of the
message it is sending. When the stage A register shows that the bank of that beat is written in
the next cycle, the dispatcher reads the following beat from the other bank instead, and the
lowest beat is read as soon as its bank is free. The lowest unread beat is always read next, so
at most one beat is ever out of order. Every read is of a beat already in its bank, because a
message is granted at the earliest in the cycle of its last write and its first read is
presented in the next cycle.

A beat read early waits in a 266-bit hold register (data, keep, core and last) in front of the
output skid buffer until the beat ahead of it arrives, and the beats behind it pass through the
hold register one cycle late until the stream has a gap. The hold register also keeps a beat
while the four skid entries are full, which is judged from the registered count so that
``dsp_tready`` reaches only the skid buffer control. A read is issued only while fewer than six
beats are between their read and their registered acceptance at the port, because the output
register, the four skid entries and the hold register take six.

The grant does not look at the bank writes. A head whose first beat is blocked is still granted.
When the dispatcher is otherwise idle, such a head reads beat 1 at the grant if it has more than
one beat, and a one-beat message is read when its bank is free. The descriptor register holds
the granted descriptor from the grant until beat 0 is read.

The next message can be granted while the dispatcher is on the last beat of a message whose
beat 0 has been read. If that last beat is read in the same cycle, the new message's first read
follows in the next cycle. If the last beat is blocked, it moves to a one-entry late register and
is read before any other beat. The new message's first beat is then read at the grant if its
bank is free, and it waits in the hold register as an early beat. A message's slot is freed by
its last read, so a beat in the late register keeps its slot until it is read.

For traffic that reaches one queue from one context, writes alternate between the two banks in
every cycle. A read that lags the write by an odd number of cycles never meets it, and one that
lags by an even number takes the beats of each pair in swapped order, so both run at one beat
per cycle. One-beat messages to one queue read one cycle after their write and run at one
message per cycle. Mixed one-beat and two-beat messages to one queue also alternate, because
the start bank follows the previous message's last beat. The earlier mapping (s + k) mod 2 ran
this mix at 75%. Long messages spread over several queues run at one beat per cycle. Two
contexts that interleave beats of eight-beat messages into one queue while it is being read form
the write pattern x, x, not x, not x, and with the read-ahead the queue is still read at one
beat per cycle (``+test=two_contexts``).

One case remains below one beat per cycle. When four contexts all write one queue while it is
being read, one bank of that queue can be written several cycles in a row, which one beat of
read-ahead does not always cover. A simulation of the back end alone measured 94.4 beats per
100 cycles for this traffic at commit ce45469. The item is open in Bonito-AMU Design Review
(A3).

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
otherwise nothing is written and O0 is launched again when the message completes. A one-beat
message is allocated and committed in the same cycle.

Each FIFO is a head register with a seven-entry ring behind it, every ring entry behind its own
clock gate. A push into an empty FIFO, or into one whose only entry is popped in the same cycle,
goes straight to the head, and a pop loads the head from the oldest ring entry, so a pop selects
only the head's input.

The FIFO entry is reserved at allocation together with the slot, so O1 never holds and the
back end accepts every completion. The queue status that ingress sees (``q_slot_avail``,
``q_slot_next``, ``q_start_bank``) is registered from the values after the current cycle's
allocation and drop, so two allocations in consecutive cycles never take the same entry. A pop
frees its entry for allocation from the next cycle on.

After a core reset, a 128-cycle sweep writes zero to every word of both register files and a
256-cycle sweep clears every table entry. Ingress stays not ready until both end.

Progress
~~~~~~~~

The oldest descriptor in all the FIFOs is the head of its queue, because each FIFO is in
completion order, and it is next for its source, because every earlier message of that source
completed earlier and has been granted. Only a missing credit can hold it, and credits return
from the host or are raised over AXI4-Lite. A header that finds no free slot or FIFO entry
waits and stalls the stream. At most three of the queue's reservations belong to open messages
of the other contexts, which need the stream to finish, and the others belong to completed
messages that are freed by dispatch alone. The wait ends when the FIFO depth (8) and the slot
count (16) are both at least the number of contexts (4).

The sequence space must hold every message of one source that is in flight at once. In flight
means completed and not yet granted, at most one per FIFO entry, so 8 x ``NUM_QUEUES`` (at
most 80) against 65,536 numbers. The FIFO entries and heads compare only the low seven bits of
the sequence number with the broadcast, which is exact for the same reason, since 80 is below
128.

Models
~~~~~~

Two Murphi models check ordering before the RTL. ``make model`` compiles and runs both with two
threads.

.. list-table::
   :header-rows: 1
   :widths: 20 38 16 14 12

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - Protocol
     - 2 contexts, 2 sources, 2 queues, 1 core, FIFO depth 2, 2 slots, credit limit 0 or 1,
       sequence space 4
     - 546,072
     - 2,203,756
     - 18 s
   * - Pipeline
     - 2 contexts, 2 sources, 2 queues, FIFO depth 2, sequence space 4
     - 676,368
     - 8,843,728
     - 83 s

The protocol model has the transport, ingress, ordering, queues and banks, dispatcher, host and
control as units that pass messages, and any message that its receiver does not expect in its
state is an error: a header inside an open message, a last beat or cut without one, a
descriptor without a reserved entry or into a full FIFO, a grant or a broadcast for a message
that is not next, a read of a slot that holds another message, a packet out of order for its
source or beyond its core's credits, and a credit return above the count in use. The stream
holds one beat until ingress takes it, so a waiting header stalls every context. Invariants
check that in-use credits equal what the host holds or is still returning, and that every
reservation and every used slot belongs to exactly one message.

The pipeline model is one rule per clock cycle with the register files, their read-during-write
behaviour, the FIFOs, the four bypasses above, the grant and its broadcast. Its invariants
check that every reservation belongs to one open message or to O2, that each source's messages
in flight match the reference count, that the register files hold the reference issue and
release numbers, and that a descriptor's ready bit is set exactly when it is next for its
source. The numbering is asserted at O1 and the dispatch order at the grant. The model grants
and broadcasts in one cycle, while the RTL broadcasts from a register in the next cycle. The
ordering stages see that broadcast as the model's grant, and the granted descriptor has already
left its FIFO, so the model's cases carry over. In both models a liveness property requires
that every reachable state can drain, which is the deadlock check.

Both models pass. The models leave out the resets and sweeps, the control port and table
access, bank collisions, beat counts and arbitration fairness (any eligible head may be
granted). The protocol model has one core, because a second core multiplied its states by about
a hundred, and a run with one source and two cores passed as well (918,288 states in 40 s). The
pipeline model leaves credits to the choice of the grant.

``make -C model variants`` removes each bypass or shrinks one size and expects a failure. Each failure
is a counterexample, and each is replayed by the testbench from its case file.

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
   * - FIFO depth 1 or 1 slot
     - An open message of one context holds the only entry while a header of the other
       context waits, and the stream deadlocks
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
beat of a message, room in the output and an empty late register.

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

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both clocks at
100 MHz). Clock gates are ``amu_clock_gate`` instances with the test enable on ``scan_en``,
placed at branch level: the read-data register of each bank pair, the context and residue
registers of each ingress context, and the descriptor FIFO of each queue. Scan has 16 chains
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
the east edge, on M4 and M6. AXI4-Lite and scan pins are on the north edge and the clocks and
resets at the middle of the south edge, on M5 and M7, which pass over the banks. Signal routing
stops at M7.

The write bus leaves one 256-bit register and is buffered to all 16 banks along the band. Read
data meet first in a 2:1 stage at each channel mouth and then in an 8:1 tree toward the dispatch
register.

Clock tree
----------

Insertion delay is at most 350 ps at SS on both clocks and skew at most 80 ps, counting the 21
macro clock pins (16 banks, the table, and the read and write clocks of each register file).
Clock nets stay at or under 60 ps of transition at every corner. Each tree is built from its pin
at the middle of the south edge, with the trunk on M6 and M7 under a double-width,
double-spacing rule, and macro clock pins are balanced to the register tree.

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

The plan is 48,000 placed cells. Each queue is about 2,000 cells and two banks, and every unit
is at full size from the first synthesis.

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
``+test=latency``, ``+test=one_queue``, ``+test=two_contexts``, ``+test=drops``,
``+test=credits``, ``+test=control``, ``+test=resets``, ``+test=control_reset``,
``+test=reset_phases``, ``+test=ordering``, which replays the case files above, and
``+test=random``. The bench prints ``FIGURE msg_rate_pct`` (one-beat messages dispatched per
100 cycles over a steady window), ``FIGURE beat_rate_pct`` (the lower of ingress and dispatch
beats per 100 cycles over a steady window of long messages spread over queues) and ``FIGURE
latency_cycles`` (the largest latency of an uncontended run, four-header beats included).

All twelve runs pass at commit ce45469 in Verilator. The first three figures are sign-off
limits, and the two one-queue figures are asserted by their run.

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
     - 13
     - at most 13
   * - ``crossing_msg_rate_pct``
     - ``+test=workload``
     - 86.0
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
     - ``+test=two_contexts``
     - 100.0
     - none in the run
   * - Four contexts writing one queue that is being read, beats per 100 cycles
     - back end alone
     - 94.4
     - below one beat per cycle, open
