Crossing rate
=============

The goal ``bench_crossing_msg_rate_pct`` asks for one message a cycle for every message of 8 to 32
bytes at any offset in the beat, from one context and from four. The bench's sweep of every length
(``+test=workload``) measured 80.4 at commit 1cb3c60, the lowest being 21-byte messages from four
contexts in turn, and twelve lengths from one context also fell below 99.

Two causes were found in the ingress. The input register held a beat for a cycle behind a header with
only its first byte in the beat before, because the port could not cost the beat's first header in
time. A header also waited behind an older write of its own context, since allocation kept one message
state a context. Both were removed (commit c45f404): the port now works out the end of such a header
itself, and allocation keeps each context's state from before its last header, so a header can pass the
write. One context then runs at one message a cycle except where a batch ends in a beat that holds no
header (97.6 for four lengths).

Four contexts stay below the goal. A message of at most 32 bytes completes with its one write, and the
write stage and the ordering unit each take one completion a cycle. When the contexts run in phase,
the steps that carry two writes (the end of an open message and a message that fits) come together,
and the pacing of ``ing_tready`` holds the port so that no message passes 13 cycles.

=====================================================  ===========  ===================================
attempt                                                figure       result
=====================================================  ===========  ===================================
none (commit 1cb3c60)                                  80.4         sweep, four contexts, 21 bytes
no held cycle, headers pass older writes (c45f404)     83.4         kept
four-entry write buffer behind the write stage         83.4         kept for row A3, no change here
pacing write limit two cycles longer (scratch)         87.6         not kept: latency 14 cycles
two completions a cycle                                not built    needs two reads a cycle of the
                                                                    1R1W ordering macros
no pacing hold (probe of 2e583f2)                      87.4         not kept: latency 17
four pending entries, no pacing hold (probe)           93.4         not kept: latency 17
=====================================================  ===========  ===================================

The figures are from ``scripts/run_bench.sh +test=workload`` at seed 1 with random start state, the
row of two completions from the design review's cycle model (row F1), and the two probes are
described at the end of this record. The goal stays open in signoff/pending with the best figure,
83.4.

Bound at one write a cycle
--------------------------

``scripts/crossing_bound.py`` is a cycle model of the same sweep with an ideal pacing, one that knows
every write ahead and holds a beat back only while one of its messages would pass 13 cycles. It keeps
the finder's rules of the Bonito-AMU Specification (Header finder and Write stage): one step a cycle,
at most one header a step, the open message's end and a new message that ends in the beat written in
that step, and the beat accepted at the latest a cycle before its first step. Its one-context rates
agree with the bench's within 0.6 points at every length, which checks its step counts and tail beats.

=========================  ===========  ======================  =======================
figure                     one context  four, one write/cycle   four, two writes/cycle
=========================  ===========  ======================  =======================
lowest over 0 to 24 bytes  97.6         94.1 (4 bytes)          97.6
lengths below 99           6            15                      6
=========================  ===========  ======================  =======================

At one write a cycle the ideal pacing reaches 94.1 at 4 argument bytes. Four contexts in phase bring
steps of two writes together, and the limit of 13 cycles leaves too little room for those writes to
wait. The six lengths whose batches end in a tail beat (9, 13, 17, 18, 21 and 22 argument bytes) stay
at 97.6 at either write rate. The script's options give the bound of each change, from four contexts
at one write a cycle (the lowest over 0 to 24 argument bytes):

=============================================================  ==================  ===========
change (options)                                               lowest              lengths
                                                                                   below 99
=============================================================  ==================  ===========
none                                                           94.1 (4 bytes)      15
lone latency 8 cycles (``--lone 8``)                           97.0 (4 bytes)      9
lone latency 7 cycles (``--lone 7``)                           97.6 (tail beats)   6
two more cycles under contention (``--limit 15``)              97.6 (tail beats)   6
tail beats without a finder step (``--tail-free``)             94.1 (4 bytes)      10
tail beats without a finder step and ``--limit 14``            97.0 (4 bytes)      3
tail beats without a finder step and ``--lone 8``              97.0 (4 bytes)      3
tail beats without a finder step and ``--limit 15``            99.4 (1 byte)       0
tail beats without a finder step and ``--lone 7``              99.4 (1 byte)       0
=============================================================  ==================  ===========

