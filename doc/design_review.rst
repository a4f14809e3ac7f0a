Bonito-AMU Design Review
========================

The plan was reviewed against the requirements by working concrete cases through it. Rows R1 to
R12 are the faults found in the plan, rows S1 to S6 those found in the second review after the
fixes, and rows A1 onward the later changes to the architecture with their own check and what
they leave open. Rows F1 to F10 are the review of the header finder and pacing change for
messages that cross a beat boundary, rows W1 to W6 the review of the write buffer of row A3, and
rows C1 to C6 the review of the FIFO entry reserved at commit, which replaces row A1. Rows D1 and
D2 are the drop timing of the slot allocator and the control pins of the north edge. Row L1 is the
latency rule under contention, rows V1 to V16 the review of the Bonito-AMU Ingress Revision, which
is not built, row L2 the zero-load rule that replaced row L1, and rows X1 onward the review of the
ingress without the pacing that follows from it. Rows G1 to G3 are faults found in release 1.1.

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
       (``beat_rate_pct``), ``+test=four_contexts``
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
     - ``+test=four_contexts`` (``two_context_beat_rate_pct``)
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
     - replaced by C1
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
     - ``+test=four_contexts``, ``+test=workload``, ``+test=one_queue``, ``+test=resets``,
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
       a read (Bonito-AMU Specification, Banks and throughput). Whole-beat traffic ran at 97.4
       in turn and 98.0 at random at commit 88365ec. On the merged RTL the bench's mixed lengths
       run at 96.8 (commit 0b8b883, seed 1, random start state). The queue's FIFO reservations
       held by open messages kept it below 99 until the entry was reserved at commit (row C1),
       after which the run gives 99.2.
     - fixed
     - ``+test=four_contexts`` (``four_context_beat_rate_pct``, at least 99)
   * - A4
     - medium
     - A short message whose bytes cross a beat boundary costs the header finder a second step,
       and the pacing of ``ing_tready`` holds the next beat for it. Four contexts interleaving
       21-byte messages measured 86.0 messages per 100 cycles at commit e21718a, against one
       message per cycle for every message that fits in 32 bytes. The sweep of every length from
       8 to 32 bytes measures 80.4 at commit 1cb3c60 (21-byte messages, four contexts in turn),
       and twelve of the lengths from one context also fall below 99 (92.6 at worst, 21 bytes).
       Messages of 8, 16 and 32 bytes that stay within their beat run at 100.
     - In part. The port now costs a beat behind a one-byte straddled header, so the input
       register no longer holds it, and a header may pass older writes of its context (rows F5
       and F6). One context runs at one message per cycle except for a batch that ends in a tail
       beat (row F2), and four contexts stay below it because of the write stage (row F1). On the
       merged RTL the workload's figure is 83.4 (commit 0b8b883, seed 1, random start state), and
       the goal stands in the pending list.
     - open
     - ``+test=workload`` (``FIGURE crossing_msg_rate_pct``)
   * - A5
     - low
     - Assertions in ``amu_dispatch``, ``amu_queue_slots``, ``amu_bank_pair`` and
       ``amu_ctrl_slave`` were disabled by a local reset register. From some random start states
       that register starts at 0 before the reset reaches it, and the assertions fired at the first
       clock edges. The design itself is reset correctly, and netlists carry no assertions.
     - Every assertion is also held off while its reset pin (``rst_core_n``, or ``rst_ctrl_n`` in
       the control unit) is low. Each unit with assertions takes the pin as an input that only
       its assertions read, so the synthesized netlist is unchanged.
     - fixed
     - ``make reset-seeds`` in CI: ``+test=resets``, ``+test=control_reset`` and
       ``+test=reset_phases`` from eight random start states with every assertion on
   * - F1
     - high
     - Four contexts whose batches run in phase bunch the finder steps that write twice (the end
       of the open message and a new message that fits) and those that write nothing. For
       24-byte messages the steps of the third beats bring eight writes in four cycles, so with
       one write per cycle and two pending entries 16 messages take 18 cycles (88.9 per 100). A
       cycle model gives 88.3 to 99.0 for most lengths from 9 to 31 bytes. More pending entries
       raise latency instead, and the pacing then holds the port.
     - None in this change. A pair of writes per cycle is a pair of completions, and the ordering
       unit takes one completion per cycle, so the fix needs a second completion path as well as
       the write buffer's pair input. The specification describes the limit (Write stage).
     - open
     - ``+test=workload`` crossing sweep, four contexts in phase at every length
   * - F2
     - medium
     - A tail beat that leaves the input register for a tail register saves the finder's cycle
       only when the beat ahead of it still has a second step. From one context this fails at
       25, 29 and 30 bytes, and from four contexts in phase at every length whose batches end in
       a tail beat, so those lengths stay at 97.6 per 100 or below.
     - The tail register is withdrawn from this change. The specification states the loss and
       what would remove it (one tail register per context, loaded from the port, with the port
       running up to three beats ahead), and the table shows 41 cycles per 40 messages for those
       lengths.
     - open
     - ``+test=workload`` crossing sweep, batch ends inside the window, 17 to 30 bytes
   * - F3
     - medium
     - A due tail write that could not leave had no stated place, and the residue of its
       context could be reloaded by a new batch while it waited.
     - Withdrawn with the tail register (F2). Any later tail register must keep its write until
       it leaves, copy its residue bytes when due, and hold every later step behind it.
     - closed
     - ``+test=workload`` once a tail register is built
   * - F4
     - medium
     - The bit that made a tail wait for the beat ahead was ambiguous when that beat took its
       last step in the cycle in which the tail left the input register.
     - Withdrawn with the tail register (F2). A later design must define the bit as a beat under
       the finder that does not take its last step in that cycle.
     - closed
     - ``+test=workload`` once a tail register is built
   * - F5
     - medium
     - The text did not say which headers shift a context's message state into its old state. If
       the finder marked a write old for a header that allocation did not look up, the write would
       use the previous message's slot and overwrite it.
     - Exactly the looked-up headers shift it (valid length and source, also those with an
       invalid table entry), in allocation and in the finder's marking alike. A header with a
       bad length or a reserved source bit shifts nothing.
     - fixed
     - ``+test=drops``, ``+test=random``
   * - F6
     - medium
     - The port's end of a header after a one-byte straddled header starts at the ingress inputs
       beside the block's worst setup path (``ing_tdata[147]`` to the pacing's length register,
       +14.6 ps), and the text gave levels but no time.
     - The specification gives the budget (about 550 ps after the 400 ps input delay) and the
       path's estimate. The worst port path is read from synthesis and placement at SS.
     - fixed
     - Placed timing at SS, worst path from ``ing_tdata``
   * - F7
     - medium
     - The reset section did not list the port's tracking of each context, which a stale value
       could turn into a wrong cost or, with tail marks, a lost batch.
     - A core reset clears the port's tracking with the finder's state (open and straddled are
       reset registers, the rest are read only while open). Tail marks are not built.
     - fixed
     - ``+test=resets``, ``+test=reset_phases``
   * - F8
     - low
     - The tail definition took the last beat of a long message while the text said long messages
       take the finder.
     - Withdrawn with the tail register (F2).
     - closed
     - none
   * - F9
     - low
     - The tail shifter took its amount from one field for about 1,300 selects.
     - Withdrawn with the tail register (F2).
     - closed
     - none
   * - F10
     - low
     - The specification gave 83.6 per 100 for four contexts at 21 bytes, this review table 86.0.
     - The specification now quotes only the bench's figures, with their run and commit.
     - fixed
     - ``+test=workload``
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
   * - C1
     - change
     - With four contexts writing the queue being read, the open messages held four of the
       queue's eight FIFO entries from allocation, so a short delay at dispatch stalled
       allocation for every context and the rate stayed at 96.8 beats per 100 cycles.
     - The message's last write reserves the entry at commit and waits in the allocation stage
       while the queue's FIFO is full. Only committed messages hold entries, and dispatch frees
       them alone.
     - fixed
     - ``+test=four_contexts`` (99.2), ``scripts/four_context_bound.py --at-commit``
   * - C2
     - high
     - The slot allocator's unit testbench left the new commit ports open and popped entries
       that no commit took, so the RTL's own count assertion fired and ``make unit`` failed.
     - The unit testbench drives commits only while ``fifo_avail`` allows them, pops only
       committed entries and checks ``fifo_avail`` in every cycle. A module port left open now
       fails the build.
     - fixed
     - ``make unit``, copies with the room, the pop return or the allocation count broken fail
   * - C3
     - medium
     - Both ordering models still reserved the entry at allocation, so the new wait was not
       model-checked, and the depth-1 variant failed on a case that can no longer happen.
     - Both models take the entry at commit and wait while the FIFO is full, with the variants
       adapted.
     - fixed
     - ``make model``, ``make -C model variants``
   * - C4
     - medium
     - The plan let a commit wait any number of cycles after its O0. A commit that used a release
       word read before the grant of its predecessor, with no bypass left to apply, would take a
       ready bit of 0 that no later broadcast sets, and its queue would stop.
     - A waiting commit launches O0 again every second cycle and commits only in the cycle after
       its own read, as the RTL does.
     - fixed
     - ``+test=ordering``, ``+test=random`` and ``+test=credits``, in which a probe that was
       not kept counted 50,208, 12,225 and 2,568 cycles of a waiting commit, and the pipeline
       model
   * - C5
     - low
     - The progress argument counted one open message a context, while a context can hold two
       (an old message whose last write a later header passed, and that header's own).
     - The argument counts up to eight open messages against 16 slots, with committed ones
       freed by dispatch while the stream is stalled.
     - fixed
     - Protocol model (``make model``)
   * - C6
     - low
     - The slot order was said to run without a gap, and a queue to hold at most eight messages.
       With the entry taken at commit a queue can hold eight committed and up to eight open
       messages, and gaps were already possible.
     - The text says that held slots are skipped.
     - fixed
     - ``make unit`` (slot order against a reference with gaps)
   * - D1
     - medium
     - The slot allocator released a dropped slot one cycle after its drop, like a freed one,
       while the queue status is registered from the values after the cycle's drop. For that
       cycle the slot was not offered, and when another slot had been freed a cycle earlier the
       first free slot after the last allocation could be passed over (slot 6 offered instead of
       13).
     - A drop enters the released mask in the cycle of its port. Its port comes from a register
       in the allocation stage, so the path to the slot registers is no longer than the one from
       the free's local register. A free is still applied one cycle late.
     - fixed
     - ``make unit`` (drops taken in the next cycle; the earlier RTL fails all four seeds)
   * - D2
     - low
     - The north edge had control pins above the banks, where no row lies, so placement put
       their input buffers 50 um away, and a timing view holds that wire only as pin load (three
       inputs more than 5 ps off flat timing).
     - The control pins move west of the bank row, and after placement every input buffer more
       than 10 um from its pin is moved next to it.
     - fixed
     - ``make handoff-compare`` at SS, TT and FF in both revisions
   * - L1
     - high
     - The goal of one message a cycle for every message of at most 32 bytes stayed at 83.4, set by
       four contexts in phase. The specification held interleaved contexts to 13 cycles, which the
       requirements ask only without contention, and with one write and one completion a cycle no
       pacing can then pass 94.1 (cycle model, Crossing rate record).
     - The latency rule follows the requirements: 13 cycles for a message whose context is alone in
       ingress and which meets no contention at dispatch, every pattern of one context included,
       and 15 cycles among interleaved contexts. The bench judges contention at the ports: another
       context's beat accepted from eight edges before the message's first beat to its last. The
       locked latency figure is taken over uncontended messages only, and the contended figure is
       printed beside it. The ingress as built still holds every message to 13 cycles.
     - decided
     - ``+test=latency`` (each message against its bound, ``latency_cycles``,
       ``contended_latency_cycles``)
   * - L2
     - high
     - Under row L1 every message of one context, four-header beats included, and every message of
       interleaved contexts had a bound, so the pacing forecast each beat's latency and a registered
       ``ing_tready`` had to admit the costliest beat that could come (93.6 at best in the cycle model,
       83.4 built).
     - Without contention means zero-load latency, judged at the ports (the architecture's Pipeline
       and rows R14 to R19): every earlier message dispatched before the first beat is accepted, no
       other beat until the first dispatch beat, a credit and ``dsp_tready`` high. Such messages are
       held to 13 cycles. Every other message is contended and bounded by the buffer depths in
       one-beat traffic with no wait in force (42 cycles). ``ing_tready`` follows the beat buffer's
       room alone.
     - decided
     - ``+test=latency`` (``latency_cycles``, ``contended_latency_cycles``)
   * - V1
     - high
     - A tail beat can need two slot writes: the last message of a batch longer than 32 bytes that
       starts at a nonzero offset and ends past its rotation (0 and 40 argument bytes, second message
       from byte 8). The tail path writes one, and the message commits with a slot beat never written.
     - A beat is a tail beat only when the rotation is 0 or the bytes still to come are at most the
       rotation, so that it is one write. Every other last beat goes to the finder.
     - open, not built
     - data check of batches ending in a 33 to 64-byte message at every rotation
   * - V2
     - high
     - A skipped tail beat never closes its context in the finder. The next batch of the same context
       is loaded as the old message's continuation, at every batch boundary of the one-context sweep
       at 9, 13, 17, 18, 21 and 22 argument bytes.
     - A context whose tail beat is skipped or written by the tail path is loaded, and left, closed
       (open, straddle, skip and discard cleared).
     - open, not built
     - one-context sweep at the six tail lengths with data checked; a tail followed at once by a batch
       of the same context
   * - V3
     - high
     - A write that takes its message state as it enters the pending entries takes it a cycle before
       allocation writes it. With 24-byte messages from one context each message's last beat goes to
       the previous message's slot and commits twice.
     - Bind the state when the header is allocated: a per-context message tag with the state written
       into every waiting entry of that tag, or a per-context ring of states in allocation read in the
       operation stage.
     - open, not built
     - one-context sweep at every length with data and sequence numbers; a slot-starved queue while
       messages of the same context arrive
   * - V4
     - high
     - The tail path ignores skip and discard. A tail of a message with a reserved source bit or a bad
       length is written and committed as the context's previous message, and the dropped message
       takes a sequence number.
     - The tail path reads the finder's skip and discard flags of its context and turns the write into
       a drop or truncation without a bank write or commit.
     - open, not built
     - ``+test=drops`` with errored messages ending their batch in a tail-shaped beat
   * - V5
     - high
     - The port's path for two headers of an accepted beat into the registered ``ing_tready`` and the
       tracking registers misses 1 GHz. On route-10 the one-header paths have +16.1 and +21.9 ps at
       SS, and the second header adds a decode, a 25-way select, compares and the judgment select,
       about 250 to 300 ps. Without it the model gives 88.8.
     - Form the next header's position for every first-header position in parallel and select by the
       registered first position, with the context last, and give the queue its own buffers on the
       port inputs. It must close on the placed design before anything else is built. Measured by a
       probe in that form: -23.2 ps after placement and -70.0 ps after the clock tree (Ingress
       revision probes record).
     - open, not built
     - sign-off setup slack at SS of the ingress port classes
   * - V6
     - high
     - The costliest beat as written undercounts an open message that ends in two writes. One context
       sending 0, 60, 60, 0 and 0 argument bytes reaches 14 cycles.
     - The costliest beat of an open context whose bytes to come pass its rotation starts with a step
       of two writes, then 8-byte messages.
     - open, not built
     - ``+test=latency`` with long messages ending past their rotation, one context, at the exact
       admission edge
   * - V7
     - medium
     - After a beat of three or four headers the next beat of the same context can be accepted in the
       next cycle, while its tracking is still being worked out, so its entry cannot be completed.
     - ``ing_tready`` is low for the cycle after a beat of more headers than the port follows. The
       model gives the same rates.
     - open, not built
     - ``+test=latency``: a four-header beat and its context's next beat offered at once
   * - V8
     - medium
     - The contention class at admission (beats and pending writes inside ingress) differs from the
       specification's definition, and neither can be seen at the ports. A 14-cycle case appears with
       only pending writes of other contexts inside.
     - Define contention at the ports, by the beats of other contexts accepted from eight edges before
       the message's first beat to its last, in the specification, the revision and the bench.
     - fixed in the latency rule
     - ``+test=latency`` (each message against the class of its ports)
   * - V9
     - medium
     - The area estimate left out the new selects. With the entries' inputs, the queue's reads, two
       tail merges and the port rotator the die comes to about 81,600 um2 against 80,000.
     - Take at most two writes into the entries a cycle and build the queue as a ring. Measured by a
       probe so built: a die of 82,056 um2 (Ingress revision probes record).
     - open, not built
     - synthesis area and the floorplan outline
   * - V10
     - medium
     - Counted as the bench counts (messages whose last byte is accepted) the model gives 99.0, with
       no margin, before the stalls it leaves out.
     - The model counts as the bench does. A margin would need more than the revision gives.
     - open
     - ``scripts/ingress_model.py``
   * - V11
     - medium
     - When the tail path may act was ambiguous. Read strictly (finder empty), the six tail lengths
       fall to 98.8 from four contexts, and the model's reading needs a late path from the finder's
       take to the entries.
     - Tail beats go in the cycle of the last step of the beat ahead when that beat is of another
       context, and the late path is listed under timing.
     - open, not built
     - four-context sweep at the six tail lengths against the model
   * - V12
     - low
     - The committed text bounded interleaved messages at 16 against the architecture's 15, without a
       contended figure or check.
     - The specification states 15, with the contended figure and its check in Verification. The study
       of 16 stays in the revision and the Crossing rate record.
     - fixed
     - ``+test=latency`` (``contended_latency_cycles``)
   * - V13
     - low
     - The schedule arithmetic was written as a chain of five additions and maximums.
     - Judge each cost class by compares of the registered step and write cycles against constants. A
       two-number pacing of that kind gives the model's figures.
     - open, not built
     - the closed form against the model's trial
   * - V14
     - low
     - The model is not calibrated on the built design (79.6 against the bench's 83.4 with the built
       structure), and a row of the revision's table was labelled as built.
     - The row is relabelled and the record says the model is not calibrated.
     - fixed
     - Crossing rate record
   * - V15
     - low
     - The progress argument and the ordering models assume one held header stalls every context,
       which the revision changes. The slot wait still ends (at most 10 uncommitted messages against
       16 slots).
     - Restate the progress argument with these counts if the revision is built.
     - open, not built
     - ``make model`` and a slot-starved run
   * - V16
     - low
     - Unstated details: how a beat of more than two headers counts in its own cycle, the source and
       beat index in an entry's state, and a table access as contention.
     - State each one.
     - open, not built
     - ``+test=control`` with table writes during latency patterns
   * - X1
     - high
     - A tail beat still costs a finder step, so the six lengths whose batches end in a tail beat run
       below 99 (one batch of forty 17-byte messages takes 41 cycles, 97.6). The cycle model gives
       97.2 at worst, 99.0 with two tail registers passed at each load, and 99.2 only with the
       tail beats also written in the cycle that the finder ends a beat.
     - Build the tail path and size it with the model. Its area probe gave a die of 82,130 um2, and
       82,743 um2 in the form that placement needs, over the limit of 82,000, so it stops there as
       row R19 asks. Built in function on a scratch branch it gave 98.8 in the bench.
     - open, not built
     - crossing sweep of ``+test=workload`` against the model, length by length (Crossing rate record)
   * - X2
     - high
     - The contended bound left dispatch out. One context: a 248-byte message to queue 0, then a
       0-byte message M to queue 0 and seven 152-byte messages to queues 1 to 7 in the same beats.
       Round robin sends all seven before M, whose latency is 52 cycles with no wait in force.
     - The bound is stated for traffic of one-beat messages and adds the dispatch terms: at most two
       cycles in the write buffer, seven grants of other queues and one cycle for a first read that
       meets the announced write. Packets of several beats of other queues are listed as unbounded.
     - fixed (specification, integration notes)
     - every message of the bench's segments of one-beat traffic against the bound
       (``contended_latency_cycles``)
   * - X3
     - medium
     - The bound's conditions (no credit, FIFO, slot or table wait in force) are internal events,
       and no window was stated. Credits returned just before a burst let a one-beat message wait
       behind 28 buffered beats with no wait in force in its own latency.
     - The conditions are stated at the ports over the window from the first beat of the oldest
       message not yet dispatched to the message's first dispatch beat: ``dsp_tready`` high, no core
       at its limit, no queue with eight messages not yet dispatched, no table access.
     - fixed (specification)
     - the bench checks the bound only in segments that meet these conditions by construction
   * - X4
     - medium
     - A batch starts at byte 0 of a beat, so a message at byte p > 0, every straddled header
       included, shares its first beat with an earlier message that cannot be dispatched before that
       beat is accepted, and the listed kinds could never be uncontended. Dropped and reset-cut
       messages are never dispatched.
     - A message dropped by the block (invalid handler entry or reserved source bit) counts as
       dispatched and may share the first beat, each such header costing one step; earlier means since
       the last core reset. The count of uncontended kinds becomes at most 12.
     - fixed (specification)
     - ``+test=latency``: lone messages behind dropped messages at every offset and split header
   * - X5
     - medium
     - The bench and the Verification section still used the eight-edge interleaving window, the
       bounds of 13 and 15 cycles and the pacing's exact-edge checks.
     - Rewrite the classes from the port rule, check the derived bound, remove the pacing's checks.
     - fixed (bench, specification)
     - ``+test=latency`` with both classes non-empty
   * - X6
     - medium
     - The pending entry's fields sum to 273 bits, not 271, and an older state to 57, not about 60.
     - Widths corrected, and the beat buffer added to the register table.
     - fixed (specification)
     - register counts of the synthesis report (Ingress revision probes record)
   * - X7
     - medium
     - The integration notes still gave 13 and 15 cycles and did not say that FIFO, slot, credit and
       host waits are unbounded and stop all four contexts.
     - Latency section rewritten with both bounds and the unbounded waits.
     - fixed (integration notes)
     - document check against row R17
   * - X8
     - low
     - The beat buffer's text did not say that the input register takes the oldest beat when it is
       empty or loaded in the same cycle, and the loads of the late load enable left out the ready
       register and the ring's index and count.
     - Both stated.
     - fixed (specification)
     - the run that fills the beat buffer, with a load in the cycle of an acceptance
   * - X9
     - low
     - A control access to the handler table holds a header's step for a cycle, which the count of
       uncontended kinds left out.
     - Stated in the count (still within 13).
     - fixed (specification)
     - not covered: no latency case aims a table access at a lone header
   * - X10
     - low
     - Wording: resets left out allocation's held operations and the staging register; progress still
       said two open messages a context (now each context's current message and at most six with
       writes waiting, ten in all against 16 slots); the interface gave two orders of ``ing_tready``
       and CORE_READY; the ring has no clock gate.
     - Each stated or corrected. The protocol model keeps one open message a context, so the larger
       count rests on the argument alone.
     - fixed (specification, interface)
     - ``make model``, unchanged
   * - G1
     - high
     - One-beat messages of 0 to 24 argument bytes from two or four contexts, every credit free and
       the host ready: a grant whose first read met the announced write left that read to the
       engine, and the next cycle granted nothing, because a message counted as on its last beat
       only after beat 0 was read. With the writes and reads of one queue meeting in about 5% of
       cycles, dispatch fell behind the finder, a FIFO filled and every context stopped (94.3 to
       96.8 messages per 100 cycles, contended messages 53 cycles after their last beat).
     - A grant is allowed whenever the engine has one beat left, beat 0 included. The descriptor
       stays with the engine until beat 0 is read, the late register can hold beat 0 or a beat
       behind an early one, and the grant's first read is left to the engine unless the late beat
       is a plain last beat (Specification, Read-ahead).
     - fixed
     - the one-beat mix of ``+test=four_contexts``, one, two and four contexts, queues in turn and at
       random, in and out, and the contended bound on every message whose window meets its conditions
   * - G2
     - medium
     - A master that is not reset presents a read or a write in a control reset: the AXI4-Lite
       readies took the slave's local reset register, one edge after the central one, so a request
       was taken at clk_ctrl edge 3 and never answered.
     - The ready registers take the central reset and are low from clk_ctrl edge 3, as the core
       side's readies are from clk edge 3. The rest of the slave keeps the local register.
     - fixed
     - ``+test=control_reset``, a read and a write presented first at each clk_ctrl edge 1 to 6
   * - G3
     - medium
     - The hand-off Liberty views gave ``clk`` and ``clk_ctrl`` the data transition limit (117.6 and
       117.9 ps in A0, 87.6 and 87.9 ps in B0), which lets the top drive the clock pins beyond the
       60 ps that the block's tree needs at its root.
     - Both clock pins carry 60 ps in every view of both revisions, and the Integration Notes
       (Clocks) state it for the top.
     - fixed
     - ``make handoff-check``, which fails on any other limit on a clock pin
