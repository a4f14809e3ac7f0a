Sign-off of the releases
========================

Release-12 (release 1.2)
------------------------

Both revisions were built and judged by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 5ec16a4 with an empty build folder (run release-12). It started at 09:38 and ended at 11:53
(135 minutes, with a CI run of the same commit beside it for the first 25 and partial sign-off runs of
the hand-off record beside it later), exited 0, and recorded
the figures of both sign-off runs in runs/signoff.csv. The RTL grants while the read engine has one
beat left and resets the AXI4-Lite readies with the central control reset (commit 0991dd0); the flow
is release 1.1's. Both DEFs equal route-14's byte for byte, and the committed hand-off views of both
revisions, with the clock pins at 60 ps, passed the rebuild check. An earlier start of the same run,
on commit 39b8c11, was stopped ten minutes in, when CI showed that B0's own limits still held the old
die-area bound (``make check-b0-limits``).

=====================  ====================================  ====================================
check                  A0 (signoff/amu.toml)                 B0 (signoff/amu_b0.toml)
=====================  ====================================  ====================================
verdict                SIGNOFF OPEN, 28 passed               SIGNOFF OPEN, 29 passed
open                   goals (crossing 97.4)                 goals (crossing 97.4)
latency                11 uncontended, 22 contended          11 uncontended, 22 contended
one-beat mix           98.8, contended 25                    98.8, contended 25
four contexts          99.8, passes                          99.8, passes
mutants                28 of 30, control 20 of 20            28 of 30, control 20 of 20
coverage               99.5% lines, 99.5% branches           99.5% lines, 99.5% branches
setup at SS            +34.0 ps                              +34.0 ps
hold, SS / FF          +36.2 / +8.8 ps (5 ps)                +31.2 / +3.8 ps (10 ps)
data transition        92.4 ps (limit 120)                   89.97 ps (limit 90)
IR drop VDD / VSS      1.22% / 1.29%                         1.22% / 1.29%
power, workload TT     205.8 mW                              205.8 mW
die, cells             78,608 um2; 59,568 synthesized,       same outline; 89,479 placed
                       89,478 placed
not applicable         frozen, antenna, levels, faults,      antenna, levels, faults, record
                       record (written by this run)
=====================  ====================================  ====================================

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  bench        16 of 16 items passed, 1251 s
    PASS  mutants      2 of 2 items passed, 1953 s
    PASS  ir           2 of 2 items passed, 2001 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN amu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN amu_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The project's own checks in the same run pass: A0's make check-clocks (clk 317.2 ps insertion, 31.9 ps
skew, 46.6 ps worst slew at SS with sign-off's parasitics; clk_ctrl 310.1, 51.2 and 32.7 ps; every
corner and mode), check-vt (no SLVT), check-scan (16 chains, 17,311 flops), the four-state reset check
and the reset runs from eight random start states (24 runs), and B0's check-b0-limits, check-eco (1
added, 1 moved, 2 resized, 0.00% of 89,497; hold buffers 3.66% with none added; 17,315 flops, macros,
supply shapes and clock tree unchanged), check-clocks (the same figures), check-vt and check-scan. The
mutants survivors are again the slot taken after a reset (9) and the write buffer's free test across
queues (28).

No run used ``--release``, which fails on the open goal.

Release-11 (release 1.1)
------------------------

Both revisions were built and judged by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit f1f1a31 with an empty build folder (run release-11). It started at 22:01 and ended at 23:47 (106
minutes, with a CI run of an earlier commit beside it for part of the time), exited 0, and recorded the
figures of both sign-off runs in runs/signoff.csv. The RTL is the ingress without the pacing (commit
584a170) and the flow adds the clock-tree branch repeaters (commit 630fe17). Both DEFs equal route-13's
byte for byte, and the committed hand-off views of both revisions passed the rebuild check.

=====================  ====================================  ====================================
check                  A0 (signoff/amu.toml)                 B0 (signoff/amu_b0.toml)
=====================  ====================================  ====================================
verdict                SIGNOFF OPEN, 28 passed               SIGNOFF OPEN, 29 passed
open                   goals (crossing 97.4)                 goals (crossing 97.4)
latency                11 uncontended, 22 contended          11 uncontended, 22 contended
four contexts          99.2, passes                          99.2, passes
mutants                28 of 30, control 20 of 20            28 of 30, control 20 of 20
coverage               99.5% lines, 99.5% branches           99.5% lines, 99.5% branches
setup at SS            +38.6 ps                              +38.6 ps
hold, SS / FF          +26.9 / +8.1 ps (5 ps)                +21.9 / +3.9 ps (10 ps)
data transition        95.0 ps (limit 120)                   89.6 ps (limit 90)
IR drop VDD / VSS      1.07% / 1.07%                         1.07% / 1.07%
power, workload TT     205.9 mW                              205.9 mW
die, cells             78,572 um2; 59,496 synthesized,       same outline; 89,408 placed
                       89,408 placed
