Dispatch grant and control-reset readies (route-14)
===================================================

Cause
-----

A grant whose first read met the announced write left that read to the read engine and cleared
``engine_on_last``, because a message counted as on its last beat only once beat 0 was read. The next
cycle therefore granted nothing. In one-beat traffic every grant comes from an idle engine, so each
such meeting cost a dispatch cycle, and with mixed lengths from two or four contexts the writes and
reads of one queue met in about 5% of cycles. Dispatch fell behind the finder, a descriptor FIFO
filled and allocation stopped every context. The same loss followed a grant on the last beat of a
longer message, whose first read the engine takes in the next cycle.

The AXI4-Lite ready registers were cleared by the slave's local reset register, one clk_ctrl edge
after the central one, so a master outside the reset could have a request taken at edge 3 of a
control reset, which then went unanswered.

Fix
---

``engine_on_last`` now means one beat left to read, beat 0 included, so a grant comes in the cycle in
which the engine reads the previous message's first beat, and in one-beat traffic the reads run one
cycle behind the grants. The engine keeps the granted descriptor, and the read stage takes it with
the read of beat 0. The late register carries first and last flags, since it can now hold beat 0 or a
beat behind an early one, and a grant reads its first beat at once only behind a plain last beat.
Reads reserve their output place when issued. The slave's three ready registers take the central
``ctrl_reset`` (Bonito-AMU Specification, Read-ahead; Bonito-AMU Interface, Resets).

Bench runs at seed 1 with a random start state (``scripts/run_bench.sh``), on the release 1.1 RTL and
on commit 0991dd0. The one-beat mix is new, run alone there as ``+test=one_beat_mix`` and later made
the end of ``+test=four_contexts``, since sign-off allows the bench twelve runs. Its figures are the
lower of ingress and dispatch in messages per 100 cycles, and it stops at the bench's error limit on
the old RTL:

===========================================  ===============  ===============
figure                                       release 1.1 RTL  0991dd0
===========================================  ===============  ===============
one_beat_mix, 1 context, queues in turn      98.5             98.5
one_beat_mix, 1 context, random handlers     99.0             99.0
one_beat_mix, 2 contexts, queues in turn     99.0             99.0
one_beat_mix, 2 contexts, random handlers    95.0 (fails)     99.0
one_beat_mix, 4 contexts, queues in turn     98.2             98.7
one_beat_mix, 4 contexts, random handlers    95.0 (fails)     99.1
one_beat_mix, contended latency (bound 42)   59 (fails)       22
crossing_msg_rate_pct                        97.4             97.4
four_context_beat_rate_pct                   99.2             99.8
latency_cycles / contended_latency_cycles    11 / 22          11 / 22
===========================================  ===============  ===============

On the old RTL the first miss of the control-reset case is::

    ERROR cycle 8678 (8678.5 ns): axil_awready is 1 at control reset edge 3, low required from edge 3

and every one of its twelve cases fails. On 0991dd0 requests taken at edges 1 and 2 are lost with the
reset, those presented first at edges 3 to 6 are taken after the release and answered, and the
readies first rise at clk_ctrl edge 8. ``+test=one_beat_mix`` also passes at seeds 2 to 8 (lowest
rate 98.3 to 98.9, contended latency 22 to 24). ``make reset-seeds`` (24 runs) and ``make xcheck``
pass.

The reset check that every run makes during a control reset judged the three readies, with the two
response valids, from clk_ctrl edge 4, so only the control-reset case held the readies to edge 3. It
now fails a ready that is high from edge 3 and a response valid that is high from edge 4. On a scratch
copy of the RTL whose ready registers take the slave's own reset again (low from edge 4):

==================  =====================  =====================
run                 check from edge 4      check from edge 3
==================  =====================  =====================
resets              pass                   fails
reset_phases        pass                   fails
control_reset       fails (its own check)  fails
==================  =====================  =====================

The first miss of reset_phases is::

    ERROR cycle 384 (384.5 ns): control port ready at edge 3 of its reset, low required from edge 3

On the design all twelve runs of ``make bench`` (seed 1) and the 24 runs of ``make reset-seeds`` pass,
with the figures unchanged.

Layout
------

Route-14 is the flow on 0991dd0 with the constraints and scripts of route-13. The die follows the
synthesized area at 48% and is 354.618 x 221.670 um (78,608 um2, 47.96% at the floorplan, 51.9%
placed). Two builds from the same commit in different folders gave the same DEF. Path classes at SS
(``make path-classes``, slack in ps; sign-off RC with sign-off's SS parasitics):

================  =========  =========  =========  =========
class             placed     global     routed     sign-off RC
================  =========  =========  =========  =========
ingress port      +150.8     +22.2      +37.3      +40.6
finder, entries   +70.3      +19.8      +27.6      +32.6
grant loop        +89.1      +61.4      +66.6      +73.3
read convergence  +156.5     +93.1      +136.9     +161.7
write bus         +130.0     +59.5      +130.5     +137.7
overall           +66.2      +19.8      +27.6      +32.6
================  =========  =========  =========  =========

The grant loop gained 17 ps at sign-off RC against route-13 (+56.6), since the grant no longer
reaches ``engine_reserved``. The placed overall path ends on the output occupancy, which the grant's
read now reserves. The ingress port fell from +94.4 to +40.6 ps with the new placement.

Sign-off on the routed layout (``signoff run --only slack,electrical,clocks``, A0, and ``--only
slack,electrical``, B0, each with its own ``--out``):

=======================  ==============  ========================
figure                   A0              B0
=======================  ==============  ========================
setup, SS                +34.0 ps        +34.0 ps
hold, SS / FF            +36.2 / +8.8    +31.2 / +3.8 (10 ps)
data transition          92.4 ps         89.97 ps
clocks                   16 of 16        not run (tree unchanged)
=======================  ==============  ========================

``make b0`` added one buffer for a transition miss of 92.3 ps, resized two cells and moved one
(``make check-eco``: 2 instances of A0's changed, 0.00%; hold buffers 3.66% of the standard-cell
area, none added; 17,315 flops in both).

The whole sign-off of release 1.2 (run release-12, commit 5ec16a4) rebuilt both DEFs byte for byte
and gave the same timing figures, with SIGNOFF OPEN on the crossing goal alone in both revisions
(runs/signoff_release.rst).