The goal of 99 therefore needs two changes that the specification leaves out: a tail beat that costs
no finder step, and either a second write and completion a cycle, a pipeline two cycles shorter, or
two more cycles of latency under contention. One cycle is not enough either way (97.0 at 4 argument
bytes with tail beats free). A better pacing alone can raise the built design's 83.4
towards the bound but not past it.

The specification's 13 cycles hold without contention, and four contexts in phase contend for the
write stage. A pacing that keeps 13 cycles for a lone message and allows two more only under
contention would therefore replace the second write, but the tail beat still needs its own change,
and the latency run's cases of several contexts (bench latency, bursts on two to four contexts) would
then pass 13 cycles. The earlier attempt with a longer write limit applied it to every message, and
the latency run measured 14 cycles. The model is not part of the bench, and its four-context figures
were not compared with a built design at the bound.

Probes on the built design
--------------------------

Two probes on the RTL of commit c333d24, neither kept, looked at where the four-context sweep loses
its cycles at 13 argument bytes (83.4). A trace of the pacing and the finder over 549 steady cycles
showed 90 cycles without a finder step, in which the finder held no beat because the pacing had held
the port the cycle before. With four pending entries instead of two the trace and the figure (83.4)
stayed the same, so the pending entries do not bind. The steps with two writes of each context's
second beat come together, the write stage then runs one write a cycle behind them, and the pacing holds the port for
a cycle after each such beat, so the finder idles in the other contexts' first beats. With the
pacing's write limits one cycle longer in every case, the sweep reached 87.6 (every length below 100
higher, 13 bytes still the lowest) and the latency run still measured 13 cycles, but the rule's
bound of 13 cycles rests on the limits as they stand, and no argument was made for the longer ones,
so the rule was not changed. Either way the figure stays under the bound of 94.1 at one write a
cycle.

Built design against the bound
------------------------------

A third probe on the RTL of commit 2e583f2 (not kept) set every limit of the pacing to 20 cycles, so
that ``ing_tready`` falls only for the input and skid registers and the table and ordering readies,
and removed the pacing's three prediction assertions, the first of which failed once beats were
accepted past their costing. The
sweep (``scripts/run_bench.sh +test=workload``, seed 1) then gave 87.4 at 13 argument bytes from four
contexts, and one context was unchanged. The latency run failed at 14 cycles, as it must without the
pacing. The table gives the four-context rate of each length in run release-7, in this probe and in
the cycle model at one write a cycle and 13 cycles.

==============  ============  ==================  ==================
argument bytes  release-7     no pacing hold      model, ideal pacing
==============  ============  ==================  ==================
0               100.0         100.0               100.0
1               98.2          99.0                98.2
2               96.0          97.2                97.6
3               96.6          97.8                98.2
4               91.0          93.8                94.1
5               90.4          93.6                95.8
6               91.4          93.8                97.1
7               96.6          97.2                98.8
8               100.0         100.0               100.0
9               94.2          95.6                96.4
10              90.8          93.6                97.0
11              86.8          90.6                98.2
12              84.8          88.8                100.0
13              83.4          87.4                97.6
14              85.6          90.4                100.0
15              84.0          88.0                100.0
16              84.8          89.2                100.0
17              85.0          88.8                97.6
18              86.4          90.0                97.6
19              90.0          92.8                100.0
20              91.4          93.4                100.0
21              93.2          94.8                97.6
22              93.8          94.6                97.6
23              98.2          98.8                100.0
24              100.0         100.0               100.0
==============  ============  ==================  ==================

Without any pacing hold the built design stays up to 12.0 points under the model's bound at 11 to 18
argument bytes, while the model's write stage lets writes wait without a limit on their number. In the
design a write that waits takes one of the two pending entries, and the finder stops while both are
full. The pacing and the two pending entries therefore each bind the four-context rate, and a longer
latency under contention alone cannot lift the figure past 87.4. The earlier probe with four pending
entries kept the pacing and stayed at 83.4, so no probe has yet combined more entries with a pacing
that allows more waiting.