not applicable         frozen, antenna, levels, faults,      antenna, levels, faults, record
                       record (written by this run)
=====================  ====================================  ====================================

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        16 of 16 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  ir           2 of 2 items passed, 1594 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN amu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       6 of 6 items passed, 317 s
    PASS  mutants      2 of 2 items passed, 1626 s
    SIGNOFF OPEN amu_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The project's own checks in the same run pass: A0's make check-clocks (clk 317.3 ps insertion, 45.6 ps
skew, 46.5 ps worst slew at SS with sign-off's parasitics; clk_ctrl 290.8, 32.5 and 32.3 ps; every
corner and mode), check-vt (no SLVT), check-scan, the four-state reset check and the reset runs from
eight random start states (24 runs), and B0's check-b0-limits, check-eco (none added or moved, 2
resized; hold buffers 3.03% with none added; 17,250 flops, macros, supply shapes and clock tree
unchanged), check-clocks, check-vt and check-scan. ``make check-floorplan`` on the same build passes
(aspect 1.599, 47.94% at the floorplan, 51.9% placed, 16 scan chains of 17,246 flops). The mutants
survivors are again the slot taken after a reset (9) and the write buffer's free test across queues
(28), which change only what the bank macros are given.

No run used ``--release``, which fails on the open goal.

Release-10 (release 1.0)
------------------------

Both revisions were built and judged by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit d299f1f with an empty build folder (run release-10). It started at 16:47 and ended at 18:26 (99
minutes, with a CI run beside it for the first 20), and recorded the figures of both sign-off runs in
runs/signoff.csv, which came out equal to release-9's in every figure and add
``bench_contended_latency_cycles`` at 13 in both. The RTL, constraints and flow are those of
release-9, and both DEFs equal release-9's byte for byte. The bench judges each message of the latency
run and of every run segment with a free dispatch side against the bound of its class (13 cycles for a
context alone in ingress, 15 among interleaved contexts, Bonito-AMU Specification, Pipeline and
latency), adds a one-context batch of 9-byte messages that reaches 13, checks the waiting-beat
exception behind a beat of two steps while the finder stands still (400 cases, 240 at the exact edge),
and drives the reset pins low just after time zero. The committed hand-off views of both revisions
passed the rebuild check.

=====================  ====================================  ====================================
check                  A0 (signoff/amu.toml)                 B0 (signoff/amu_b0.toml)
=====================  ====================================  ====================================
verdict                SIGNOFF OPEN, 28 passed               SIGNOFF OPEN, 29 passed
open                   goals (crossing 83.4)                 goals (crossing 83.4)
latency                13 alone, 13 interleaved              13 alone, 13 interleaved
four contexts          99.2, passes                          99.2, passes
mutants                28 of 30, control 20 of 20            28 of 30, control 20 of 20
coverage               99.6% lines, 99.4% branches           99.6% lines, 99.4% branches
setup at SS            +16.1 ps                              +16.1 ps
hold, SS / FF          +29.9 / +6.5 ps (5 ps)                +29.6 / +4.6 ps (10 ps)
data transition        97.7 ps (limit 120)                   88.7 ps (limit 90)
IR drop VDD / VSS      0.99% / 1.05% (estimate)              0.99% / 1.05% (estimate)
die, cells             77,844 um2; 59,126 synthesized,       same outline; 87,580 placed
                       87,574 placed
not applicable         frozen, antenna, levels, faults,      antenna, levels, faults, record
                       record (written by this run)
=====================  ====================================  ====================================

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        16 of 16 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 1506 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN amu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    PASS  bench        16 of 16 items passed, 755 s
    PASS  mutants      2 of 2 items passed, 1429 s
    SIGNOFF OPEN amu_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The project's own checks in the same run pass with release-9's figures: A0's make check-clocks (clk
309.7 ps insertion, 39.5 ps skew, 49.9 ps worst slew at SS with sign-off's parasitics; clk_ctrl 248.2
ps, 4.5 ps, 40.8 ps), check-vt, check-scan (16 chains, 16,115 flops), the four-state reset check and
the reset runs from eight random start states (24 runs), and B0's check-b0-limits, check-eco (6 added,
4 moved, 13 resized, 0.01% of A0's 87,593 instances; hold buffers 2.68%; 16,119 flops, macros, supply
shapes and clock tree unchanged), check-clocks, check-vt and check-scan. ``make check-floorplan`` on
the same build passes (aspect 1.600, 48.05% at the floorplan, 51.8% placed).

