Bonito-AMU Release 1.2
======================

Release 1.2 delivers the Bonito-AMU block in revisions A0 and B0 with three faults of release 1.1
mended: dispatch lost a grant behind a first read left to the read engine, the AXI4-Lite readies fell
one clk_ctrl edge late in a control reset, and the hand-off views gave the clock pins the data
transition limit (design review rows G1 to G3).

Changes from 1.1
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Dispatch
     - A grant is taken in any cycle in which the read engine has one beat left, beat 0 included.
       The engine keeps the granted descriptor until beat 0 is read, the late register can hold beat
       0 or a beat behind an early one, and reads reserve their output place when issued
       (Bonito-AMU Specification, Read-ahead).
   * - Control reset
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` take the central control reset and are
       low from clk_ctrl edge 3 of a control reset.
   * - Rates
     - The bench's one-beat mix rises from 95.0 to 98.8 at worst and ``four_context_beat_rate_pct``
       from 99.2 to 99.8; ``crossing_msg_rate_pct`` stays at 97.4 (the goal is 99).
   * - Layout
     - New A0 layout (run route-14) and B0 ECO on it; die 354.618 by 221.670 um (78,608 um2), within
       the locked goal now set at 74,000 to 86,000 um2.
   * - Hand-off views
     - Rebuilt for both revisions; ``clk`` and ``clk_ctrl`` carry a max_transition of 60 ps in every
       view, and ``make handoff`` and ``make handoff-check`` fail on any other.
   * - Bench
     - ``+test=four_contexts`` ends with the one-beat mix (one, two and four contexts, queues in turn
       and at random, judged at ingress and at dispatch, and the contended bound), and
       ``+test=control_reset`` presents a read and a write first at each clk_ctrl edge 1 to 6 of a
       control reset.
   * - Documents
     - Specification (Pipeline and latency, Read-ahead, Verification), Interface (Resets, Registers,
       Drops, ``ing_tkeep``), Integration Notes (Clocks, Latency, Power, the new layout), Design
       Review (rows G1 to G3).

Open items
----------

Both revisions carry one open goal, listed in signoff/pending: one message a cycle for every message
of at most 32 bytes (``bench_crossing_msg_rate_pct``, at least 99) reaches 97.4 at worst, and the
one-beat mix 98.8, because a tail beat costs a finder step. The tail path that would remove that step
now fits the area goal (its probe gave 82,743 um2) but is not built in this release.

Release 1.2 is cut at commit 5ec16a4. One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
that commit gave SIGNOFF OPEN for both revisions (A0 28 checks passed, B0 29), open only on the
crossing goal, with every other check and every own check passing, in 135 minutes (run release-12,
runs/signoff_release.rst). The README gives every target with the figures of both revisions and the
runs that made them. Commits after 5ec16a4 change documents and records only.

Releases 1.1 and 1.0 stay buildable from their commits f1f1a31 and d299f1f.

Bonito-AMU Release 1.1
======================

Release 1.1 delivers the Bonito-AMU block in revisions A0 and B0 with a new ingress. The latency rule
now follows the architecture: a message without contention, judged at the ports, is held to 13
cycles (its zero-load latency), and every other message is contended and bounded by the buffer
depths, 42 cycles in traffic of one-beat messages with no wait in force (Bonito-AMU Specification,
Pipeline and latency; design review row L2). With that rule the latency pacing of ``ing_tready`` has
no purpose and is removed, so the ingress can take one message a cycle from four contexts in phase.

Changes from 1.0
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Ingress
     - The pacing (``amu_ingress_pace``) and the input skid are replaced by a beat buffer of three
       beats (``amu_ingress_buffer``) whose registered ``ing_tready`` follows only its room and the
       reset sweeps; the port works out no header positions. The finder has four pending write
       entries and takes a step only when they have room, each entry counting the headers of its
       context that passed it, and allocation keeps three older message states a context.
   * - Rates
     - ``crossing_msg_rate_pct`` rises from 83.4 to 97.4 (the goal is 99); every other rate is unchanged
   * - Latency
     - ``latency_cycles`` over lone messages of every kind, and ``contended_latency_cycles`` against the
       derived bound of 42 cycles
   * - Layout
     - New A0 layout (run route-12) and B0 ECO on it; die 354.456 by 221.670 um (78,572 um2) against
       352.890 by 220.590 um, within the locked goal now set at 74,000 to 82,000 um2
   * - Hand-off views
     - Rebuilt for both revisions and compared with flat timing
   * - Bench
     - Latency classes judged at the ports, lone messages of every kind in the latency run, a run
       segment that fills the beat buffer at the exact edge of the ready, and every message of the
       segments with a free dispatch side checked against the contended bound
   * - Documents
     - Specification (Operation, Pipeline and latency, Header finder, Write stage, Tail beats, Beat
       buffer, Verification), Integration Notes (Latency, the new outline and pins), Design Review
       (rows L2 and X1 to X10)

The bench checks that belonged to the pacing are removed with it, and their traffic stays in the
latency run, judged by its class: a beat waiting on the port behind three or four headers accepted by
the second edge (48 cases), the pacing's exception for a waiting beat behind a beat of three or four
headers at exactly the third edge, the cases behind a beat of two steps at the second or third edge
(672 cases), the same behind a standing finder (400 cases), the window of eight edges that called
contexts interleaved, and the bounds of 15 cycles among interleaved contexts and of 13 cycles on every
message of a context alone in ingress. Each of these checked a rule of the pacing, which no longer
exists.

Open items
----------

Both revisions carry one open goal, listed in signoff/pending:

- One message a cycle for every message of at most 32 bytes (``bench_crossing_msg_rate_pct``, at
  least 99): 97.4 at worst. Every length whose batches end in a tail beat runs at 97.4 to 98.2, since
  a tail beat costs a finder step, and every other length and mix at 99.2 or more. The tail path that
  would remove that step was modelled at 99.0 and built on a scratch branch at 98.8, but its area put
  the die at 82,130 um2 (82,743 in the form that placement needs), over the limit of 82,000, so it is
  not built (runs/ingress_revision.rst, runs/crossing_rate.rst, design review row X1).

Release 1.1 is cut at commit f1f1a31 on that goal alone. One ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of that commit gave SIGNOFF OPEN for both revisions (A0 28 checks passed, B0 29),
open only on the crossing goal, with every other check and every own check passing, in 106 minutes
(run release-11, runs/signoff_release.rst). Both layouts are route-13's byte for byte. The mutants
check passes at 28 of 30 and at 20 of 20 in control logic, with the same two survivors as in 1.0. The
README gives every target with the figures of both revisions and the runs that made them. Commits after
f1f1a31 change documents and records only.

Release 1.0 stays buildable from its commit d299f1f.

Bonito-AMU Release 1.0
======================

Release 1.0 delivers the Bonito-AMU block in two revisions, A0 and B0, each as a routed layout with
its hand-off views. B0 is A0's layout with the hold and transition ECO of the B0 stepping (10 ps of
hold uncertainty at SS and FF, 30 ps on the clk/clk_ctrl crossings, and a 90 ps data transition
limit), applied on A0's routed database.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - RTL
     - ``rtl/``, top ``amu``, with the split-header finder, the four-entry write buffer, the
       FIFO entry reserved at commit and a dropped slot released in the cycle of its drop
   * - Constraints
     - ``constraints/amu.sdc``, one file for func, shift and the flow, A0 or B0 by ``REVISION``
   * - Layout
     - rebuilt by ``make final`` (A0) and ``make b0`` (B0), GDS and DEF under ``build/flow``
   * - Hand-off views
     - ``handoff/A0/`` and ``handoff/B0/``: abstract LEF, Liberty at SS, TT and FF in func mode,
       timing reports for the top at SS and FF; ``make handoff REVISION=A0|B0`` also writes the GDS,
       netlists with and without power pins, SPEF for each corner and stand-alone SDC files
   * - Documents
     - Bonito-AMU Specification, Interface, Integration Notes and Design Review
   * - Sign-off configurations
     - ``signoff/amu.toml`` (A0, locked limits) and ``signoff/amu_b0.toml`` (B0, the same limits
       but hold uncertainty and data transition)

Rebuilding
----------

Both revisions rebuild from the repository. ``make signoff`` synthesizes the RTL, lays A0 out to GDS,
builds its hand-off views, runs the sign-off command on A0 and the project's own checks, then runs the
B0 ECO on A0's routed database with the parasitics that A0's sign-off run extracted, builds B0's views
and runs the sign-off command and the own checks on B0. ``make signoff SIGNOFF_FLAGS=--record``
records both runs in runs/signoff.csv. The sign-off command is a required tool and is not part of the
repository.

Open items
----------

Both revisions carry the same open goal, listed in signoff/pending with its best figure and the
attempts made:

- One message a cycle for every message of at most 32 bytes (``bench_crossing_msg_rate_pct``, at
  least 99): 83.4 at worst, for 21-byte messages from four contexts in phase. The write stage and the
  ordering unit take one completion a cycle, and the pacing holds every message to 13 cycles. The
  latency rule allows 15 cycles among interleaved contexts, and a revised ingress that would use them
  was specified, modelled and reviewed (Bonito-AMU Ingress Revision). Its cycle model reaches 93.6
  with that rule and 99.0, with no margin, at 16 cycles, and probes of its costliest parts measured a
  die of 82,056 um2 against the limit of 80,000 and a port path 70 ps short of the clock, so it is not
  built (runs/crossing_rate.rst, runs/ingress_revision.rst).

One beat a cycle with four contexts writing the queue being read (``bench_four_context_beat_rate_pct``,
at least 99) passes at 99.2 in this release, since a queue's FIFO entry is reserved by a message's last
write at commit instead of at its header's allocation (runs/fifo_commit.rst).

The AXI4-Lite pins lie on the north edge west of the bank row, with every input buffer next to its
pin, and the timing views of both revisions agree with flat timing within 2.1 ps on every port at SS,
TT and FF (runs/handoff.rst), so a top needs no extra hold margin on them.

A message reaches dispatch at most 13 cycles after its last ingress beat when its batch context is
alone in ingress and 15 cycles among interleaved contexts, when dispatch is free (Bonito-AMU
Integration Notes, Latency). The bench measures 13 cycles for both in release-10.

The mutants check of both revisions passes at 28 of 30 (93.3%) and, with the latency cases added
after release-5, at 20 of 20 in control logic (18 of 20 in release-5). The two survivors change the
slot taken after a reset and the write of another queue's entry on the wanted bank's number, which no
port shows. Because of the open goal, the sign-off verdict of each revision is SIGNOFF OPEN and a run
with ``--release`` fails. Release 1.0 is cut at commit d299f1f on that goal alone. One ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of that commit gave SIGNOFF OPEN for both, with every other
check and every own check passing, in 99 minutes (run release-10, runs/signoff_release.rst). The README gives every target with the figures of both
revisions and the runs that made them.