Deeper pending entries
----------------------

A fourth probe (not kept) took the probe above and made the finder's pending writes a queue of two,
three, four or eight entries. A step still writes from the first entry, later entries shift down, a
header that passes marks every waiting entry of its context old, and a header of a context with an
old entry anywhere past the first waits, as the old-message rule asks. At two entries it gave the
probe's figures length by length. The sweep ran at seed 1 (``scripts/run_bench.sh +test=workload``),
and every bench check of data and order passed at every depth.

==============  =========  =========  =========  =========
argument bytes  2 entries  3 entries  4 entries  8 entries
==============  =========  =========  =========  =========
4               93.8       93.8       93.8       93.8
9               95.6       96.2       97.4       97.4
11              90.6       95.2       100.0      100.0
13              87.4       91.6       98.0       98.0
15              88.0       93.6       99.8       99.8
17              88.8       92.8       97.8       97.8
21              94.8       95.8       97.6       97.6
0, 8, 16, 24    93.6       93.6       93.4       93.4
lowest          87.4       91.6       93.4       93.4
==============  =========  =========  =========  =========

Four entries remove every stop of the finder on full entries, and eight change nothing (no more than
six were ever taken). Counters of the finder's idle cycles in each 500-cycle window then found two
causes. At 1 to 7 argument bytes and in the mix, the same cycles that waited on full entries wait on
the old-message rule (29 at 4 bytes, 30 in the mix), which holds those lengths near 93.7. At the six
lengths whose batches end in a tail beat, the only loss is the tail beat's step (12 cycles, 97.6).

Without the pacing the latency run failed at 14 cycles and, with its report limit lifted, measured
17 cycles at every depth, mostly on its cases of five writes after a header. Inside the sweep, with
four entries, messages of 12 to 23 argument bytes stayed within 13 cycles from four contexts, 9 to 11
bytes reached 14, and 0 to 7 bytes 16 to 20, because beats accepted early queued in front of the
finder. The built design keeps every message of the sweep within 13 cycles.

With four pending entries and a pacing that lets writes wait in them within 13 cycles, the design
would therefore reach at most 93.4. To pass 99, the short lengths and the mix would then need more
than one old message a context, and the six tail-beat lengths a tail beat that costs no finder step.
Each of these is a change of the finder or the pacing with its own review and a new layout.

Bound of the latency rule
-------------------------

The Bonito-AMU Specification (Pipeline and latency) bounds a message at 13 cycles when its context is
alone in ingress, as the requirements ask, and at 15 cycles among interleaved contexts. The earlier
cycle model above counted every cycle of four batches from the start, and gave 99.4 with tail beats
free and 15 cycles. ``scripts/ingress_model.py`` counts as the bench does (16 batches of 40 messages,
messages whose last byte is accepted over 500 cycles from 64 cycles after the first) and adds the
port's one beat a cycle, a queue of beats, the pending entries and a registered ``ing_tready``, with
the rules of the Bonito-AMU Ingress Revision.

At 1 argument byte from four contexts in phase, each context's seventh beat ends with a step that
writes nothing and its eighth begins with a step of two writes. The four steps without a write waste
a write cycle unless four writes wait in the pending entries, and with four writes waiting the fourth
message of a beat of four headers leaves its write 3 + 4 cycles late, 16 cycles in all. With 15
cycles the backlog must fall below four, so about two cycles in every 160 are lost. A pacing that
knows each beat in the cycle it arrives still reaches 99.0 in the bench's window, but a registered
``ing_tready`` must admit the next beat as the costliest beat its context can send, and with 15
cycles that leaves the model at 93.6. With 16 cycles it reaches 99.0.

Model of the revised ingress
----------------------------