No run used ``--release``, which fails on the open goal. The revised ingress that would address it is
not built (Bonito-AMU Ingress Revision, Ingress revision probes record).

Release-9
---------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 860330b with an empty build
folder (run release-9) built and judged both revisions. It started at 12:16 and ended at 13:46 (90
minutes, with a CI run beside it for the first 19), and recorded the figures of both sign-off runs in
runs/signoff.csv, which came out equal to release-8's in every figure. The RTL, constraints and flow
are those of release-8, and both DEFs equal release-8's byte for byte. The bench adds the latency run's
check of a beat waiting behind a beat of two steps with writes of earlier beats still inside ingress
(Bonito-AMU Specification, Ingress pacing and Verification), 672 cases of which 528 are held to the
third edge by the exception, so the run checks 960 waiting beats, all passing. The committed hand-off
views of both revisions passed the rebuild check.

=====================  ====================================  ====================================
check                  A0 (signoff/amu.toml)                 B0 (signoff/amu_b0.toml)
=====================  ====================================  ====================================
verdict                SIGNOFF OPEN, 28 passed               SIGNOFF OPEN, 29 passed
open                   goals (crossing 83.4)                 goals (crossing 83.4)
four contexts          99.2, passes                          99.2, passes
mutants                28 of 30, control 20 of 20            28 of 30, control 20 of 20
coverage               99.6% lines, 99.4% branches           99.6% lines, 99.4% branches
setup at SS            +16.1 ps                              +16.1 ps
hold, SS / FF          +29.9 / +6.5 ps (5 ps)                +29.6 / +4.6 ps (10 ps)
data transition        97.7 ps (limit 120)                   88.7 ps (limit 90)
IR drop VDD / VSS      0.99% / 1.05% (estimate)              0.99% / 1.05% (estimate)
die, cells             77,844 um2; 59,126 synthesized,       same outline; 87,580 placed
                       87,574 placed
not applicable         frozen, antenna, levels, faults,      antenna, levels, faults, record
                       record (written by this run)
=====================  ====================================  ====================================

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        16 of 16 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 1385 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN amu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    PASS  bench        16 of 16 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 1391 s
    SIGNOFF OPEN amu_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The project's own checks in the same run pass: A0's make check-clocks (clk 309.7 ps insertion, 39.5 ps
skew, 49.9 ps worst slew at SS with sign-off's parasitics; clk_ctrl 248.2 ps, 4.5 ps, 40.8 ps; every
corner and mode passes), check-vt (no SLVT), check-scan (16 chains, 16,115 flops), the four-state reset
check and the reset runs from eight random start states (24 runs). B0's make check-b0-limits, make
check-eco (6 added, 4 moved, 13 resized, 0.01% of A0's 87,593 instances; hold buffers 2.68% with one
added; 16,119 flops, macros, supply shapes and clock tree unchanged), check-clocks (same tree and
figures as A0), check-vt and check-scan pass. ``make check-floorplan`` on the same build passes (aspect
1.600, 48.05% at the floorplan, 51.8% placed). The mutants check catches 28 of 30 and 20 of 20 in
control logic in both revisions, and its only survivors are 9 and 29.

Release-8
---------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0d47ce6 with an empty build
folder (run release-8) built and judged both revisions. It started at 08:52 and ended at 10:22 (90
minutes, with a CI run beside it for the first 18 and two bench probes for most of it), and recorded
the figures of both sign-off runs in runs/signoff.csv, which came out equal to release-7's in every
figure. The RTL, constraints and flow are those of release-7, and both DEFs equal release-7's byte for
byte. The bench adds the latency run's check of a beat waiting behind a beat of three or four headers
whose cost is still unknown (Bonito-AMU Specification, Ingress pacing), 240 cases on top of the 48 of
the simple waiting case, all passing. The committed hand-off views of both revisions passed the
rebuild check. Its figures, verdicts and own checks were those given above.

Release-7
---------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit b50f4d6 with an empty build
folder (run release-7) started at 05:32 and ended at 06:53 (81 minutes, with a CI run beside it for
the first 16), and recorded the figures of both sign-off runs in runs/signoff.csv, which came out
equal to release-5's in every figure. The RTL and the flow's results
are those of release-5: the flow scripts changed only in form (the routing ECO and the B0 ECO share one
file, commit be6801c), and both DEFs equal release-5's byte for byte. The bench is that of run bench-6,
with the two latency cases of the section below, so this is the first whole run with them. The
committed hand-off views of both revisions passed the rebuild check and came out byte-identical to the
rebuilt ones. Its verdicts, table and own checks gave the figures of release-8 above.

