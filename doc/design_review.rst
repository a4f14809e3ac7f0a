Bonito-AMU Design Review
========================

The plan was reviewed against the requirements by working concrete cases through it. Rows R1 to
R12 are the faults found in the plan, rows S1 to S6 those found in the second review after the
fixes, and rows A1 onward the later changes to the architecture with their own check and what
they leave open. Rows W1 to W6 are the faults found in the review of the write buffer of row A3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 8 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
   * - R1
     - high
     - One queue fed one-beat messages at full rate: a write in cycle 4 and a read in cycle 8 of
       the same bank met every fourth message, and the delayed write pushed its own read into
       the next collision (0.7 to 0.8 messages per cycle). Two contexts writing long messages
       into the queue being read met on half their writes.
     - The write always goes ahead. The dispatcher reads the next beat from the other bank and
       holds it until the beat ahead of it arrives (row A2), and slots are allocated round robin.
       The grant no longer looks at the bank write.
     - fixed
     - ``+test=one_queue`` (at least 99 messages per 100 cycles), ``+test=workload``
       (``beat_rate_pct``), ``+test=two_contexts``
   * - R2
     - medium
     - The fourth message of a beat with four empty messages reached dispatch in cycle 13, so
       any register added by placement broke the limit.
     - O0 starts when the header is found, the entry and O1 share cycle 3, and the descriptor
       enters its FIFO in cycle 4. That message reaches dispatch in cycle 12.
     - fixed
     - ``+test=latency`` (``latency_cycles`` at most 13)
   * - R3
     - medium
     - A control read of the table replaced the entry on the macro output while a stalled
       lookup still used it, so the message went to the wrong queue and core.
     - The entry is captured in a register in cycle 3, and control takes the table only in a
       cycle without a waiting lookup.
     - fixed
     - ``+test=control`` with table reads and writes during stalled traffic
   * - R4
     - high
     - The table was never cleared. After reset about half the entries read valid with random
       fields, and an entry naming a queue that does not exist stopped ingress for good.
     - A 256-cycle sweep clears the table after a core reset and ingress waits for it. An entry
       with a queue at or above ``NUM_QUEUES`` is invalid and writing one gets SLVERR.
     - fixed
     - ``+test=resets`` from a random start state (messages to unloaded handlers are dropped
       and counted), ``+test=control`` (SLVERR)
   * - R5
     - high
     - clk_ctrl came from a divider inside the block whose phase after a reset was set by an
       asynchronous release, so a crossing could get 0.2 ns where timing assumed 1.2 ns.
     - clk_ctrl is divided at the NIC top and enters on its own pin, and the constraints create
       it with its period and phase.
     - fixed
     - Placed timing at SS (runs table), crossings timed as related clocks
   * - R6
     - high
     - After a core reset alone, ingress resumed in the middle of a batch and read argument
       bytes as a header, so an unsent message could reach a real handler.
     - The core reset is also the reset of the transport's stream state, and ``ing_tready`` is
       low during it.
     - fixed
     - ``+test=resets`` with a batch in flight on every context
   * - R7
     - high
     - After a core reset alone, a packet ended without ``dsp_tlast`` and the counts in use went
       to 0 while the host still held messages, so up to twice a core's limit was outstanding.
     - The core reset is also the reset of the host's receive and credit state, and
       ``dsp_tvalid`` and ``crd_ready`` are low during it.
     - fixed
     - ``+test=resets`` during an eight-beat packet with the core at its limit,
       ``+test=credits`` afterwards
   * - R8
     - medium
     - The slave took no address while the core was in reset, so a master with one outstanding
       transaction hung, status reads included.
     - The slave is reset only by ``rst_ctrl_n``, and during a core reset or sweep it answers
       core resources with SLVERR at once and serves STATUS.
     - fixed
     - ``+test=control`` with writes and status reads during a held core reset
   * - R9
     - high
     - With the FIFOs at the channel mouths and the arbiter at the east end, grant, pop and
       broadcast crossed the band twice in a cycle (964 to 1,241 ps against 1,000 ps).
     - All FIFOs, the broadcast compare, the arbiter and the credits sit beside the dispatcher,
       and the bank pairs receive only registered requests.
     - fixed
     - Placed timing at SS (runs table), worst grant path in the run record
   * - R10
     - medium
     - Nine or ten queues do not fit the outline (five pairs are 382.5 um), and the entry had
       no room for a fourth queue bit.
     - The entry has a 4-bit queue and a 23-bit address, and the floorplan is derived again if
       ``NUM_QUEUES`` goes above 8.
     - fixed
     - Floorplan check at the chosen ``NUM_QUEUES``
   * - R11
     - medium
     - From a corner clock pin the farthest sinks were about 325 um away, for 280 to 410 ps of
       insertion against 350 ps.
     - Clock pins at the middle of the south edge, trunk on M6 and M7 with a wide rule, gates at
       branch level, budget of 90, 160 and 90 ps.
     - fixed
     - Insertion and skew check after clock tree synthesis, macro pins included
   * - R12
     - medium
     - The B0 ECO may change about 1,440 instances, but hold on the 4,096 bank data pins at 0 to
       5 ps of slack and buses repaired only to 120 ps would need more.
     - A0's flow repairs hold with 10 ps margin at SS and FF and data transition to 90 ps, with
       A0's limits unchanged.
     - fixed
     - Count of A0 hold slacks under 10 ps and transitions over 90 ps, ECO changed-instance
       count against 3%
   * - S1
     - high
     - After a core reset the limits are 0. A message held in O1 kept its lookup result
       waiting, a table write needed a cycle without one, that needed a dispatch, and the
       dispatch needed a limit write that could not follow the outstanding table write.
     - A table access takes the macro in a cycle in which ingress launches no lookup, and the
       stalled message keeps its captured entry.
     - fixed
     - ``+test=control`` with a table write while messages wait for credits at limit 0
   * - S2
     - high
     - Hold on the clk and clk_ctrl crossings was signed off with no skew between the two
       pins, but the top may deliver clk_ctrl late and had no limit to meet.
     - 20 ps of inter-clock uncertainty on every crossing in both directions for setup and
       hold, and a 20 ps pin skew limit in the integration notes.
     - fixed
     - Placed timing at SS (runs table), sign-off timing at SS and FF
   * - S3
     - high
     - After a control reset alone, a table read still waiting in the core domain completed
       and its response answered the next read.
     - The control reset cancels a request pending on the core side, and the slave holds its
       ready outputs low until the core side is idle.
     - fixed
     - ``+test=resets`` with a control reset in each cycle of a table read
   * - S4
     - medium
     - One-beat and two-beat messages alternating to one queue ran at 75% with the mapping
       (s + k) mod 2.
     - Each message starts on the bank opposite to the previous message's last beat in its
       queue, and the slot keeps a start-bank bit.
     - fixed
     - ``+test=one_queue`` with mixed lengths
   * - S5
     - medium
     - Two contexts sending eight-beat messages to one queue that is being read run well below
       one beat per cycle, and the plan stated a measured rate instead, which relaxes the
       requirement.
     - The read-ahead of row A2 reads the other bank's beat while a write holds the wanted
       bank. The case runs at 100.0 beats per 100 cycles.
     - fixed
     - ``+test=two_contexts`` (``two_context_beat_rate_pct``)
   * - S6
     - medium
     - Four empty messages in one beat for one queue reached dispatch in cycle 13, so the
       spare register did not exist.
     - The bank write is presented in cycle 5, with the grant in cycle 5 and the read in cycle
       6, so the dispatcher sees the next write from a register.
     - fixed
     - ``+test=latency`` with four-header beats to one queue
   * - A1
     - change
     - The FIFO entry is reserved at allocation together with the slot, so O1 never holds. An
       open message could then hold entries that a waiting header needs.
     - Progress holds because at most three reservations of a queue belong to open messages
       of other contexts, against a depth of 8 and 16 slots.
     - checked
     - Protocol and pipeline models (``make model``), the depth-1 variant deadlocks as
       expected, ``+test=ordering`` with ``ordering_reservation.txt``
   * - A2
     - change
     - When the bank of the lowest unread beat is written in the next cycle, the dispatcher reads
       the next beat from the other bank and keeps it in a 266-bit hold register until the beat
       ahead arrives. A head whose first beat is blocked is still granted, the next message can
       be granted on a message's last beat, a blocked last beat then moves to a one-entry late
       register, the descriptor is held until beat 0 is read, the slot is freed after the last
       read and the output takes six beats in flight instead of five. Hazards examined: a read
       of an unwritten or reused slot, beats out of order or lost, a wrong descriptor, and
       credits or order across a grant on the last beat.
     - No fault found. Each case was worked cycle by cycle through the RTL and replayed in a
       simulation of the back end that checks data, keep, last, order and bank collisions:

       - a one-beat message whose only beat is blocked (granted with no read, read when its
         bank is free)
       - a two-beat message with the bank of beat 0 written once, twice running, or after the
         bank of beat 1 (beat 1 read first and held, or no read-ahead)
       - the last beat of A and the first beat of B blocked by one write (A's beat read next
         from the late register, then B's beat 0)
       - A's last beat blocked twice, with a one-beat B read early
       - ``dsp_tready`` low for ten cycles while an early beat waits (six beats held, none
         lost)
       - a core reset with a late beat pending, and with an early beat held (nothing leaks
         afterwards)
       - the slot of a late beat (in use until its read, its next write four cycles later at
         the earliest)
       - per-source order in random traffic from up to four contexts into one, two and eight
         queues with back-pressure
     - checked
     - ``+test=two_contexts``, ``+test=workload``, ``+test=one_queue``, ``+test=resets``,
       ``+test=ordering``, ``+test=random``
   * - A3
     - medium
     - Four contexts all writing one queue that is being read can write one bank of it several
       cycles in a row, which one beat of read-ahead does not always cover. A simulation of the
       back end alone measured 94.4 beats per 100 cycles at commit ce45469, and the same kind of
       traffic through the whole block (four contexts in turn, messages of one to eight whole
       beats) 83.9.
     - A write buffer of four beats between write stages A and B lets a write wait while the
       dispatcher has no other beat to read, writes a waiting beat of a queue head first, masks
       the grant of a head whose beats still wait, and announces only the writes that can meet
       a read (Bonito-AMU Specification, Banks and throughput). Whole-beat traffic now runs at
       97.4 in turn and 98.0 at random, and the bench's mixed lengths at 95.2. The late grant of
       a head with a waiting beat and the queue's FIFO reservations held by open messages keep
       it below 99.
     - open
     - ``+test=four_contexts`` (``four_context_beat_rate_pct``, at least 99)
   * - A4
     - medium
     - A short message whose bytes cross a beat boundary costs the header finder a second step,
       and the pacing of ``ing_tready`` holds the next beat for it. Four contexts interleaving
       21-byte messages measured 86.0 messages per 100 cycles at commit e21718a, against one
       message per cycle for every message that fits in 32 bytes. Messages of 8, 16 and 32 bytes
       that stay within their beat run at 100.
     - None yet. The goal ``bench_crossing_msg_rate_pct`` stands in the pending list.
     - open
     - ``+test=workload`` (``FIGURE crossing_msg_rate_pct``)
   * - A5
     - low
     - Assertions in ``amu_dispatch``, ``amu_queue_slots`` and ``amu_ctrl_slave`` are disabled
       by a local reset register. From some random start states that register starts at 0 before
       the reset reaches it, and the assertions fire at the first clock edge. The design itself is
       reset correctly, and netlists carry no assertions.
     - None yet. The guard should be the synchronized reset seen once.
     - open
     - Bench runs with other start seeds of the simulator
   * - W1
     - high
     - The buffer wrote its oldest free entry first, so once full it stayed full under steady
       ingress and delayed every later write by four cycles. A four-header beat for another
       queue arriving behind it reached dispatch in 16 cycles against 13.
     - The stage A beat goes straight to stage B when it is free and nothing for its queue and
       bank waits. An entry goes ahead of it only when it holds a beat of its queue's head, and
       other entries are written when stage A is empty or held back. A run of messages that
       loses a write to an urgent entry can still be one or two cycles late each until ingress
       pauses, which the specification states.
     - fixed
     - ``+test=latency`` (13 cycles). Four-header beats sent behind four contexts filling one
       queue measured 34 to 52 cycles with the buffer and 40 to 55 without it, set by allocation
       stalls of the full queue, so no bench run isolates the case.
   * - W2
     - medium
     - The wanted bank left the dispatcher's registers, reached the buffer at the write-bus
       register and returned as the announce in one cycle, crossing the band twice like the
       loop of R9. The pending mask also came from the buffer into the arbiter request.
     - The buffer's tags, age order and choice sit beside the dispatcher, and the wanted bank,
       the announce and the pending mask are formed there. Only the stage A tags and the choice
       to the 256-bit mux cross the band, each from a register to a register. At placement the
       announce path has 60.9 ps and the grant loop 65.8 ps of slack at SS.
     - fixed
     - Placed timing at SS, worst choice, announce and grant paths in the run record
   * - W3
     - low
     - No bank is wanted while the read engine is idle, so a one-beat head granted from idle
       loses a cycle when the write of that cycle is on its bank.
     - Stated as a remaining loss, because the head that will be granted is not known in time.
     - stated
     - ``+test=four_contexts``
   * - W4
     - low
     - The rate of one queue from one context said that no bank is wanted, while the rule for a
       message's last beat names one in many cycles.
     - The text says that a named bank never matches the next write in these cases.
     - fixed
     - ``+test=one_queue``
   * - W5
     - low
     - The rates given for two, three and four entries came from a model whose content was not
       stated.
     - The model's content and what it leaves out are stated, and the bench run gives the
       figure on the RTL.
     - fixed
     - ``+test=four_contexts``
   * - W6
     - low
     - The buffer takes one write a cycle. A write stage that gives two writes in one step
       changes its input, its choice and its sizing.
     - The specification requires a second input, a room signal and a new sizing for such a
       write stage, reviewed together with the buffer.
     - open
     - ``+test=four_contexts`` and ``+test=workload`` on one build with both changes
