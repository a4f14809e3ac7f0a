Layout of the ingress without the pacing
========================================

Release 1.1 drops the latency pacing and the input skid buffer. The ingress holds an input register
and a ring of beats with ``ing_tready`` registered from the ring's room alone, the finder has four
pending write entries, and allocation keeps three older message states a context (Bonito-AMU Design
Review, rows R14 to R19 and L2). The flow, the constraints and the B0 margins of release 1.0 laid it
out unchanged. Run route-11 took commit a42d819 (a ring of four beats) and run route-12 commit 584a170
(a ring of two, the RTL of the release), each with ``make final``. The die grew from 77,844 to 79,352
um2 and then 78,572 um2, and the wider outline gained one VSS strap on M9, so the power feed points
were written again from the final DEF, as ``make signoff`` does.

Setup at SS met at every stage with no change to the flow. The ingress port lost its header arithmetic
with the pacing, so its worst path is now a plain load of the ring from ``ing_tvalid`` (+74.7 ps on
route-12 with sign-off's parasitics, against +13.1 ps in release 1.0). The binding paths are the
finder's step into its pending entries and staging register and the credit count into the grant
loop's registered eligibility, 34 to 49 ps. At placement of route-11 the worst path was a write-bus bit
to a bank's ``wd_in`` (+2.8 ps), which the repair at the clock tree and global route took to 80 to 95
ps. Detailed routing ended with no violation on both runs.

Path classes
------------

``make path-classes PATHS_ODB=...`` on each database of route-12, at SS in func mode with 30 ps of
uncertainty and 5% OCV: placement with ideal clocks and wires estimated from placement, global route
with wires estimated from the routes, and the routed design with the script's own extraction and
with sign-off's SS parasitics (``PATHS_SPEF``). Release 1.0 is route-10. Slack in ps.

================  =========  =========  =========  =========  =========  =========  =========  =========
class             placed     placed     global     global     routed     routed     sign-off   sign-off
                  1.0        1.1        1.0        1.1        1.0        1.1        RC 1.0     RC 1.1
================  =========  =========  =========  =========  =========  =========  =========  =========
ingress port      +29.4      +186.1     +9.2       +63.5      +9.7       +69.7      +13.1      +74.7
finder, entries   +70.1      +45.6      +51.6      +27.9      +52.5      +34.1      +59.8      +42.7
grant loop        +49.3      +46.6      +59.0      +37.9      +66.4      +45.5      +76.4      +49.0
read convergence  +179.0     +147.1     +111.0     +89.3      +126.9     +87.7      +153.0     +99.7
write bus         +60.3      +88.1      +97.5      +50.4      +93.4      +90.6      +111.3     +103.1
overall           +29.4      +35.1      +9.2       +16.7      +9.7       +34.1      +13.1      +42.7
================  =========  =========  =========  =========  =========  =========  =========  =========

::

    ingress_port    74.7  ing_tvalid -> u_ingress.u_buffer.extra_data[0][243]$_DFFE_PP_/D
    finder          42.7  u_ingress.u_finder.beat_context[1]$_DFFE_PP_/QN -> u_ingress.u_finder.pending_valid[2]$_SDFFE_PP0P_/D
    grant_loop      49.0  g_queue[0].u_queue.u_fifo.head[71]$_DFFE_PP_/QN -> u_dispatch.u_credit.g_core[3].in_use[2]$_SDFF_PP0_/D
    read_converge   99.7  g_queue[0].u_bank_pair.read_data[206]$_DFF_P_/QN -> u_dispatch.u_output.dsp_tdata[206]$_DFF_P_/D
    write_bus      103.1  u_write_buffer.wr_data[130]$_DFF_P_/QN -> g_queue[3].u_bank_pair.g_bank[1].u_ram.u_ram/wd_in[130]

At global route the overall worst is a credit return from ``crd_core`` (+16.7 ps), which the repair
after global routing fixes. With sign-off's parasitics the script reads 2.5 ps under sign-off's
figure on route-12 (+42.7 against +45.2 ps, the same end) and 3 ps under it on route-10 (+13.1
against +16.1 ps). With its own extraction it reads 3 to 11 ps lower than sign-off.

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
