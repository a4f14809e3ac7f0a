# Bonito-AMU

The active-message unit (AMU) is the dispatch engine of one 200 Gb/s port of a PGAS NIC. It takes batches
of active messages from the transport receive layer on a 256-bit AXI4-Stream, splits them into messages,
looks up each handler, stages the message in one of eight queues and dispatches it to one of 16 host
cores on a second 256-bit AXI4-Stream, in order per source and within per-core credits. A 32-bit
AXI4-Lite port loads the handler table and the credit limits. The block is implemented flat in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) with 19 SRAM macros.

![Routed layout](doc/layout.png)

The routed A0 layout of route-14, drawn by `make layout-picture` (banks in face-to-face pairs along the north and south edges,
the handler table and the two state register files in the middle band, logic between them).

## Status

Release 1.2 holds two revisions of the block, A0 and B0 (Bonito-AMU Release 1.2 in doc/release_notes.rst).
B0 is A0's routed layout with the hold and transition ECO of the B0 stepping, made by `make b0`. Both
rebuild from the repository, and `make signoff` builds and judges both. Releases 1.1 and 1.0 stay
buildable from their commits f1f1a31 and d299f1f.

The figures below come from one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
5ec16a4 with an empty build folder (run release-12, 135 minutes), recorded in runs/signoff.csv,
unless the run column names another. Release-12 rebuilt the layout of route-14 byte for byte. Neither
revision is signed off: each sign-off run ends in SIGNOFF OPEN (A0: 28 checks pass; B0: 29 pass,
its frozen check included), open only on the crossing rate goal of signoff/pending.
Later commits change documents and records, and two checks of the bench: the reset check now holds the
AXI4-Lite readies low from clk_ctrl edge 3 in every run (runs/dispatch_grant.rst), and `+test=drops`
now cuts more messages of each queue than it has slots and then needs whole messages of that queue
dispatched, which fails on RTL whose cut messages keep their slots (runs/cut_messages.rst). The
design, the layout and every figure below are those of 5ec16a4.

Changed in this release (runs/dispatch_grant.rst, design review rows G1 to G3):

