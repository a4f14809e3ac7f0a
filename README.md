# Bonito-AMU

The active-message unit (AMU) is the dispatch engine of one 200 Gb/s port of a PGAS NIC. It takes batches
of active messages from the transport receive layer on a 256-bit AXI4-Stream, splits them into messages,
looks up each handler, stages the message in one of eight queues and dispatches it to one of 16 host
cores on a second 256-bit AXI4-Stream, in order per source and within per-core credits. A 32-bit
AXI4-Lite port loads the handler table and the credit limits. The block is implemented flat in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) with 19 SRAM macros.

![Routed layout](doc/layout.png)

The routed layout, drawn by `make picture` (banks in face-to-face pairs along the north and south edges,
the handler table and the two state register files in the middle band, logic between them).

## Status

The A0 layout is routed, filled and streamed to GDS from commit c3aaaa5's RTL, and the sign-off command
has run on it in full in both modes at SS, TT and FF (runs/signoff.csv, recorded on commit e21718a; runs/signoff_a0.rst).
It is **not signed off**: the verdict is SIGNOFF OPEN, with one item on the pending list (signoff/pending),
and the project's own checks of clock insertion, skew and slew, SLVT share, scan shift and the
four-state reset all pass. The RTL is frozen at commit c3aaaa5; later RTL changes need a reason from a
report, a review or a failing test, named in the commit.

The B0 revision (10 ps of hold uncertainty, 90 ps data transition) is built by `make b0` as an ECO on
the routed A0 layout (runs/b0_eco.rst). Sign-off's layout, timing and decks checks and its structure,
equivalence, crossing and frozen checks pass on it in runs restricted to those groups, and `make
check-eco` passes. B0 keeps A0's clock tree, so the project's clock check reads the
same 60.5 ps at one pin. No whole sign-off run of B0 has been made yet.

Open items:

- Short messages that cross a beat boundary run below one message a cycle (84.4 per 100 cycles for
  21-byte messages from four contexts, `bench_crossing_msg_rate_pct`), because such a message costs the
  header finder a second step. Messages that stay within a beat run at 100.
- Four contexts writing one queue while it is being read run at 97.4 to 98.0 beats per 100 cycles with
  messages of whole beats and 95.2 with the bench's mixed lengths, behind a four-entry write buffer
  (row A3 of the design review); the goal is 99.
- The block places at 85,995 cells against the plan's 48,000 (runs/sizing.rst): the repair buffers on
  the 256-bit write bus and the read convergence are most of the difference.
- The clock trunk now has a repeater where it enters the middle band, which took the worst clock-net
  transition on sign-off's parasitics from 60.5 to 49.7 ps (runs/clock_slew.rst). The layout that the
  flow now builds (route-3) has been timed by the sign-off command and checked by `make check-clocks`,
  but has had no whole sign-off run. Its setup slack is 13 ps less than route-2's, on the ingress input
  paths, for a cause not yet found, and its hold slack at FF (+9.3 ps) is under B0's 10 ps.
- Four mutants survive sign-off's mutation check, which passes with 27 of 30 and 19 of 20 caught: the
  slot that a queue offers after a reset, which no port shows, and three in the ingress pacing that move
  the cycle at which ing_tready rises during traffic without breaking a limit that the bench checks.