Release-5
---------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 3909792 with an empty build
folder (run release-5) started at 02:15 and ended at 03:31 (76 minutes). The RTL releases a dropped
slot in its own cycle (commit bfce99e), the AXI4-Lite pins lie west of the bank row with the input
buffers at their pins, and the B0 ECO runs without a transition margin, so the layouts that it built
are route-10 and b0-4. Both DEFs equal those of the worktree builds of runs/handoff.rst and
runs/b0_eco.rst byte for byte. Every figure of the table above is release-5's too, except the mutants
check, which caught 18 of 20 in control logic: the survivors were 9 and 29, and 101 and 102, the same
four as in release-4. Every own check passed with the figures given above.

Against release-4, setup at SS fell from +18.9 to +16.1 ps on the same ingress port paths and hold at
FF from +8.9 to +6.5 ps (A0), with the control logic now drawn toward the north-west corner. The
clk_ctrl insertion rose from 191.7 to 248.2 ps, since its registers moved away from the clock pin at
the middle of the south edge, while clk's fell from 336.0 to 309.7 ps. A0's worst data transition
rose from 86.7 to 97.7 ps (within its 120 ps), which the B0 ECO repairs (runs/b0_eco.rst).

Bench after release-5
---------------------

Two directed cases were added at the end of the latency run after release-5 (commits 48a2701 and
6161c4a), one for each pacing mutant that the release run left alive in control logic. Each sends
traffic in which the mutant raises ``ing_tready`` a cycle early, and the run's latency check then
fails on a message at 14 cycles:

- 48 sequences with a header across a beat boundary on one context straight after one on another
  context, then a beat of a third context or an idle cycle, the second part and four headers. Under
  mutant 101 (the stored length of a straddled header taken from another context) the run fails 12
  times, first with "header across beats at byte 25 on context 1 after one at byte 28 on 0, a beat of
  context 2 between: latency 14 cycles, expected at most 13".
- 336 sequences with another context's last beat of two writes straight before a beat of five writes,
  for every ordered pair of contexts. Under mutant 102 (the five-write rule never excluding the
  resolving context) the run fails 28 times, first with "five writes after a header at byte 1 on
  context 1, two writes on 0 before: latency 14 cycles, expected at most 13".

The RTL and the layout are those of release-5. Run bench-6, ``signoff run signoff/amu.toml --only
bench,coverage,mutants,gatesim`` on commit 6161c4a, gave bench 16 of 16 with the same figures
(latency 13, crossing 83.4, four contexts 99.2), coverage 99.6% lines and 99.4% branches, and the
mutants check 28 of 30 (93.3%) and 20 of 20 in control logic, with 9 and 29 the only survivors.
Its gate-level item on the final netlist stopped for want of a layout in that worktree, and was run
again alone (``--only gatesim``) against release-5's layout of the same RTL: 24 of 24. All twelve
bench runs also pass in the simulator (``tools/run_bench_poppy.sh``). Run release-7 then made the
whole sign-off run with the new bench, with the same figures.

Release-4
---------

Both revisions were built and judged by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 527bc53 with an empty build folder (run release-4). It started at 22:35 and ended at 23:52 (77
minutes), and recorded the figures of both sign-off runs in runs/signoff.csv. The RTL is that of the FIFO
entry reserved at commit (runs/fifo_commit.rst), so the block was synthesized and laid out again: the
layouts it built are route-9 and b0-3, equal to the worktree builds of runs/fifo_commit.rst (the A0 DEF
byte for byte), and the committed hand-off views of both revisions passed the rebuild check and came
out byte-identical to the rebuilt ones.

=====================  ====================================  ====================================
check                  A0 (signoff/amu.toml)                 B0 (signoff/amu_b0.toml)
=====================  ====================================  ====================================
verdict                SIGNOFF OPEN, 28 passed               SIGNOFF OPEN, 29 passed
open                   goals (crossing 83.4)                 goals (crossing 83.4)
four contexts          99.2, passes                          99.2, passes
mutants                28 of 30, control 18 of 20            28 of 30, control 18 of 20
coverage               99.6% lines, 99.4% branches           99.6% lines, 99.4% branches
setup at SS            +18.9 ps                              +18.9 ps
hold, SS / FF          +31.6 / +8.9 ps (5 ps)                +26.6 / +3.9 ps (10 ps)
data transition        86.7 ps (limit 120)                   85.5 ps (limit 90)
IR drop VDD / VSS      1.15% / 1.23% (estimate)              1.15% / 1.23% (estimate)
die, cells             77,868 um2; 59,243 synthesized,       same outline; 89,458 placed
                       89,457 placed
