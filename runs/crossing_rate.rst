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
=====================================================  ===========  ===================================

The figures are from ``scripts/run_bench.sh +test=workload`` at seed 1 with random start state, the
last row from the design review's cycle model (row F1). The goal stays open in signoff/pending with the
best figure, 83.4.