| target | specification | measured | run |
|---|---|---|---|
| setup slack at SS, 30 ps uncertainty, 5% OCV | >= 0 | +1.6 ps | signoff timing, route-3 |
| hold slack at SS and FF, 5 ps uncertainty | >= 0 | +32.7 / +9.3 ps | signoff timing, route-3 |
| clock insertion delay, SS | <= 350 ps | clk 309.6 ps, clk_ctrl 186.9 ps | make check-clocks, route-3 |
| clock skew, macro pins included | <= 80 ps | clk 32.4 ps, clk_ctrl 2.2 ps | make check-clocks, route-3 |
| clock-net transition, every corner and mode | <= 60 ps | 49.7 ps (sign-off's parasitics) | make check-clocks, route-3 |
| data-net transition | <= 120 ps | 103.1 ps | signoff electrical, e21718a |
| SLVT share of cells | <= 25% | 0% | make check-vt, e21718a |
| static IR drop per rail, feed points every 50 um on M9 | <= 2% | VDD 1.20%, VSS 1.11% (estimate) | signoff ir, e21718a |
| signal routing | up to M7 | up to M7, 0 router violations | signoff routing, e21718a |
| outline | 1.6:1, 48% | 349.6 x 218.4 um, 48.1% at the floorplan, 51.8% placed | make check-floorplan, e21718a |
| one-beat messages a cycle | >= 99 per 100 cycles | 100.0 | bench workload, e21718a |
| beats a cycle, long messages | >= 99 per 100 cycles | 100.0 | bench workload, e21718a |
| short messages across a beat boundary | >= 99 per 100 cycles | 84.4 (open) | bench workload, 88365ec |
| latency, last ingress beat to first dispatch beat | <= 13 cycles | 13 | bench latency, e21718a |
| placed cells | about 48,000 | 85,995 (open) | signoff placement, e21718a |
| B0: hold slack at SS and FF, 10 ps uncertainty | >= 0 | +28.4 / +5.3 ps | signoff amu_b0 timing, b0-1 |
| B0: data-net transition | <= 90 ps | 84.9 ps | signoff amu_b0 electrical, b0-1 |
| B0: setup slack at SS | >= 0 | +14.6 ps | signoff amu_b0 timing, b0-1 |
| B0: instances added or moved | <= 3% | 0.01% (1 added, 5 moved, 9 resized) | make check-eco, b0-1 |
| B0: hold buffers | <= 10% of cell area | 2.88%, none added | make check-eco, b0-1 |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sources and bench checks, the reset runs from random start states and the four-state reset check, synthesis and its equivalence proof, the flow through placement with its own checks, the placed netlist's proof and the early sign-off |
| `make bench` | the twelve bench runs in Verilator |
| `make reset-seeds` | the three reset runs from eight random start states, every assertion on |
| `make synth` | synthesis into `build/synth/amu.v` |
| `make place`, `make final` | the flow through placement, or to GDS, in `build/flow` |
| `make signoff` | everything to GDS, then the sign-off command and the project's own checks, for A0 and then B0 |
| `make b0` | the B0 ECO on the routed A0 layout, in `build/flow/results/asap7/amu/b0` (needs A0's sign-off parasitics) |
| `make check-eco` | B0's changed instances, hold-buffer area, flops, macros, supply shapes and clock tree against A0 |
| `make check-b0-limits` | B0's sign-off limits against A0's locked ones |
| `make model` | the two Murphi models of the ordering protocol (needs Debian's `rumur`; not part of CI) |
| `make xcheck` | the four-state reset check |
| `make own-checks` | clock insertion, skew and slew, SLVT share and scan shift on the final layout |
| `make handoff REVISION=A0` | the hand-off views of a revision (A0 or B0) in `build/handoff`, from its routed database and sign-off's extraction; `make handoff-update` copies the LEF, Liberty and timing reports into `handoff/` |

The sign-off command `signoff` must be installed; it is the judge of the design and is not part of
this repository. The four tools that run synthesis, place and route, simulation and equivalence are
named only in [tools/](tools/README.rst), which gives their versions and which one runs each step.
OpenROAD-flow-scripts and the ASAP7 platform are read from `$FLOW_HOME`.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, the reference model, the macro models and the check benches |
| `tests/cases/` | the Murphi counterexamples replayed by the bench |
| `model/` | the Murphi models |
| `constraints/` | the SDC for func, shift and the flow |
| `flow/` | flow settings and the floorplan, grid, scan, clock and repair scripts |
| `signoff/` | the sign-off configurations of A0 and B0, their limits and the open items |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface, integration notes and the design review |
| `handoff/` | the LEF, Liberty and timing reports of each revision, generated by `make handoff` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
