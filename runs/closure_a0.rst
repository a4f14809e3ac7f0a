Closure of A0 after the finder and write-buffer changes
=======================================================

The RTL with the split-header finder, the four-entry write buffer and the assertion guards was laid out
again with the B0 margins in A0's repair (10 ps hold margin at SS and FF, data transition repaired
towards 90 ps) and the clock-trunk repeater. Each layout was judged with
``signoff run signoff/amu.toml --only parasitics,slack,electrical`` and, for the port registers,
``--only clocks``.

Setup at the ingress port
-------------------------

The first layout (route-4) missed setup at SS by 27.9 ps on three endpoints, all fed by ``ing_tdata``:

::

    fail setup/func/SS: -0.027875 ns (at least 0), ing_tdata[9] to u_ingress.u_skid.ing_tready$_SDFF_PP0_/D;
         3 of 36938 endpoints miss, by 0.03463 ns in all

The port budget counts from the clock arrival at a reference register near the mean (283 ps at SS),
but the ready register sat 26 ps earlier in the tree, so the path lost that much of its 600 ps. The
register's own outputs had over 340 ps to spare. After the tree, the flow now puts clock buffers in
front of a register that captures an input port and misses the margin, as many as keep it within
40 ps of the reference, because sign-off allows a port register 50 ps. A first try with three buffers
put the register 76 ps late, which the clocks check failed (route-5). With the bound, the register
takes one buffer.

Transition after detailed routing
---------------------------------

The next layout (route-7) met setup (+7.9 ps) but failed transition at every corner on one pin:

::

    fail slew/func/SS: 1 pins over; worst rebuffer162264/A 0.1482 ns (at most 0.12)

The net is a write-bus branch from a BUFx16f to bank 1 of queue 5 and a repeater 75 um away. Global
routing estimated it within the margin, but detailed routing detoured it (27 fF of wire). The route
stage now extracts the routed layout, repairs its transition misses, legalizes only new and resized
cells and reroutes their nets (``flow/route_eco.tcl``). On route-8 it changed 72 cells and rerouted
107 nets with no violation.

==================================  ===========  ===========  ===========  =============
figure (sign-off, SS unless noted)  route-4      route-5      route-7      route-8
==================================  ===========  ===========  ===========  =============
setup slack                         -27.9 ps     +16.6 ps     +7.9 ps      +9.0 ps
hold slack (worst corner)           passed       +8.1 ps      +7.9 ps      +7.9 ps
data transition                     passed       passed       148.2 ps     passed
port register from the mean         n/a          76.1 ps      not run      see sign-off
==================================  ===========  ===========  ===========  =============

Worst setup path of each class on route-8, at SS with sign-off's parasitics, 30 ps of uncertainty
and 5% OCV:

::

    ingress port to pacing
      ing_tdata[40] to u_ingress.u_pace.candidate_length[7]$_DFF_P_/D                  9.6 slack (MET)
    ingress port to the ready register
      ing_tdata[17] to u_ingress.u_skid.ing_tready$_SDFF_PP0_/D                        9.0 slack (MET)
    header finder
      u_ingress.u_finder.beat_context[1]$_DFFE_PP_ to u_ingress.u_finder.stage_data[39] 52.1 slack (MET)
    write buffer
      g_queue[0].u_queue.u_fifo.head[2]$_DFFE_PP_ to u_write_buffer.wr_data[253]       96.9 slack (MET)
    write buffer to the banks
      u_write_buffer.wr_data[224]$_DFF_P_ to g_queue[7]...u_ram/wd_in[224]              80.8 slack (MET)
    grant loop, credit update
      g_queue[4].u_queue.u_fifo.head[3]$_DFFE_PP_ to u_dispatch.u_credit.err_credit    74.0 slack (MET)
    grant loop, head eligibility
      u_ctrl.u_core.credit_limit[98]$_SDFFE_PP0P_ to u_dispatch.head_credit[5]         29.5 slack (MET)
    read convergence
      g_queue[0].u_bank_pair.read_data[195]$_DFF_P_ to u_dispatch.u_output.dsp_tdata  135.8 slack (MET)

The port paths bind, at 9 to 10 ps. The classes were read with OpenSTA from sign-off's own timing
session of route-8 (``find_timing_paths`` between the named registers).
