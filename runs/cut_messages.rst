Cut messages and their slots (bench)
====================================

A message cut short by the end of its batch after allocation frees its slot (Bonito-AMU
Specification, Slot layout). In ``amu_ingress_alloc`` the register ``drop_valid`` carries that release
to the queue's slot allocator. On a copy of the RTL whose assignment ``drop_valid <= truncate_drop``
is replaced by an empty statement, so that no cut message frees its slot, the twelve runs of the
block bench passed before this change: ``+test=drops`` cut 12 messages, all of queue 2, and
``+test=random`` about four of each queue, fewer than the 16 slots of a queue.

``+test=drops`` now ends its dropped traffic with a segment for each queue in turn: 20 batches that
each end inside a message of that queue, after 25 or more of its declared argument bytes (26 to 248)
and so past its header's beat, half of them behind a whole message to a random handler, on a random
context of four and with no core reset between; then four whole messages of the queue, which
``wait_idle`` must see dispatched within 20,000 cycles. On the copy above the run fails at the first
queue, once its 16 slots are held by cut messages::

    ERROR cycle 21655 (21655.5 ns): queue 0 after 20 cut messages not finished after 20000 cycles: 1 messages due, transport busy

and the same error follows for every later queue. Bench at seed 1 with a random start state
(``scripts/run_bench.sh +test=drops``).

On the design (the RTL of 5ec16a4, unchanged) ``+test=drops`` passes, and so do all twelve runs of
``make bench`` (seed 1) with the figures of release-12: ``crossing_msg_rate_pct`` 97.4,
``four_context_beat_rate_pct`` 99.8, ``one_beat_mix_msg_rate_pct`` 98.8, ``latency_cycles`` 11,
``contended_latency_cycles`` 22.
