Sign-off of release 1.0
=======================

Both revisions were built and judged by one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit e7037c3 with an empty build folder (run release-1). It started at 12:32 and ended at 14:06
(94 minutes), and recorded the figures of both sign-off runs in runs/signoff.csv. The layout that
it rebuilt equals route-8: the committed hand-off views of both revisions passed the rebuild check,
and setup, hold, transition and every clock figure came out as on route-8 and b0-2, to the last digit
printed.

=====================  ====================================  ====================================
check                  A0 (signoff/amu.toml)                 B0 (signoff/amu_b0.toml)
=====================  ====================================  ====================================
verdict                SIGNOFF OPEN, 27 passed               SIGNOFF OPEN, 28 passed
open                   mutants (25 of 30), goals             mutants (25 of 30), goals
                       (crossing 83.4, four contexts 96.8)
not applicable         frozen, antenna, levels, faults,      antenna, levels, faults, record
                       record (written by this run)
=====================  ====================================  ====================================

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 418 s
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  ir           2 of 2 items passed, 1303 s
    OPEN  mutants      1 of 2 items passed, 1326 s
    PASS  clocks       16 of 16 items passed, 1516 s
    OPEN  goals        5 of 7 items passed, 0 s
    SIGNOFF OPEN amu (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN amu_b0 (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, levels, faults, record

The project's own checks in the same run: A0's make check-clocks (clk 325.3 ps insertion, 48.6 ps skew,
50.4 ps worst slew at SS with sign-off's parasitics; every corner and mode passes), check-vt (no SLVT),
check-scan (16 chains, 256 bits through each), the four-state reset check and the reset runs from eight
random start states pass. B0's make check-eco (19 added, 1 moved, 13 resized, 0.02%; hold buffers 3.01% with none added; flops, macros, supply shapes and clock tree unchanged), check-clocks (same tree and figures as A0), check-vt and check-scan pass.

The record check reads N/A in a run that writes the record. The figures lie within the record's bounds
because they are the record. A run with ``--release`` was not made, because both revisions have open
items and such a run fails on them.
