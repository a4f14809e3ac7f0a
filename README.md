# Bonito-AMU

The active-message unit (AMU) is the dispatch engine of one 200 Gb/s port of a PGAS NIC. It takes batches
of active messages from the transport receive layer on a 256-bit AXI4-Stream, splits them into messages,
looks up each handler, stages the message in one of eight queues and dispatches it to one of 16 host
cores on a second 256-bit AXI4-Stream, in order per source and within per-core credits. A 32-bit
AXI4-Lite port loads the handler table and the credit limits. The block is implemented flat in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) with 19 SRAM macros.

![Routed layout](doc/layout.png)

The routed A0 layout of route-13, drawn by `make layout-picture` (banks in face-to-face pairs along the north and south edges,
the handler table and the two state register files in the middle band, logic between them).

## Status

Release 1.1 holds two revisions of the block, A0 and B0 (Bonito-AMU Release 1.1 in doc/release_notes.rst).
B0 is A0's routed layout with the hold and transition ECO of the B0 stepping, made by `make b0`. Both
rebuild from the repository, and `make signoff` builds and judges both. Release 1.0 stays buildable from
its commit d299f1f.

The figures below come from one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
f1f1a31 with an empty build folder (run release-11, 106 minutes), recorded in runs/signoff.csv,
unless the run column names another. Release-11 rebuilt the layout of route-13 byte for byte. Neither
revision is signed off: each sign-off run ends in SIGNOFF OPEN (A0: 28 checks pass; B0: 29 pass,
its frozen check included), open only on the crossing rate goal of signoff/pending.

Changed in this release: the latency rule follows the architecture, so a message without contention,
judged at the ports, is held to 13 cycles and every other message to the contended bound of 42 cycles
derived in the specification (Bonito-AMU Specification, Pipeline and latency; design review row L2).
The latency pacing of `ing_tready` is removed: a beat buffer of three beats with a registered ready
that follows its room alone, four pending write entries and three older message states a context
(rows R14 to R19), reviewed before the RTL was finished (rows X1 to X10). The crossing rate rose from
83.4 to 97.4 per 100 cycles, and the ingress port no longer binds timing. The bench judges latency at
the ports, sends lone messages of every kind, fills the beat buffer at the exact edge of the ready, and
checks every message of the segments with a free dispatch side against the bound; the checks of the
pacing's own rules left with it (release notes). The layout is new (route-13, runs/ingress_layout.rst),
with repeaters before clock-tree loads more than 80 um from their drivers after route-12 missed the
clock-net transition by 1.2 ps at one pin (runs/clock_slew.rst). The die grew to 78,572 um2 within the
locked goal, now 74,000 to 82,000 um2. The B0 ECO and the hand-off views were made again
(runs/handoff.rst), and the integration notes follow the new layout.

Open item (signoff/pending, both revisions):

- One message a cycle for every message of at most 32 bytes reaches 97.4 per 100 cycles at worst (9
  argument bytes from one context, 18 from four contexts), against 99. Every length whose batches end
  in a tail beat runs at 97.4 to 98.2, because a tail beat costs a finder step, and every other length
  and mix at 99.2 or more; the cycle model of the built ingress gives 97.2 (runs/crossing_rate.rst). A
  tail path that passes two tail beats at each load into tail registers was modelled at 99.0 and built
  on a scratch branch at 98.8, but its area probe put the die at 82,130 um2, or 82,743 um2 in the form
  that placement needs, over the limit of 82,000, so it was not built (runs/ingress_revision.rst,
  design review row X1).

Weaknesses found and listed:

- Two rules of the specification show at no port of the block, and sign-off's design check allows the
  bench no view inside the design: the slot order after a reset, and the write buffer writing an entry
  of another queue on the wanted bank's number when stage A brings nothing. Both are checked by the unit
  benches at each module's own ports (`make unit`, in CI, runs/unit_benches.rst), but sign-off's mutants
  check runs the block bench only, so it still leaves mutants 9 and 28 alive.
- The bench holds to 13 cycles only lone messages whose last beat holds no byte of another message; a
  lone message followed in its last beat by the next header is judged against the contended bound.
- No latency case aims a control access to the handler table at a lone header (row X9), and the
  protocol model keeps one open message a context while the ingress can hold four (row X10).
