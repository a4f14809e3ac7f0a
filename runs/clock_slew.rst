Clock-net transition on sign-off's parasitics
=============================================

The clock check read one SPEF, the flow's own extraction, and passed the A0 layout (route-2) at
50.7 ps. It now reads sign-off's extraction of the final layout, one SPEF a corner, in one session for
each corner and mode, and fails on a missing or stale SPEF. On route-2 with sign-off's parasitics it
fails at SS in both modes, at one pin of the clk tree:

::

    clock clk      SS func  sinks 14797  insertion  297.8  skew   34.4  slew  60.5  pins 16828  FAIL
    FAIL: clk: slew 60.5 ps over 60 at clkbuf_1_0_0_clk/A, and 1 tree pins over in all
    clock clk      TT func  sinks 14797  insertion  225.7  skew   26.8  slew  56.0  pins 16828  pass
    clock clk      FF func  sinks 14797  insertion  185.6  skew   23.6  slew  54.5  pins 16828  pass

Cause
-----

The port net is short. The clk pin is at x = 170.1 um over the south bank row, and the root buffer
clkbuf_0_clk was legalized into the pin channel of that pair, 16 um to the west, so its input sees
28.3 ps. The slow pin is the load of the root net clknet_0_clk, which the root buffer (BUFx12f) drives
across the bank row to clkbuf_1_0_0_clk in the middle band, 104 um, almost all of it on M7. The tree
builder had placed its root where it chose, and the step after the tree moves the root to its pin, so
the root net became the whole trunk and nothing buffered it again. Sign-off's extraction gives the net
1.51 kohm and 17.5 fF of wire, and the slew rises from 27.1 ps at the driver to 60.5 ps at the load.
The flow's extraction of the same wire has about the same resistance and capacitance (1.50 kohm,
17.4 fF) in 32 segments, where sign-off's puts 1.26 kohm in one, and it reads 50.7 ps.

The trunk's double-width rule is not in effect. The router's log of the detailed route says that it
wrote every M6 and M7 segment of the trunk nets (445 um) at the least width and without the rule's
spacing, because the kit's table of widths on those layers (0.032, 0.16, 0.288 um and up) has no
0.064 um. The trunk therefore has M7's 12.5 ohm/um.

Fix
---

After the roots are moved to their pins and legalized, a root net longer than 80 um is cut into equal
parts by buffers of the root's cell, which dont_touch keeps from later repair (flow/cts_repair.tcl). The
slew that a wire adds grows with the square of its length, so 80 um gives about 45 ps from the same
driver. On this layout the clk root net (106.6 um between cell centres) gets one repeater at (155.7,
53.6), where the trunk enters the band, and the clk_ctrl root net (63 um, 28.4 ps at its load) is left
as it is. The repeater's nets are found as trunk nets and held to M6 and M7 like the rest of the trunk.

The layout was rebuilt from the A0 synthesized netlist (route-3, the stages floorplan to final) and
sign-off extracted it (``signoff run signoff/amu.toml --only parasitics``). ``make check-clocks`` then
passes at every corner and mode:

::

    clock clk      SS func  sinks 14797  insertion  309.6  skew   32.4  slew  49.7  pins 16830  pass
    clock clk_ctrl SS func  sinks   161  insertion  186.9  skew    2.2  slew  44.7  pins   202  pass
    clock clk      TT func  sinks 14797  insertion  232.1  skew   25.1  slew  44.0  pins 16830  pass
    clock clk_ctrl TT func  sinks   161  insertion  142.2  skew    3.9  slew  40.7  pins   202  pass
    clock clk      FF func  sinks 14797  insertion  189.9  skew   22.1  slew  42.5  pins 16830  pass
    clock clk_ctrl FF func  sinks   161  insertion  116.6  skew    4.3  slew  39.8  pins   202  pass
    check_clocks: PASS

Shift mode gives the same figures. Along the trunk at SS the slew is 31.4 ps at the repeater's input
and 24.5 ps at clkbuf_1_0_0_clk/A, which the clock reaches 70.5 ps after the pin (51.9 ps before),
within the trunk's 90 ps budget. The worst pin is now a leaf buffer, clkbuf_leaf_319_clk/A, at
49.7 ps.

At the clock tree stage, with wires estimated from placement (``CHECK_PARASITICS=estimate`` on
4_cts.def), the check reads 57.1 ps on clk at SS against 66.4 ps before. It reads 60.1 ps at
clkbuf_leaf_4_clk_ctrl/A on both layouts, which the estimate overstates: routed, that pin reads
44.7 ps.

An earlier build of the same fix (route-3a), which put the repeater at whole microns, gave the second
column below. The two builds differ only by that placement and by what the repair and the router then
did.