not applicable         frozen, antenna, levels, faults,      antenna, levels, faults, record
                       record (written by this run)
=====================  ====================================  ====================================

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  bench        16 of 16 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 1196 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN amu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN amu_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The project's own checks in the same run: A0's make check-clocks (clk 336.0 ps insertion, 51.5 ps skew,
45.8 ps worst slew at SS with sign-off's parasitics; clk_ctrl 191.7 ps, 5.3 ps, 39.8 ps; every corner and
mode passes), check-vt (no SLVT), check-scan (16 chains, 16,155 flops), the four-state reset check and
the reset runs from eight random start states (24 runs) pass. B0's make check-b0-limits, make check-eco
(1 added, 0 moved, 2 resized, 0.00%; hold buffers 3.14% with none added; 16,159 flops, macros, supply
shapes and clock tree unchanged), check-clocks (same tree and figures as A0), check-vt and check-scan
pass. The mutants survivors are the same four as in release-3 (9 and 29, and 101 and 102 in control
logic). The figures against release-3 are in runs/fifo_commit.rst and the README.

Release-3
---------

Both revisions were built and judged by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ddd2162 with an empty build folder (run release-3). It started at 19:13 and ended at 20:39
(86 minutes), and recorded the figures of both sign-off runs in runs/signoff.csv, which came out equal
to those of release-2 in every figure. The RTL, constraints, flow and bench are those of release-2, and
only the writing of the timing views changed (runs/handoff.rst), so the layout that it rebuilt equals
route-8: the committed hand-off views of both revisions passed the rebuild check and came out
byte-identical to the rebuilt ones, and setup, hold, transition and every clock figure came out as on
route-8 and b0-2, to the last digit printed.

=====================  ====================================  ====================================
check                  A0 (signoff/amu.toml)                 B0 (signoff/amu_b0.toml)
=====================  ====================================  ====================================
verdict                SIGNOFF OPEN, 28 passed               SIGNOFF OPEN, 29 passed
open                   goals (crossing 83.4,                 goals (crossing 83.4,
                       four contexts 96.8)                   four contexts 96.8)
mutants                28 of 30, control 18 of 20            28 of 30, control 18 of 20
not applicable         frozen, antenna, levels, faults,      antenna, levels, faults, record
                       record (written by this run)
=====================  ====================================  ====================================

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 511 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  clocks       16 of 16 items passed, 1520 s
    OPEN  goals        5 of 7 items passed, 0 s
    SIGNOFF OPEN amu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN amu_b0 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The project's own checks in the same run: A0's make check-clocks (clk 325.3 ps insertion, 48.6 ps skew,
50.4 ps worst slew at SS with sign-off's parasitics; every corner and mode passes), check-vt (no SLVT),
check-scan (16 chains, 256 bits through each), the four-state reset check and the reset runs from eight
random start states pass. B0's make check-b0-limits, make check-eco (19 added, 1 moved, 13 resized,
0.02%; hold buffers 3.01% with none added; flops, macros, supply shapes and clock tree unchanged),
check-clocks (same tree and figures as A0), check-vt and check-scan pass.

The mutants survivors are the slot taken after a reset (9) and the free test of the write buffer across
queues (29), both of which change only what the bank macros are given, and, in control logic, two
inputs of the pacing's length and five-write terms (101, 102). Against release-1, the bench adds a
check of a beat waiting on the port in the latency run (which fails under mutant 17) and a sequence of
forced writes in the four-context run (which fails under mutants 0 and 30). A probe bound to the bank
macro models caught 9 and 29 as well, but sign-off's design check fails a bench that reaches inside
the design, so it was withdrawn before this run.

After the run, ``make handoff-compare`` on the clone's hand-off sets gave the figures of runs/handoff.rst
(views of the final layouts) at SS, TT and FF of both revisions: a pass at FF, and at SS and TT a
fail on ``axil_wdata[12]`` alone, with both reset pins free of checks in every view.

Release-2, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 102a23b (87
minutes), gave the same verdicts and figures with the first timing views. Release-1, from a clean
clone of commit e7037c3 (94 minutes), gave the same figures, with A0 at 27 and B0 at 28 checks passed
and the mutants check open at 25 of 30.

The record check reads N/A in a run that writes the record. The figures lie within the record's bounds
because they are the record. A run with ``--release`` was not made, because both revisions have open
items and such a run fails on them.
