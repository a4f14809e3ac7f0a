Sign-off of the A0 layout
=========================

Three whole runs of the sign-off command were made. The first (on the layout of commit d0c2c82, in a
scratch copy of the project) showed every class of miss; the third is the one recorded in
runs/signoff.csv, on the layout of route-2 with the bench of commit e21718a.

=============  ==========================================  ==========================================
check          first run                                   recorded run
=============  ==========================================  ==========================================
bench          3 of 12 runs failed (latency 15 cycles,     all 12 pass
               slave assertions at a control reset)
coverage       not run (bench failed)                      lines and branches over 90%
mutants        not run (bench failed); 22 of 30 caught     27 of 30 caught, 19 of 20 in control logic
               once the bench passed
gatesim        latency run failed on both netlists         all runs pass on both netlists
ir             VDD 3.04%, VSS 2.82% over the M9 pins;      VDD 1.20%, VSS 1.11% at 228 and 232 points
               5.08% at points every 50 um
goals          beat rate 95.3 (at least 99)                crossing message rate 86.0, listed open
record         no row yet                                  written
=============  ==========================================  ==========================================

Every other check passed in both runs: size, structure, crossings, equiv, rtl, placement, macros, grid,
routing, drc (nothing beyond the markers that stock blocks show), lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. Lines from the recorded run:

::

    PASS  slack        42 of 42 items passed, 421 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  mutants      2 of 2 items passed, 1110 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_crossing_msg_rate_pct: 86 (at least 99) [open: ...]
    SIGNOFF OPEN amu (not signed off): 27 passed; open: goals

Fixes between the runs: the ingress pacing of ing_tready and the control slave's handshake (bench), the
read-ahead in the dispatcher (beat rate), the power grid (see its record), and new bench checks for the
surviving mutants. The three survivors left change only which free slot is picked after a reset or the
cycle in which ing_tready rises by one or two cycles, which no port shows within the specification's
limits.

The project's own checks on the same layout: check-vt (no SLVT, LVT 25.7%), check-scan (16 chains,
14,853 flops, 256 bits through each) and the four-state reset check pass. check-clocks passes with the
flow's extraction (clk 293.9 ps, skew 37.4 ps, slew 50.7 ps at SS) and fails with sign-off's SS
parasitics at one pin, 60.5 ps at clkbuf_1_0_0_clk/A against 60 ps, which is listed open. Figures
resting on the macros' typical-only views (slack through the SRAMs, power and drop) are estimates.
