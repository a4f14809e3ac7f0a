B0 hold and transition ECO
==========================

The B0 revision is the A0 layout with 10 ps of hold uncertainty at SS and FF (30 ps on the crossings
between clk and clk_ctrl) and a 90 ps data transition limit. ``make b0`` runs ``flow/b0_eco.tcl`` on
A0's routed database with the B0 constraints and with sign-off's own SS and FF extraction of A0, and
writes B0's results under the flow variant ``b0``. Sign-off judges them with ``signoff/amu_b0.toml``,
and ``make check-eco`` measures the ECO's own limits. The ECO was first developed on route-2 (run
b0-1, below), was then run unchanged on the A0 layout route-8 (run b0-2), which the flow of commit
02d9785 built from the RTL of commit 0b8b883 with the split-header finder and the write buffer, and
runs now without a transition margin on route-10 (run b0-4).

ECO on route-10 (b0-4)
----------------------

Route-10 is the A0 layout with the control pins west of the bank row (runs/handoff.rst) and the
slot allocator's drop timing (commit bfce99e). The ECO's first report, on sign-off's extraction of
route-10, names three pins over 90 ps (``rebuffer152610/A`` 97.7 ps, ``load_slew134554/A`` 94.2 ps
and ``rebuffer152468/A`` 90.6 ps) and hold at -1.0 ps (11 ends, the worst
``u_ctrl.u_slave.write_address[7]``), and it runs as before with one change.

At the 5% margin the transition repair also took a net that met the limit. ``load_slew141265``
(BUFx12f) drives 107 um of wire, mostly on M6, to a bank pin and to ``load_slew141261``, whose input
had 88.3 ps at SS. The repair upsized the driver to BUFx24, which moved it by one row, and the net was
routed again along the same guides. Sign-off's electrical check of that B0 failed on this pin alone:

::

    fail slew/func/SS: 1 pins over; worst load_slew141261/A 0.09291 ns (at most 0.09)

