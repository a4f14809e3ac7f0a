Layout of the ingress without the pacing
========================================

Release 1.1 drops the latency pacing and the input skid buffer. The ingress holds an input register
and a ring of beats with ``ing_tready`` registered from the ring's room alone, the finder has four
pending write entries, and allocation keeps three older message states a context (Bonito-AMU Design
Review, rows R14 to R19 and L2). The flow, the constraints and the B0 margins of release 1.0 laid it
out unchanged. Run route-11 took commit a42d819 (a ring of four beats) and run route-12 commit 584a170
(a ring of two, the RTL of the release), each with ``make final``. Route-12 failed the clock-net
transition by 1.2 ps at one leaf buffer, and route-13 (commit 630fe17) adds repeaters before tree
loads more than 80 um from their drivers (Clock slew record, Branch repeaters). The release run
rebuilt route-13 byte for byte. The die grew from 77,844 to 79,352
um2 and then 78,572 um2, and the wider outline gained one VSS strap on M9, so the power feed points
were written again from the final DEF, as ``make signoff`` does.

Setup at SS met at every stage with no change to the flow. The ingress port lost its header arithmetic
with the pacing, so its worst path is now a plain load of the ring from ``ing_tvalid`` (+94.4 ps on
route-13 with sign-off's parasitics, against +13.1 ps in release 1.0). The binding paths are the
finder's step into its pending entries and the release sequence into the grant loop's registered
eligibility, 33 to 57 ps. At placement of route-11 the worst path was a write-bus bit
to a bank's ``wd_in`` (+2.8 ps), which the repair at the clock tree and global route took to 80 to 95
ps. Detailed routing ended with no violation on both runs.

Path classes
------------

``make path-classes PATHS_ODB=...`` on each database of route-13 (its placement is route-12's), at SS in func mode with 30 ps of
uncertainty and 5% OCV: placement with ideal clocks and wires estimated from placement, global route
with wires estimated from the routes, and the routed design with the script's own extraction and
with sign-off's SS parasitics (``PATHS_SPEF``). Release 1.0 is route-10. Slack in ps.

================  =========  =========  =========  =========  =========  =========  =========  =========
class             placed     placed     global     global     routed     routed     sign-off   sign-off
                  1.0        1.1        1.0        1.1        1.0        1.1        RC 1.0     RC 1.1
================  =========  =========  =========  =========  =========  =========  =========  =========
ingress port      +29.4      +186.1     +9.2       +90.1      +9.7       +92.1      +13.1      +94.4
finder, entries   +70.1      +45.6      +51.6      +23.4      +52.5      +26.0      +59.8      +32.7
grant loop        +49.3      +46.6      +59.0      +33.0      +66.4      +46.4      +76.4      +56.6
read convergence  +179.0     +147.1     +111.0     +51.1      +126.9     +113.4     +153.0     +126.8
write bus         +60.3      +88.1      +97.5      +41.5      +93.4      +69.2      +111.3     +87.9
overall           +29.4      +35.1      +9.2       +23.4      +9.7       +26.0      +13.1      +32.7
================  =========  =========  =========  =========  =========  =========  =========  =========

::

    ingress_port    94.4  ing_tvalid -> u_ingress.u_buffer.extra_data[0][176]$_DFFE_PP_/D
    finder          32.7  u_ingress.u_finder.beat_context[1]$_DFFE_PP_/QN -> u_ingress.u_finder.pending_data[3][55]$_DFFE_PP_/D
    grant_loop      56.6  u_dispatch.head_release_seq[4]$_DFF_P_/QN -> u_dispatch.head_credit[7]$_DFF_P_/D
    read_converge  126.8  g_queue[0].u_bank_pair.read_data[229]$_DFF_P_/QN -> u_dispatch.u_output.dsp_tdata[229]$_DFF_P_/D
    write_bus       87.9  u_write_buffer.wr_data[105]$_DFF_P_/QN -> g_queue[3].u_bank_pair.g_bank[1].u_ram.u_ram/wd_in[105]

On route-12, before the branch repeaters, the same classes read +74.7, +42.7, +49.0, +99.7 and +103.1
ps with sign-off's parasitics, and the flow's finish report gave +34.1 ps against route-13's +26.0 ps.
With sign-off's parasitics the script reads about 3 ps under sign-off's figure (route-12: +42.7
against +45.2 ps, the same end; route-10: +13.1 against +16.1 ps).

Sign-off
--------

``signoff run signoff/amu.toml --only timing,layout`` on each layout, with the bench of the pacing
still in, so power and IR drop stopped on its latency check of 14 cycles and were judged only in the
release run. Every other check of the two groups passed.

==========================================  ==============  ==============  ==============
figure                                      route-10 (1.0)  route-11        route-12
==========================================  ==============  ==============  ==============
setup slack, func SS                        +16.1 ps        +34.2 ps        +45.2 ps
hold slack, SS / FF (5 ps)                  +29.9 / +6.5    +34.3 / +5.7    +31.1 / +7.6
port registers from the mean arrival        26.6 ps         9.9 ps          12.7 ps
die area                                    77,844 um2      79,352 um2      78,572 um2
placed cells                                87,574          91,178          90,004
==========================================  ==============  ==============  ==============

The hold slack at FF of route-11 was a scan path from ``scan_in[0]`` into the ring. DRC, LVS, the B0
ECO and the hand-off views were run on route-12 only, in the release run (Sign-off record).