- Dispatch grants in any cycle in which the read engine has one beat left, beat 0 included. A grant
  whose first read met the announced write used to leave the next cycle without a grant, which cost
  one-beat traffic of mixed lengths from two or four contexts about 5% of its rate (95.0 messages per
  100 cycles in the bench's one-beat mix, contended messages up to 59 cycles). The mix now reads 98.8
  at worst and 25 cycles, and the four-context beat rate rose from 99.2 to 99.8.
- The AXI4-Lite readies are low from clk_ctrl edge 3 of a control reset, as the core side's readies
  are from clk edge 3; a request presented at edge 3 used to be taken and never answered.
- The hand-off views give `clk` and `clk_ctrl` the 60 ps clock-net limit in every corner of both
  revisions, where they carried the data limit, and `make handoff` and `make handoff-check` fail on
  any other.
- The documents give each reset edge, response bound and ready edge as a number, the contended bound
  as 34 + `NUM_QUEUES` cycles, the uncontended rule behind dropped messages of earlier beats, and the
  crossing rate's window.
- The layout is new (route-14): die 354.618 x 221.670 um (78,608 um2), within the locked goal of
  74,000 to 86,000 um2. No ECO script or metal patch of an earlier layout is left unused: every script
  in flow/ runs in the build of route-14.

Open item (signoff/pending, both revisions):

- One message a cycle for every message of at most 32 bytes reaches 97.4 per 100 cycles at worst (9
  argument bytes from one context, 18 from four contexts), against 99, and the one-beat mix of
  `+test=four_contexts` (0 to 24 argument bytes at random) 98.8. Every length whose batches end in a
  tail beat runs at 97.4 to 98.2, because a tail beat costs a finder step, and every other length and
  mix at 99.2 or more; the cycle model of the built ingress gives 97.2 (runs/crossing_rate.rst). A
  tail path that passes two tail beats at each load into tail registers was modelled at 99.0 and built
  on a scratch branch at 98.8 before the dispatch mend. Its area probe (82,743 um2 in the form that
  placement needs) now fits the goal of 74,000 to 86,000 um2, but it is not built in this release
  (runs/ingress_revision.rst, design review row X1).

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
- The bench counts a dropped message as dispatched at once, also when it ends in an earlier beat,
  while the specification counts it 24 cycles after its last beat. The bench is stricter there, and
  no case sends a lone message straight behind dropped messages of an earlier beat, which would take
  15 cycles (Bonito-AMU Specification, Pipeline and latency).
- The hand-off views give the clock pins 60 ps, and with 60 ps at a pin the wire to its root buffer
  gives that buffer up to 62.2 ps (`clkbuf_0_clk_ctrl`, FF; 61.4 ps on `clkbuf_0_clk`), over the
  clock-net limit, while `make check-clocks` drives the pins as the constraints do (BUFx4_ASAP7_75t_R,
  21 to 26 ps at the pins). Integration Notes, Clocks gives the figures (run handoff-9).

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| setup slack at SS, 30 ps uncertainty, 5% OCV | >= 0 | +34.0 ps | +34.0 ps | sign-off slack |
| hold slack at SS and FF (A0 5 ps, B0 10 ps uncertainty) | >= 0 | +36.2 / +8.8 ps | +31.2 / +3.8 ps | sign-off slack |
| clock insertion delay, SS, macro pins included | <= 350 ps | clk 317.2 ps, clk_ctrl 310.1 ps | clk 317.2 ps, clk_ctrl 310.1 ps | make check-clocks |
| clock skew, macro pins included | <= 80 ps | clk 31.9 ps, clk_ctrl 51.2 ps | clk 31.9 ps, clk_ctrl 51.2 ps | make check-clocks |
| clock-net transition, every pin, corner and mode, sign-off's parasitics | <= 60 ps | 46.6 ps | 46.6 ps | make check-clocks |
| port registers from the mean clock arrival | <= 50 ps | 13.8 ps | 13.8 ps | sign-off clocks |
| data-net transition (A0 120 ps, B0 90 ps) | see left | 92.4 ps | 89.97 ps | sign-off electrical |
| SLVT share of cells | <= 25% | 0% | 0% | make check-vt |
| static IR drop per rail, feed points every 50 um on M9 | <= 2% | VDD 1.22%, VSS 1.29% | VDD 1.22%, VSS 1.29% | sign-off ir |
| signal routing | up to M7 | up to M7, 0 router violations, DRC and LVS pass | up to M7, 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| die area (locked goal) | 74,000 to 86,000 um2 | 354.618 x 221.670 um = 78,608 um2 | same outline | sign-off goals |
| outline | 1.6:1, 48% at the floorplan | aspect 1.600, 47.96% at the floorplan, 51.9% placed | same outline | make check-floorplan (route-14), sign-off placement |
| one-beat messages a cycle | >= 99 per 100 cycles | 100.0 | 100.0 | bench workload |
| beats a cycle, long messages | >= 99 per 100 cycles | 100.0 | 100.0 | bench workload |
| every message of 8 to 32 bytes, one and four contexts, 500 cycles from 64 after the first message | >= 99 per 100 cycles | 97.4 (open) | 97.4 (open) | bench workload |
| one-beat messages of 0 to 24 argument bytes at random, one, two and four contexts, in and out | >= 99 per 100 cycles | 98.8 (same open item) | 98.8 (same open item) | bench four_contexts (`one_beat_mix_msg_rate_pct`) |
| four contexts into the queue being read | >= 99 beats per 100 cycles | 99.8 | 99.8 | bench four_contexts |
| latency without contention, judged at the ports | <= 13 cycles | 11 | 11 | bench latency (`latency_cycles`) |
| latency with contention, one-beat traffic, no wait in force (specification, not locked) | <= 34 + `NUM_QUEUES` = 42 cycles | 22 (latency run), 25 (one-beat mix) | 22, 25 | bench latency and four_contexts (`contended_latency_cycles`, `one_beat_mix_contended_latency_cycles`) |
| mutants caught, all / control logic | >= 85% / >= 70% | 93.3% / 100% | 93.3% / 100% | sign-off mutants |
| line and branch coverage | >= 90% | 99.5% / 99.5% | 99.5% / 99.5% | sign-off coverage |
| power, workload at TT | reported | 205.8 mW | 205.8 mW | sign-off power |
| cells: first estimate, corrected estimate, measured | 48,000 / 86,000 placed | 59,568 synthesized, 89,478 placed | 59,568 synthesized, 89,479 placed | sign-off size, placement |
| B0: instances added or moved against A0 | <= 3% |  | 0.00% (1 added, 1 moved, 2 resized) | make check-eco |
| B0: hold buffers, share of standard-cell area | <= 10% | 3.66% | 3.66%, none added | make check-eco |
| B0: flops, macros, pins, grid and clock tree | unchanged |  | unchanged (17,315 flops) | make check-eco, sign-off frozen |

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
| `make handoff-check VIEWS='handoff/A0/amu_*.lib'` | the clock pins' max_transition in the given views (by default the last build's) against the 60 ps clock-net limit; with `SDC=FILE MODE=func CORNER=SS`, one stand-alone constraint file against the build's timing |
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