=================================  ==========================  ==========================  ==========================
figure                             route-2 (A0)                route-3a                    route-3
=================================  ==========================  ==========================  ==========================
worst clock-tree slew, SS          60.5 ps                     45.2 ps                     49.7 ps
worst clock-tree slew, TT / FF     56.0 / 54.5 ps              39.3 / 38.4 ps              44.0 / 42.5 ps
slew at clkbuf_1_0_0_clk/A, SS     60.5 ps                     24.6 ps                     24.5 ps
clk insertion / skew, SS           297.8 / 34.4 ps             312.1 / 32.2 ps             309.6 / 32.4 ps
clk_ctrl insertion / skew, SS      185.3 / 3.8 ps              186.6 / 3.7 ps              186.9 / 2.2 ps
setup WNS, SS                      +14.6 ps                    +3.7 ps                     +1.6 ps
hold, SS / FF                      +33.4 / +10.3 ps            +31.9 / +9.6 ps             +32.7 / +9.3 ps
placed cells                       85,995                      85,603                      85,413
router violations                  0                           0                           0
=================================  ==========================  ==========================  ==========================

Clock figures are from ``make check-clocks`` on sign-off's parasitics of each layout, with insertion
and skew over register and macro clock pins (the 21 macro pins included). Slack on route-2 is from the
recorded sign-off run (runs/signoff.csv), and on route-3a and route-3 from ``signoff run
signoff/amu.toml --only timing``, whose eight checks passed on both. On route-3:

::

    PASS  slack        42 of 42 items passed, 547 s
    PASS  clocks       16 of 16 items passed, 1521 s
    figures: period_ns=1 setup_slack_ns=0.001637 hold_slack_ns=0.009287 timed_endpoints=69390 ...

Setup is still met, but is 11 to 13 ps less than on route-2 in both builds, on the ingress input paths
(ing_tdata[153] to u_ingress.u_pace.candidate_length[5] at +1.6 ps, which was +21.2 ps on route-2).
The repeater adds about 12 to 15 ps to every sink, and the derates cost a tenth of that on a port path,
since input delays count from the mean arrival. On that path the capture clock moved 1.6 ps earlier
against the mean arrival, the data path came out 27.5 ps longer after repair, and the register's setup
time fell by 9.6 ps. On route-3a the worst path (ing_tkeep[3] to u_ingress.u_skid.ing_tready) lost
6.4 ps in clock and 5.8 ps in data. The cause of the longer data paths was not found, and the loss is
listed as open. Hold at FF fell from +10.3 to +9.3 ps, under the 10 ps that the B0 revision asks for.

The check was seen to fail on bad inputs, each by ``make check-clocks`` with ``CHECK_PARASITICS``
pointing to a scratch folder: route-2's layout with its sign-off parasitics (above), a folder without
FF.spef (``FF.spef is missing``), route-2's SPEFs against route-3a's layout (``SS.spef is older than
6_final.def``), and route-3a's SPEFs with the capacitance of clknet_0_clk in SS.spef multiplied by six,
which failed at SS in both modes:

::

    FAIL: clk: insertion 350.6 ps over 350 at g_queue[7].u_queue.u_fifo.g_entry[0].value[68]$_DFF_P_/CLK
    FAIL: clk: slew 92.2 ps over 60 at clkbuf_1_0_0_clk/A, and 2 tree pins over in all

Not done: the check does not also read the flow's extraction pin by pin, and no whole sign-off run was
made on route-3.

Branch repeaters
----------------

Route-12, the first layout of release 1.1 (commit 584a170), failed ``make check-clocks`` with
sign-off's parasitics at SS in both modes, on one pin:

::

    FAIL: clk: slew 61.2 ps over 60 at clkbuf_leaf_93_clk/A

Sign-off's electrical check did not flag it. The tree builder had left the leaf buffer 85.3 um from its
driver, clkbuf_5_40__f_clk, a BUFx16f whose six other loads lie within 30 um of it, so the net ran
about 60 um east on its own. Five more tree nets of route-12 had a load beyond 80 um: one on clk
(clkbuf_leaf_276_clk, 91.0 um) and four on clk_ctrl, whose light tree stayed under 40 ps.

The trunk's rule now holds for every tree buffer (flow/cts_repair.tcl): a load more than 80 um from its
driver, between cell centres, is driven through a repeater of the load's own cell placed halfway and
kept by dont_touch. On route-13 (commit 630fe17) the step placed six repeaters, and ``make
check-clocks`` on sign-off's parasitics passes at every corner and mode:

::

    clock clk      SS func  sinks 17198  insertion  317.3  skew   45.6  slew  46.5  pins 19213  pass
    clock clk_ctrl SS func  sinks   161  insertion  290.8  skew   32.5  slew  32.3  pins   218  pass
    clock clk      FF func  sinks 17198  insertion  198.6  skew   37.8  slew  36.9  pins 19213  pass
    clock clk_ctrl FF func  sinks   161  insertion  184.0  skew   23.3  slew  26.5  pins   218  pass

The repeaters on clk_ctrl's long branches add about 46 ps to its insertion at SS (244.7 to 290.8 ps),
all within the 350 ps limit. Sign-off's slack, electrical and corners checks pass on route-13 and on
its B0 ECO.