``scripts/ingress_model.py`` with the revision's structure (four beats in the queue, two tail beats
and two writes into four pending entries a cycle, the port following two headers of a beat) gives
the rates below with 15 and with 16 cycles among interleaved contexts, each with the largest latency
of the four-context run. One context runs within 13 cycles at every length.

================  ============  ============  ============  ============  ============
argument bytes    one context   four, 15      latency       four, 16      latency
================  ============  ============  ============  ============  ============
0                 100.0         100.0         15            100.0         16
1                 99.8          99.2          15            99.0          16
2                 100.2         99.0          15            99.6          16
3                 99.8          99.0          14            100.2         15
4                 99.8          96.8          14            100.2         15
5                 100.0         96.6          14            100.0         15
6                 100.2         96.8          14            100.0         15
7                 100.2         98.6          14            100.2         15
8                 100.0         100.0         13            100.0         14
9                 99.8          98.0          14            99.2          15
10                99.8          96.8          14            100.2         15
11                100.0         95.6          14            100.0         15
12                100.2         94.0          14            100.2         15
13                100.2         93.6          14            99.2          15
14                99.8          94.6          14            99.8          14
15                100.0         94.0          14            100.0         14
16                100.0         94.0          13            100.0         14
17                100.0         94.8          13            99.6          14
18                100.2         95.2          13            99.4          14
19                99.8          96.2          13            100.2         14
20                100.0         96.8          13            99.8          14
21                100.0         97.6          13            99.6          14
22                100.0         98.2          13            99.4          14
23                100.0         99.4          13            100.0         14
24                100.0         100.0         9             100.0         9
0, 24             100.4         97.0          15            100.6         16
0, 8, 16, 24      99.8          97.0          13            100.0         14
================  ============  ============  ============  ============  ============

Rates a little above 100 come from the window, which counts messages as their last byte is accepted.
The model keeps the finder's steps, the writes of each step and the tail beats of the Bonito-AMU
Specification (Header finder) and the revision's rules, and leaves out allocation, the table and the
ordering unit, which do not wait in the sweep. It is not calibrated on the built design: with the
built design's structure it gives 79.6 where the bench measures 83.4, because the built pacing costs
beats differently. The earlier model above agreed with the bench's one-context rates within 0.6
points.

Built design against the models
--------------------------------

The table gives the crossing sweep of the built design (``scripts/run_bench.sh +test=workload`` at
seed 1, the bench of release-10), the earlier model at 13 cycles with an ideal pacing
(``scripts/crossing_bound.py``, which counts the whole run and has no mixes), and the revised
ingress's model with 15 cycles among interleaved contexts. From one context the bench stays within
0.6 points of the earlier model at every length, and the six lengths whose batches end in a tail
beat run at 97.6 in both. From four contexts the built design stays below both models, by up to 15.2
points at 12 to 16 argument bytes, since its pacing holds the port so that every message keeps 13
cycles and its finder stops while both pending entries are full.

================  ==============  ==============  ==============  ==============  ==============
argument bytes    bench, one      model, one      bench, four     model, four     revision, four
================  ==============  ==============  ==============  ==============  ==============
0                 100.0           100.0           100.0           100.0           100.0
1                 100.6           100.0           98.2            98.2            99.2
2                 100.2           100.0           96.0            97.6            99.0
3                 99.8            100.0           96.6            98.2            99.0
4                 99.8            100.0           91.0            94.1            96.8
5                 100.0           100.0           90.4            95.8            96.6
6                 99.8            100.0           91.4            97.1            96.8
7                 100.2           100.0           96.6            98.8            98.6
8                 100.0           100.0           100.0           100.0           100.0
9                 97.6            97.6            94.2            96.4            98.0
10                100.2           100.0           90.8            97.0            96.8
11                100.0           100.0           86.8            98.2            95.6
12                99.8            100.0           84.8            100.0           94.0
13                97.6            97.6            83.4            97.6            93.6
14                100.0           100.0           85.6            100.0           94.6
15                100.0           100.0           84.0            100.0           94.0
16                100.0           100.0           84.8            100.0           94.0
17                97.6            97.6            85.0            97.6            94.8
18                97.8            97.6            86.4            97.6            95.2
19                100.0           100.0           90.0            100.0           96.2
20                99.8            100.0           91.4            100.0           96.8
21                97.6            97.6            93.2            97.6            97.6
22                97.8            97.6            93.8            97.6            98.2
23                100.2           100.0           98.2            100.0           99.4
24                100.0           100.0           100.0           100.0           100.0
0, 24             100.0           n/a             91.0            n/a             97.0
0, 8, 16, 24      99.8            n/a             91.2            n/a             97.0
================  ==============  ==============  ==============  ==============  ==============

