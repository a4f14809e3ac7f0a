Write buffer
============

Four contexts writing the queue being read ran at 83.9 beats per 100 cycles at dispatch (messages of
one to eight whole beats, contexts in turn), because the contexts write one bank in runs that one
beat of read-ahead does not cover. A four-entry write buffer now sits between write stages A and B
(Bonito-AMU Specification, Banks and throughput). The netlist of commit 88365ec was synthesized,
proved equal to the RTL and placed with four threads. The paths below were timed on the placed DEF
at SS with the flow's parasitic estimate and ideal clocks, and the A0 layout's placed DEF was timed
the same way.

::

    choice into stage B
      Startpoint: u_dispatch.engine_start$_DFFE_PP_
      Endpoint: u_write_buffer.wr_row[2]$_DFF_P_                 111.6 slack (MET)
    wanted bank through the choice and the announce into the read request
      Startpoint: u_dispatch.late_queue[1]$_DFFE_PP_
      Endpoint: u_dispatch.read_keep[2]$_DFF_P_                   60.9 slack (MET)
    buffer entries through the announce
      Startpoint: u_write_buffer.entry_queue[12]$_DFFE_PP_
      Endpoint: u_dispatch.read_keep[2]$_DFF_P_                   78.1 slack (MET)
    grant loop
      Startpoint: u_dispatch.u_credit.g_core[9].in_use[1]$_SDFF_PP0_
      Endpoint: u_dispatch.head_credit[6]$_DFF_P_                 65.8 slack (MET)

The announce path is the deepest new one, 26 cells from the late register through the choice to the
dispatcher's read request. The worst path of the block is still the ingress pacing path into
``ing_tready``.

==========================================  ===============  ===============
figure                                      without buffer   with buffer
==========================================  ===============  ===============
synthesized cells                           55,742           58,940
synthesized area, cells and macros (um2)    33,791.0         34,315.8
registers                                   14,853           15,932
die at the floorplan (um2)                  76,362           77,665
placed cells, without taps                  77,786           80,640
setup WNS at placement, SS (ps)             +14.1            +34.3
grant loop at placement (ps)                +57.2            +65.8
dispatcher read request at placement (ps)   +76.9            +60.9
read convergence at placement (ps)          +147.5           +178.0
four contexts, whole beats, in turn         83.9             97.4
four contexts, whole beats, at random       88.9             98.0
bench ``four_context_beat_rate_pct``        84.7             95.2
==========================================  ===============  ===============

With the depth set to two entries the whole-beat case ran at 97.3 in turn and 97.7 at random, with
reads still lost to writes in 0.6 to 0.8% of cycles, and with eight at 97.5 and 97.1. With four, the
cycles without a read split into grants held one cycle by a waiting beat of the head (18 and 21 in
3,000 cycles), grants from idle whose one-beat head met a write (19 and 18) and an empty FIFO after
allocation stalls (39 and 22).

Every other bench run passes (message and beat rates 100.0, latency 13 cycles), the four-state reset
check passes and the synthesized netlist is proved equal to the RTL. The crossing figure, which
ingress sets, moved from 86.0 to 84.4 (both at 13 argument bytes on interleaved contexts). The other
lengths of that sweep moved by up to 3.2 points either way (2 argument bytes rose from 95.4 to
98.6), so the buffer's changed write timing shifts ingress stalls rather than adding a loss of its
own. Bench runs from other random start states stop at the first clock edge on the assertion guards
of row A5, in the dispatcher, the bank pairs, the queues and the control slave alike, so only the
default start state was run.
The four-context figure stays below its goal of 99 for the reasons given in the specification. The
layout was not taken through the clock tree and routing, so no sign-off timing exists for the new
paths, and the whole-beat figures come from a bench run that is not part of the bench.

Bound of the structure
----------------------

A cycle model of the bench's four-context case (``scripts/four_context_bound.py``) keeps the
structure of Bonito-AMU Specification, Banks and throughput, and schedules every cycle's bank
write and read for the most dispatch. It draws batches and lengths as the testbench does, takes the
four contexts in turn or at random, and gives a finder step a cycle with three writes of room
ahead of stage A. Allocation takes one of the queue's eight reservations, which is returned at
the grant, and the descriptor joins the FIFO in completion order (Bonito-AMU Specification,
Progress). Stage A and the buffer entries give at most one write a cycle, one read a cycle is
taken from the lowest unread beat or the one after it, and a bank does one access a cycle. The
grant follows the rules of Bonito-AMU Specification, Grant and read rules and Read-ahead,
including the cycle lost when the head's last beat was held in an entry. The write choice puts
completed messages first in FIFO order. With ``--lookahead 6`` every feasible pair of read and
write is tried over six cycles, with the same traffic, and the pair that dispatches most is kept.

Each column is dispatch beats per 100 cycles, the first two from ``python3
scripts/four_context_bound.py [--order random] OPTION`` (four seeds of 40,000 cycles) and the
last two from the same command with ``--lookahead 6 --seeds 2 --cycles 6000``.

==============================  ========  ========  ==============  ==============
structure                       in turn   random    look-ahead, in  look-ahead,
                                                    turn            random
==============================  ========  ========  ==============  ==============
as built                        97.3      97.3      98.0            98.1
12 reservations (``--fifo``)    99.7      99.8      99.9            99.8
8 buffer entries                97.3      97.4      98.0            98.1
16 buffer entries               97.3      97.4      not run         not run
dual-port banks                 98.1      98.3      98.2            98.4
grant without the wait          97.7      97.7      98.2            98.3
==============================  ========  ========  ==============  ==============

The structure therefore allows about 98.0 beats per 100 cycles for this traffic, against the 96.8
(in turn) and 97.1 (random order) that ``scripts/run_bench.sh +test=four_contexts`` gives on the
RTL at commit 9fb6362. The eight reservations bind. With twelve the same scheduling reaches 99.7
to 99.9, while dual-port banks or a grant without the wait gain 0.2 to 0.4 and a deeper buffer
nothing. With eight, the cycles without a read are mostly allocation stalls that leave the FIFO
empty a little later (2.3% of cycles stalled), so no choice of writes and reads can reach the goal
of 99. Single 2,000-cycle windows spread by about 1.5 points either side of these means, so one
bench window is not a measure of the difference between them.

Not checked: the model leaves out the ingress pacing, the skid and hold registers, credits,
source order and the slot count (16 slots against at most ten messages held). The look-ahead is
a six-cycle trial, not a search of every schedule, and lengthened to ten cycles it gave 97.9 on
one seed. The built design's own write choice was not modelled faithfully (a first version ran
at 94.0, below the RTL), so the model is checked against the bench only in that it stays above
it, and the traffic spread over the queues (99.8 on the RTL) agrees with the model with every
limit relaxed (99.9).
