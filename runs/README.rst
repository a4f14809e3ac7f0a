Runs
====

Each row is one run that decided something. Slack is at the SS corner (0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty; hold is the worst of SS and FF with 5 ps. Cells count placed standard cells
without taps, fill and decap. A run's record, where it has one, gives the paths and the fix that followed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
     - record
   * - synth-1
     - first complete RTL, before 713bd60
     - synthesis
     - +5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,331 synthesized
     - 7,997
     - `sizing`_
   * - place-1
     - same netlist
     - clock tree
     - -5.6
     - -32.9
     - +9.7
     - none (estimate)
     - n/a
     - 88,900
     - n/a
     - `first placement`_
   * - synth-2
     - d0c2c82
     - synthesis
     - +2 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,938 synthesized
     - 7,077
     - `sizing`_
   * - route-1
     - d0c2c82
     - GDS
     - +20.4
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 76,311
     - n/a
     - `first route`_

   * - route-2
     - c3aaaa5
     - GDS, sign-off
     - +14.6
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 85,995
     - 12,540
     - `final route`_, `power grid`_, `sign-off of A0`_
   * - size-1
     - c3aaaa5, route-2's netlist, no B0 margins
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - not read
     - 83,799
     - n/a
     - `sizing`_

   * - place-wbuf
     - 88365ec
     - placement
     - +34.3 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 80,640
     - 12,537
     - `write buffer`_
   * - route-3a
     - c3aaaa5
     - GDS, sign-off timing
     - +3.7
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 85,603
     - 12,653
     - `clock slew`_
   * - route-3
     - c3aaaa5
     - GDS, sign-off timing
     - +1.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 85,413
     - 12,639
     - `clock slew`_

   * - b0-1
     - c3aaaa5
     - B0 ECO, GDS, sign-off timing
     - +14.6
     - 0
     - +5.3 (FF, 10 ps)
     - n/a
     - 0
     - 85,996
     - 12,540
     - `B0 ECO`_

   * - handoff-a0
     - c3aaaa5
     - hand-off views
     - +14.6
     - 0
     - +10.3 (FF)
     - n/a
     - n/a
     - 85,995
     - 12,540
     - `hand-off views of A0`_
   * - route-4
     - 0b8b883
     - GDS, sign-off timing
     - -27.9
     - -34.6
     - passed
     - 0
     - 0
     - not read
     - n/a
     - `closure of A0`_
   * - route-5
     - 0b8b883
     - GDS, sign-off timing and clocks
     - +16.6
     - 0
     - +8.1
     - 0
     - 0
     - not read
     - n/a
     - `closure of A0`_
   * - route-7
     - 0b8b883
     - GDS, sign-off timing
     - +7.9
     - 0
     - +7.9
     - 0
     - 0
     - not read
     - n/a
     - `closure of A0`_
   * - route-8
     - 0b8b883
     - GDS, sign-off timing
     - +9.0
     - 0
     - +7.9
     - 0
     - 0
     - 88,854
     - 13,351
     - `closure of A0`_, `crossing rate`_
   * - b0-2
     - 0b8b883
     - B0 ECO on route-8, sign-off timing
     - +6.2
     - 0
     - +3.5 (10 ps)
     - n/a
     - 0
     - 88,873
     - 13,351
     - `B0 ECO`_
   * - release-1
     - 0b8b883, clean clone of e7037c3
     - GDS of A0 and B0, whole sign-off of both
     - +9.0 / +6.2
     - 0
     - +7.9 / +3.5 (FF)
     - 0
     - 0
     - 88,835 / 88,854
     - 13,351
     - `release sign-off`_
   * - release-2
     - 0b8b883, clean clone of 102a23b
     - GDS of A0 and B0, whole sign-off of both
     - +9.0 / +6.2
     - 0
     - +7.9 / +3.5 (FF)
     - 0
     - 0
     - 88,835 / 88,854
     - 13,351
     - `release sign-off`_
   * - handoff-3
     - 0b8b883
     - hand-off views of route-8 and b0-2, asynchronous resets, inputs on one net one at a time
     - +9.0 / +6.2
     - 0
     - +7.9 / +3.5 (FF)
     - n/a
     - n/a
     - 88,835 / 88,854
     - 13,351
     - `hand-off views of A0`_
   * - release-3
     - 0b8b883, clean clone of ddd2162
     - GDS of A0 and B0, whole sign-off of both
     - +9.0 / +6.2
     - 0
     - +7.9 / +3.5 (FF)
     - 0
     - 0
     - 88,835 / 88,854
     - 13,351
     - `release sign-off`_
   * - route-9
     - da8c411
     - GDS, sign-off timing
     - +18.9
     - 0
     - +8.9
     - 0
     - 0
     - 89,457
     - 13,494
     - `FIFO entry at commit`_
   * - b0-3
     - da8c411
     - B0 ECO on route-9, sign-off timing
     - +18.9
     - 0
     - +3.9 (10 ps)
     - n/a
     - 0
     - 89,458
     - 13,494
     - `FIFO entry at commit`_
   * - handoff-4
     - da8c411
     - hand-off views of route-9 and b0-3, compared with flat timing
     - +18.9 / +18.9
     - 0
     - +8.9 / +3.9 (FF)
     - n/a
     - n/a
     - 89,457 / 89,458
     - 13,494
     - `hand-off views of A0`_
   * - release-4
     - da8c411, clean clone of 527bc53
     - GDS of A0 and B0, whole sign-off of both
     - +18.9 / +18.9
     - 0
     - +8.9 / +3.9 (FF)
     - 0
     - 0
     - 89,457 / 89,458
     - 13,494
     - `release sign-off`_
   * - route-10
     - bfce99e
     - GDS, sign-off timing
     - +16.1
     - 0
     - +6.5
     - 0
     - 0
     - 87,574
     - 13,293
     - `hand-off views of A0`_
   * - b0-4
     - bfce99e
     - B0 ECO on route-10, without a transition margin, sign-off timing
     - +16.1
     - 0
     - +4.6 (10 ps)
     - n/a
     - 0
     - 87,580
     - 13,293
     - `B0 ECO`_
   * - handoff-5
     - bfce99e
     - hand-off views of route-10 and b0-4, compared with flat timing
     - +16.1 / +16.1
     - 0
     - +6.5 / +4.6 (FF)
     - n/a
     - n/a
     - 87,574 / 87,580
     - 13,293
     - `hand-off views of A0`_
   * - release-5
     - bfce99e, clean clone of 3909792
     - GDS of A0 and B0, whole sign-off of both
     - +16.1 / +16.1
     - 0
     - +6.5 / +4.6 (FF)
     - 0
     - 0
     - 87,574 / 87,580
     - 13,293
     - `release sign-off`_
   * - bench-6
     - bfce99e, bench of 6161c4a
     - sign-off bench, coverage, mutants and gate-level simulation on release-5's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `release sign-off`_
   * - checks-1
     - bfce99e, flow and checks of 81be4a1
     - GDS of A0 and B0 in a worktree, layout checks on good and bad inputs
     - +16.1 / +16.1 (DEFs equal release-5's)
     - 0
     - +6.5 / +4.6 (FF)
     - 0
     - 0
     - 87,574 / 87,580
     - 13,293
     - `layout checks`_
   * - release-7
     - bfce99e, clean clone of b50f4d6
     - GDS of A0 and B0, whole sign-off of both
     - +16.1 / +16.1
     - 0
     - +6.5 / +4.6 (FF)
     - 0
     - 0
     - 87,574 / 87,580
     - 13,293
     - `release sign-off`_
   * - release-8
     - bfce99e, clean clone of 0d47ce6 (bench with the waiting-beat exception)
     - GDS of A0 and B0, whole sign-off of both
     - +16.1 / +16.1 (DEFs equal release-7's)
     - 0
     - +6.5 / +4.6 (FF)
     - 0
     - 0
     - 87,574 / 87,580
     - 13,293
     - `release sign-off`_
   * - release-9
     - bfce99e, clean clone of 860330b (bench with the exception behind beats of two steps)
     - GDS of A0 and B0, whole sign-off of both
     - +16.1 / +16.1 (DEFs equal release-8's)
     - 0
     - +6.5 / +4.6 (FF)
     - 0
     - 0
     - 87,574 / 87,580
     - 13,293
     - `release sign-off`_
   * - release-10
     - bfce99e, clean clone of d299f1f (latency classes of 13 and 15 cycles, cases behind a standing
       finder, reset pins falling after time zero)
     - GDS of A0 and B0, whole sign-off of both
     - +16.1 / +16.1 (DEFs equal release-9's)
     - 0
     - +6.5 / +4.6 (FF)
     - 0
     - 0
     - 87,574 / 87,580
     - 13,293
     - `release sign-off`_

   * - route-11
     - a42d819 (ingress without the pacing, ring of four beats)
     - GDS, sign-off timing and layout (power and IR drop stopped on the old bench)
     - +34.2
     - 0
     - +5.7
     - 0
     - 0
     - 91,178
     - 13,949
     - `ingress layout`_
   * - route-12
     - 584a170 (ring of two beats, tail path not built)
     - GDS, B0 ECO, sign-off timing and layout of A0 and B0 (power and IR drop stopped on the old bench)
     - +45.2
     - 0
     - +7.6
     - 0
     - 0
     - 90,004
     - 13,689
     - `ingress layout`_
   * - handoff-6
     - 584a170
     - hand-off views of route-12 and its B0 ECO compared with flat timing, chain trace, check-eco,
       check-clocks, sign-off slack and electrical of B0
     - +45.2 / +45.2
     - 0
     - +7.6 / +3.5 (FF)
     - n/a
     - n/a
     - 90,004 / 90,008
     - 13,689
     - `hand-off views of A0`_
   * - handoff-7
     - 630fe17 (RTL of 584a170)
     - hand-off views of route-13 and its B0 ECO compared with flat timing, chain trace, check-eco,
       sign-off slack, clocks and electrical of both
     - +38.6 / +38.6
     - 0
     - +8.1 / +3.9 (FF)
     - n/a
     - n/a
     - 89,408 / 89,408
     - 13,705
     - `hand-off views of A0`_

   * - route-13
     - 630fe17 (repeaters before clock-tree loads beyond 80 um)
     - GDS, B0 ECO, sign-off timing and layout of A0 and B0
     - +38.6
     - 0
     - +8.1
     - 0
     - 0
     - 89,408
     - 13,705
     - `ingress layout`_
   * - release-11
     - 630fe17, clean clone of f1f1a31 (release 1.1)
     - GDS of A0 and B0, whole sign-off of both
     - +38.6 / +38.6 (DEFs equal route-13's)
     - 0
     - +8.1 / +3.9 (FF)
     - 0
     - 0
     - 89,408 / 89,408
     - 13,705
     - `release sign-off`_
   * - handoff-8
     - 630fe17 (rebuilt from a58e329)
     - A0 hand-off views of route-13 with the clock pins at the clock-net limit, check of the kept
       views, comparison with flat timing at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `hand-off views of A0`_
   * - handoff-9
     - 0991dd0 (views of cadb283)
     - hand-off views of route-14 and its B0 ECO compared with flat timing, chain trace, check-eco,
       check-clocks of both, sign-off slack, clocks and electrical of both, root buffers with 60 ps at
       the clock pins
     - +34.0 / +34.0
     - 0
     - +8.8 / +3.8 (FF)
     - n/a
     - n/a
     - 89,478 / 89,479
     - 13,768
     - `hand-off views of A0`_

   * - route-14
     - 0991dd0 (grant while the engine has one beat left, control-reset readies)
     - GDS, B0 ECO, sign-off slack, clocks and electrical of A0, slack and electrical of B0, path
       classes at each stage
     - +34.0
     - 0
     - +8.8
     - 0
     - 0
     - 89,478
     - 13,768
     - `dispatch grant`_
   * - release-12
     - 0991dd0, clean clone of REL5ec16a4 (release 1.2)
     - GDS of A0 and B0, whole sign-off of both
     - +34.0 / +34.0 (DEFs equal route-14's)
     - 0
     - +8.8 / +3.8 (FF)
     - 0
     - 0
     - 89,478 / 89,479
     - 13,768
     - `release sign-off`_

.. _dispatch grant: dispatch_grant.rst
.. _FIFO entry at commit: fifo_commit.rst
.. _sizing: sizing.rst
.. _first placement: first_placement.rst
.. _first route: first_route.rst
.. _final route: final_route.rst
.. _power grid: power_grid.rst
.. _sign-off of A0: signoff_a0.rst
.. _write buffer: write_buffer.rst
.. _clock slew: clock_slew.rst
.. _B0 ECO: b0_eco.rst
.. _hand-off views of A0: handoff.rst
.. _closure of A0: closure_a0.rst
.. _crossing rate: crossing_rate.rst
.. _release sign-off: signoff_release.rst
.. _layout checks: layout_checks.rst
.. _ingress layout: ingress_layout.rst