A 10% margin made the same choice (91.2 ps, 58 cells added and 85 resized). The timer of the place
and route tool, given sign-off's SPEF, reads the same 88.3 ps on A0 and 91.3 ps on that B0, so the
extraction was not at fault. The upsized driver raised the far end's transition on this long net.
The repair reads sign-off's extraction for every net it does not change, so a margin only adds
changes, and ``B0_SLEW_MARGIN`` is now 0 (commit a643379). The transition repair then resizes 5 cells
and inserts 5 buffers on 3 nets, the hold repair resizes 10 cells and inserts one hold buffer (3.9 ps
in the session's estimate), no setup repair is needed, and the ECO adds 6 cells, resizes 13 and moves
4 in all, and sign-off's partial run on B0 (``--only parasitics,slack,electrical``) passes with 88.7 ps
at SS, setup +16.1 ps and hold +4.6 ps at 10 ps of uncertainty. ``make check-eco`` passes with 10
instances added, moved or removed (0.01%) and hold buffers at 2.68% of standard-cell area, one of them
added. The new nets are still timed with the repair's own estimate, and sign-off's extraction of B0
stays the judge. The release run's figures are in runs/signoff_release.rst.

ECO on route-8 (b0-2)
---------------------

Misses before the ECO
~~~~~~~~~~~~~~~~~~~~~

The ECO's first report times route-8 with the B0 constraints and sign-off's parasitics of route-8.
One pin misses the 90 ps limit, the input of a repair buffer that sign-off's electrical check on A0
also names as its worst (96.8 ps against 120 ps). Hold keeps 2.5 ps at
``u_ctrl.u_slave.write_data[3]``, under the hold repair's 3 ps margin but within the limit.

::

    b0: A0 layout
    worst slack max 4.8
    worst slack min 2.5
    rebuffer151893/A                       90.00   96.78   -6.78 (VIOLATED)

The session's setup figure (4.8 ps) is its own estimate and is lower than sign-off's +9.0 ps on the
same layout, which is the figure taken below.

Changes
~~~~~~~

Transition repair at the 5% margin found 16 pins over it, inserted 19 buffers on 14 nets and resized
17 cells. Hold repair found one end under its margin (``u_ctrl.u_slave.write_data[3]``) and resized one
cell, which left 3.1 ps at ``write_strobe[3]`` in the session's estimate. Setup repair found the ready
register of ``ing_tready`` 0.2 ps under its 5 ps margin and resized one cell. One resized cell
changed its place, and the router wired the 45 nets of the touched cells again and left no
violation. ``make check-eco`` counts 19 cells added, 13 resized (``input223`` also moved) and none
removed.

::

    b0: 19 cells added, 13 resized, 1 moved, 45 nets to route again
    PASS instances: 20 added, moved or removed = 0.02% of A0's instances (limit 3.0%)
    PASS hold_area: hold buffers 3.01% of standard-cell area, 0.00% added (limit 10.0%)

Results
~~~~~~~

The B0 figures are from ``signoff run signoff/amu_b0.toml --only parasitics,slack,electrical`` and from
``make check-eco`` on the layout of b0-2. The A0 column takes sign-off's partial run of the same checks
on route-8 (``signoff/amu.toml``), whose slews do not depend on the limit, and the ECO's first report
for the hold slack with 10 ps.

==================================================  ======================  ======================  ==========
figure                                              A0 layout, B0 limits    B0                      limit
==================================================  ======================  ======================  ==========
setup slack, SS, func                               +9.0 ps                 +6.2 ps                 >= 0
hold slack, worst corner                            +2.5 ps (estimate)      +3.5 ps (FF)            >= 0
hold slack, SS / TT / FF (func and shift)           not run                 +28.2 / +12.4 / +3.5    >= 0
worst data transition, SS / TT / FF                 96.8 / 86.3 / 81.6 ps   85.5 / 79.2 / 76.2 ps   <= 90 ps
pins over the transition limit                      1 (SS)                  0                       0
instances added, moved or removed                   n/a                     20 of 88,854 (0.02%)    <= 3%
cells resized                                       n/a                     13                      listed
hold buffers, share of standard-cell area           3.01%                   3.01%, 0% added         <= 10%
flops                                               16,151                  16,151                  none added
macros, supply shapes, clock-tree cells and wires   n/a                     unchanged               unchanged
==================================================  ======================  ======================  ==========

The worst setup path of B0 starts at the same input as A0's (``ing_tdata[17]``) and ends at
``u_ingress.u_pace.candidate_straddle`` in place of the ready register. The worst hold paths are
``axil_wstrb[1]`` at SS and ``axil_wstrb[3]`` at FF into the control slave's strobe registers. The
worst transition is at ``rebuffer165959/A``.

::

    PASS  electrical   13 of 13 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  slack        42 of 42 items passed, 310 s
    figures: period_ns=1 setup_slack_ns=0.006171 hold_slack_ns=0.003533

Unchecked
~~~~~~~~~

Only ``parasitics``, ``slack`` and ``electrical`` of sign-off have run on b0-2, besides ``make
check-eco`` and ``make handoff REVISION=B0``. The ``frozen``, ``placement``, ``routing``, ``drc``,
``lvs``, ``ir``, ``equiv`` and the other checks, the project's clock check and the scan shift check
have not run on b0-2. A whole sign-off run of both revisions (``make signoff``) from commit 02d9785
will judge them, and B0 is not signed off.

Earlier rounds on route-2 (b0-1)
--------------------------------

These rounds ran on the A0 layout of route-2, from the RTL of commit c3aaaa5.

Misses before the ECO
~~~~~~~~~~~~~~~~~~~~~

The A0 layout was judged in B0's place by
``signoff run signoff/amu_b0.toml --only timing,electrical``. It misses on one pin, the input of a
repair buffer on the write bus, at SS in both modes. Hold at the fast corner keeps 5.3 ps with the B0
uncertainty, because A0's flow already repairs hold with a 10 ps margin and transition with a 25%
margin on its 120 ps limit.

::

    FAIL  electrical   11 of 13 items passed, 404 s
            fail slew/func/SS: 1 pins over; worst load_slew151942/A 0.1031 ns (at most 0.09)
            fail slew/shift/SS: 1 pins over; worst load_slew151942/A 0.1031 ns (at most 0.09)
    PASS  slack        42 of 42 items passed, 410 s
    figures: period_ns=1 setup_slack_ns=0.0146 hold_slack_ns=0.005317 ...

Rounds
~~~~~~

The first try repaired hold with a 3 ps margin and the place-and-route tool's default padding. The tool
found no hold miss against sign-off's parasitics, but it padded 2,721 ends that it judged too narrow for
coupling, with 2,268 buffers and 213 resized cells (2.64% of A0's instances against the 3% limit). The
detailed route of their 4,963 nets also moved the wires of one leaf clock net
(``clknet_leaf_8_u_dispatch_u_output__01348_``), which ``make check-eco`` failed. The hold repair now
pads only ends under the margin, which the tool's own option does (see tools/README.rst).

The second round is the one recorded. Transition repair at a 5% margin resized nine cells and put one
buffer in front of ``load_slew151942``, whose input was the pin over the limit. Hold and setup repair found nothing to do. Five of the resized
cells grew and were moved by detailed placement, the other cells stayed locked, and 22 nets lost their
wires and were routed again with no violation. The stage takes under a minute on four threads.

Results
~~~~~~~

The B0 figures are from ``signoff run signoff/amu_b0.toml --only
timing,electrical,frozen,placement,routing,antenna`` (routing again with ``--only routing``) and from
``make check-eco``, both on the layout of ``make b0``.

==================================================  ======================  ======================  ==========
figure                                              A0 layout, B0 limits    B0                      limit
==================================================  ======================  ======================  ==========
setup slack, SS, func                               +14.6 ps                +14.6 ps                >= 0
hold slack, SS / TT / FF (func and shift)           +28.4 / +13.0 / +5.3    +28.4 / +13.0 / +5.3    >= 0
worst data transition, SS / TT / FF                 103.1 / 89.5 / 83.3 ps  84.9 / 68.4 / 64.2 ps   <= 90 ps
pins over the transition limit                      1 (SS)                  0                       0
instances added, moved or removed                   n/a                     6 of 86,014 (0.01%)     <= 3%
cells resized                                       n/a                     9                       listed
hold buffers, share of standard-cell area           2.88%                   2.88%, 0% added         <= 10%
flops                                               14,853                  14,853                  none added
macros, supply shapes, clock-tree cells and wires   n/a                     unchanged               unchanged
==================================================  ======================  ======================  ==========

Sign-off's ``frozen`` check passes for ports, pins, pin order, outline, clock tree and logic, and counts
1 cell added, 9 resized, 5 moved and 12 nets rerouted. ``placement``, ``slack``, ``electrical``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``corners``, ``parasitics`` and ``routing`` pass, and
``antenna`` reads N/A because the kit has no antenna rules. Further runs with ``--only macros,grid,drc``
and ``--only lvs`` passed all four checks. The DRC deck ran on 154 of the die's 770 windows, and LVS
traced metal to the cells' pins, since the kit has no LVS deck. ``structure``, ``equiv`` (with
``scan_en`` at 0) and ``crossings`` passed in runs of their own, as did ``power`` (201.75 mW) and ``ir``
(VDD 1.20%, VSS 1.12%, estimates resting on the macros' typical views).

Failed or unchecked
~~~~~~~~~~~~~~~~~~~

In the first B0 run the ``routing`` check ended as an error, because the machine ran out of memory and
its router session was killed (exit -9). Run again alone (``--only routing``), it passed 5 of 5 items.

The project's own clock check on B0, with sign-off's SS parasitics of B0, fails as it does on A0:
60.5 ps at ``clkbuf_1_0_0_clk/A`` against 60 ps, which is open for A0. B0 keeps A0's clock tree, so the
ECO cannot mend it. ``make check-vt`` passes on B0 (no SLVT, LVT 25.7%).

Not run on B0: the function group (bench, coverage, mutants, gate-level simulation), the ``rtl`` check
and the scan shift check. A whole sign-off run of B0, which ``make signoff`` makes after
A0's, has not been made, so runs/signoff.csv has no B0 row.

The ECO times the new nets with the repair's own wire estimate, and the hold repair sees the SS and FF
corners of the flow's constraints, in which ``scan_en`` is free. The TT parasitics must be present but
are not read, because every transition at TT lay below the SS figure (89.5 against 103.1 ps before the
ECO). Sign-off's extraction of B0 is the judge, and no second round from it was needed here. A layout
with many hold misses would route far more nets again, and the router may then move clock wires, as
the first try showed.

Every check that the ECO adds was seen to fail. ``make check-eco`` failed once on each of these copies
of B0's DEF: 3,000 cells moved by one site (3.49%), every hold buffer made BUFx24 (13.94%), one SDFHx1
added, one bank mirrored, one VDD shape moved, one clock root buffer moved, one flop taken off a leaf
clock net and one leaf clock wire moved, and a DEF cut short ends with "cannot check".
``make check-b0-limits`` failed on copies of the B0 limits with ``ir_drop_pct`` at 2.5, the latency goal
at 14, a setup uncertainty of 0.025 ns, ``max_slew_ns`` at 0.100 and ``frozen.keep`` without ``logic``.

Release 1.1
-----------

``make b0`` ran unchanged on route-13, the A0 layout of release 1.1, against sign-off's extraction of
it (run b0-7; release-11 rebuilt it byte for byte). The ECO added no cell and moved none. It resized two:
``input72``, the input buffer of ``axil_wdata[29]``, for hold, and ``rebuffer193757``, the driver of A0's
worst transition, for B0's 90 ps. On route-12, before the clock-tree repeaters, the same ECO had added
four cells and resized five.

==========================================  ==================  ===============================
ECO limit                                   limit               B0 of route-13 (release-11)
==========================================  ==================  ===============================
setup slack at SS                           >= 0                +38.6 ps
hold slack at SS / FF, 10 ps uncertainty    >= 0                +21.9 / +3.9 ps
data-net transition                         <= 90 ps            89.6 ps
hold buffers, share of cell area            <= 10%              3.03%, none added
instances added or moved                    <= 3%               0.00% (2 resized)
flops                                       none added          17,250 in both
macros, pins, grid, clock tree              unchanged           unchanged (check-eco, frozen)
==========================================  ==================  ===============================

The transition of 89.6 ps at ``load_slew178655/A`` leaves 0.4 ps under the limit, the least margin of
B0 (sign-off electrical, release-11).
