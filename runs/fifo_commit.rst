FIFO entry reserved at commit
=============================

Four contexts writing the queue being read ran at 96.8 beats per 100 cycles (bench
``+test=four_contexts``, commit 0b8b883), against the goal of 99. Each queue reserved a
descriptor FIFO entry at allocation, so the open messages of the four contexts held four of the
eight entries. A short delay at dispatch filled the other four, the next header waited for an
entry and stalled ingress for every context, and the FIFO later ran empty while the open
messages were finished.

The entry is now reserved by the operation that carries a message's last write, in the cycle of
its commit, and that operation waits in the allocation stage while the queue's FIFO is full
(Bonito-AMU Specification, Ordering). Only committed messages hold entries. The slot is still
reserved at allocation. The change went through the design review first (Bonito-AMU Design
Review, rows C1 to C6), whose points were all taken into the specification, the unit testbench and
the models.

Cycle model
-----------

``scripts/four_context_bound.py`` takes the reservation at the last write with ``--at-commit``.
Four seeds of 40,000 cycles each:

=================================  ==============  =========  ========================
reservation                        in turn         random     cycles of a stall
=================================  ==============  =========  ========================
at allocation                      97.3            97.3       3.3% (allocation)
at commit (``--at-commit``)        99.7            99.7       0.2% (commit)
=================================  ==============  =========  ========================

Bench
-----

``scripts/run_bench.sh`` on the RTL of commit da8c411: every run passes and every figure is
unchanged except the four-context one.

::

    pass  test=four_contexts
          FIGURE two_context_beat_rate_pct 100.0
          FIGURE four_context_beat_rate_pct 99.2
    pass  test=latency
          FIGURE latency_cycles 13

The figure is 99.2 with Verilator seeds 1 to 6, since the bench draws its traffic from its own
seed. A probe that was not kept counted the cycles in which a last write waited for an entry in
each run: 50,208 in ``+test=ordering``, 12,225 in ``+test=random``, 3,142 in ``+test=control``,
2,568 in ``+test=credits``, 437 in ``+test=workload``, 94 in ``+test=control_reset`` and 32 in
``+test=four_contexts``, so the wait and the repeated ordering read behind it run often in the
bench. ``make reset-seeds`` (24 runs) and ``make xcheck`` pass. The slot allocator's unit
testbench was brought to the new ports and rule (runs/unit_benches.rst).

Layout
------

The flow rebuilt A0 from synthesis to GDS in 2 minutes 19 seconds with eight threads (run route-9).
It adds 8 flops, the registered ``fifo_avail`` of each queue. The flow's own
report gives a worst setup slack of +11.5 ps at SS with no router violations, against -2.2 ps on
route-8. Sign-off's slack and electrical checks on this layout, each with its own output folder,
pass:

=======================================  ==============  ==============
figure                                   route-8 / b0-2  route-9 / b0-3
=======================================  ==============  ==============
A0 setup slack at SS                     +9.0 ps         +18.9 ps
A0 hold slack, worst of SS and FF        +7.9 ps         +8.9 ps
B0 setup slack at SS                     +6.2 ps         +18.9 ps
B0 hold slack at 10 ps                   +3.5 ps         +3.9 ps
B0 ECO: added, moved, resized            19, 1, 13       1, 0, 2
hold buffers, share of cell area         3.01%           3.14%
flops                                    16,151          16,159
=======================================  ==============  ==============

(``signoff run signoff/amu.toml --only slack,electrical,clocks`` and ``signoff run
signoff/amu_b0.toml --only slack,electrical``; ``make check-eco``.) The worst paths at SS are still
the ingress port paths into the pacing's registers. The new path, from the handler table's output
through the commit's FIFO check into a queue's reservation count, has +100.7 ps of slack at SS
(``u_htable.u_ram.u_ram/rd_out[29]`` to ``g_queue[1].u_queue.u_slots.occupied[3]``). The hand-off
views of both revisions were rebuilt and kept. The whole sign-off of both revisions from a clean
clone, which rebuilt the same layouts, is recorded in runs/signoff_release.rst (run release-4).