Ingress without the pacing
--------------------------

Release 1.1 removes the pacing: ``ing_tready`` follows the beat buffer's room alone, the finder has
four pending write entries and allocation three older message states a context, and a tail beat still
takes a finder step (Bonito-AMU Specification, Write stage, Tail beats and Beat buffer). The table
gives the crossing sweep of the built design (``scripts/run_bench.sh``, ``+test=workload``, seed 1, on
commit 584a170 with the bench of commit 4a298ea), the cycle model of the built ingress
(``scripts/ingress_model.py`` with its defaults), and the model with two tail registers passed at each
load (``--tail-free --tails 2 --entry-writes 3 --queue 5``), which is not built.

================  ============  ============  ============  ============  ================
argument bytes    bench, one    model, one    bench, four   model, four   tail path, four
================  ============  ============  ============  ============  ================
0                 100.0         100.0         100.0         100.0         100.0
1                 99.8          100.4         99.4          99.4          99.2
2                 99.4          100.2         100.2         100.2         100.2
3                 99.8          100.0         99.6          100.2         100.2
4                 99.6          100.2         100.6         100.6         100.6
5                 100.0         100.0         100.0         100.0         100.0
6                 100.4         99.8          99.2          99.2          99.4
7                 100.2         99.6          100.0         100.0         100.0
8                 100.0         100.0         100.0         100.0         100.0
9                 97.4          97.8          97.6          97.6          99.6
10                100.0         99.6          100.2         100.6         100.6
11                100.0         100.4         100.0         100.0         100.0
12                100.2         100.2         100.0         99.8          100.0
13                97.6          97.6          97.6          97.8          99.2
14                100.0         99.8          99.4          99.2          99.4
15                99.8          100.2         99.6          100.0         99.8
16                100.0         100.0         99.8          99.6          99.6
17                97.6          97.6          97.8          98.2          99.8
18                97.6          97.4          97.4          97.2          99.0
19                99.8          100.0         100.4         100.4         100.4
20                99.8          99.8          99.2          99.2          99.2
21                97.6          97.6          97.6          97.6          99.8
22                97.8          97.8          97.6          97.6          99.0
23                100.2         100.2         100.0         100.0         100.0
24                100.0         100.0         100.0         100.0         100.0
0, 24             100.2         99.8          100.0         99.8          100.0
0, 8, 16, 24      100.0         99.8          99.6          99.2          99.4
================  ============  ============  ============  ============  ================

The bench stays within 0.6 points of the model at every length and mix, from one context and from
four. Every length whose batches end in a tail beat (9, 13, 17, 18, 21 and 22 argument bytes) runs at
97.4 to 98.2, one finder step a batch, and every other length and both mixes at 99.2 or more. The
lowest figure is 97.4, at 9 argument bytes from one context. With the tail path the model gives 99.0
at worst (four contexts at 18 and 22), where four contexts that end their batches together bring
four tail beats in a row and two tail registers pass only two of them at a load. Built in function on
a scratch branch with a buffer of five beats (commit 7034ba5, not kept), the tail path gave 98.8 in
the bench at 18 argument bytes from four contexts, and 99.0 or more at every other length. Its area
kept it out (Ingress revision probes record). With the release's buffer of three beats the model of
the tail path gives 98.0, so the tail path needs the deeper buffer as well.

The earlier tables of this record came from the model's earlier defaults, which ``--pacing --tail-free
--tail-rule ahead --queue 4 --older 0`` restores.