- The contended bound of 42 cycles holds for traffic of one-beat messages; packets of several beats of
  other queues, and credit, host, FIFO and slot waits, have no bound (Integration Notes, Latency).

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| setup slack at SS, 30 ps uncertainty, 5% OCV | >= 0 | +38.6 ps | +38.6 ps | sign-off slack |
| hold slack at SS and FF (A0 5 ps, B0 10 ps uncertainty) | >= 0 | +26.9 / +8.1 ps | +21.9 / +3.9 ps | sign-off slack |
| clock insertion delay, SS, macro pins included | <= 350 ps | clk 317.3 ps, clk_ctrl 290.8 ps | clk 317.3 ps, clk_ctrl 290.8 ps | make check-clocks |
| clock skew, macro pins included | <= 80 ps | clk 45.6 ps, clk_ctrl 32.5 ps | clk 45.6 ps, clk_ctrl 32.5 ps | make check-clocks |
| clock-net transition, every pin, corner and mode, sign-off's parasitics | <= 60 ps | 46.5 ps | 46.5 ps | make check-clocks |
| port registers from the mean clock arrival | <= 50 ps | 12.8 ps | 12.8 ps | sign-off clocks |
| data-net transition (A0 120 ps, B0 90 ps) | see left | 95.0 ps | 89.6 ps | sign-off electrical |
| SLVT share of cells | <= 25% | 0% | 0% | make check-vt |
| static IR drop per rail, feed points every 50 um on M9 | <= 2% | VDD 1.07%, VSS 1.07% | VDD 1.07%, VSS 1.07% | sign-off ir |
| signal routing | up to M7 | up to M7, 0 router violations, DRC and LVS pass | up to M7, 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| die area (locked goal) | 74,000 to 82,000 um2 | 354.456 x 221.670 um = 78,572 um2 | same outline | sign-off goals |
| outline | 1.6:1, 48% at the floorplan | aspect 1.599, 47.94% at the floorplan, 51.9% placed | same outline | make check-floorplan (release-11 build), sign-off placement |
| one-beat messages a cycle | >= 99 per 100 cycles | 100.0 | 100.0 | bench workload |
| beats a cycle, long messages | >= 99 per 100 cycles | 100.0 | 100.0 | bench workload |
| every message of 8 to 32 bytes, one and four contexts, 500 cycles from 64 after the first message | >= 99 per 100 cycles | 97.4 (open) | 97.4 (open) | bench workload |
| four contexts into the queue being read | >= 99 beats per 100 cycles | 99.2 | 99.2 | bench four_contexts |
| latency without contention, judged at the ports | <= 13 cycles | 11 | 11 | bench latency (`latency_cycles`) |
| latency with contention, one-beat traffic, no wait in force (specification, not locked) | <= 42 cycles | 22 | 22 | bench latency (`contended_latency_cycles`) |
| mutants caught, all / control logic | >= 85% / >= 70% | 93.3% / 100% | 93.3% / 100% | sign-off mutants |
| line and branch coverage | >= 90% | 99.5% / 99.5% | 99.5% / 99.5% | sign-off coverage |
| power, workload at TT | reported | 205.9 mW | 205.9 mW | sign-off power |
| cells: first estimate, corrected estimate, measured | 48,000 / 86,000 placed | 59,496 synthesized, 89,408 placed | 59,496 synthesized, 89,408 placed | sign-off size, placement |
| B0: instances added or moved against A0 | <= 3% |  | 0.00% (none added or moved, 2 resized) | make check-eco |
| B0: hold buffers, share of standard-cell area | <= 10% | 3.03% | 3.03% | make check-eco |
| B0: flops, macros, pins, grid and clock tree | unchanged |  | unchanged (17,250 flops) | make check-eco, sign-off frozen |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sources and bench checks, the reset runs from random start states, the four-state reset check and the unit benches, synthesis and its equivalence proof, the flow through placement with its own checks, the placed netlist's proof and the early sign-off |
| `make bench` | the twelve bench runs in Verilator |
| `make unit` | the unit benches of the slot allocator and the write buffer in Verilator |
| `make reset-seeds` | the three reset runs from eight random start states, every assertion on |
| `make synth` | synthesis into `build/synth/amu.v` |
| `make place`, `make final` | the flow through placement, or to GDS, in `build/flow` |
| `make signoff` | everything to GDS, then the sign-off command and the project's own checks, for A0 and then B0 |
| `make b0` | the B0 ECO on the routed A0 layout, in `build/flow/results/asap7/amu/b0` (against sign-off's parasitics of A0, which its parasitics item extracts first when they are missing or older than A0's layout) |
| `make check-eco` | B0's changed instances, hold-buffer area, flops, macros, supply shapes and clock tree against A0 |
| `make check-b0-limits` | B0's sign-off limits against A0's locked ones |
| `make model` | the two Murphi models of the ordering protocol (needs Debian's `rumur`; not part of CI) |
| `make xcheck` | the four-state reset check |
| `python3 scripts/ingress_model.py` | the cycle model of the ingress on the bench's crossing sweep, the built ingress by default (options for each rule; not part of CI) |
| `make path-classes PATHS_ODB=...` | the worst setup path at SS of each path class (ingress port, finder, grant loop, read convergence, write bus) on a placed, globally routed or routed database |
| `make own-checks` | clock insertion, skew and slew, SLVT share and scan shift on the final layout |
| `make handoff REVISION=A0` | the hand-off views of a revision (A0 or B0) in `build/handoff`, from its routed database and sign-off's extraction; `make handoff-update` copies the LEF, Liberty and timing reports into `handoff/` |
| `make handoff-compare REVISION=A0 CORNER=SS` | one corner's timing view, as a cell in a small top, against flat timing of the same hand-off set, port by port within 5 ps |

The sign-off command `signoff` must be installed; it is the judge of the design and is not part of
this repository. The four tools that run synthesis, place and route, simulation and equivalence are
named only in [tools/](tools/README.rst), which gives their versions and which one runs each step.
OpenROAD-flow-scripts and the ASAP7 platform are read from `$FLOW_HOME`.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench, the reference model, the macro models, the check benches and the unit benches (`tb/unit/`) |
| `tests/cases/` | the Murphi counterexamples replayed by the bench |
| `model/` | the Murphi models |
| `constraints/` | the SDC for func, shift and the flow |
| `flow/` | flow settings and the floorplan, grid, scan, clock and repair scripts |
| `signoff/` | the sign-off configurations of A0 and B0, their limits and the open items |
| `scripts/` | the project's own checks, the CI script and the cycle models of the crossing rate |
| `doc/` | specification, interface, integration notes, design review, the studied ingress revision and the release notes |
| `handoff/` | the LEF, Liberty and timing reports of each revision, generated by `make handoff` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
