# Bonito-AMU

The active-message unit (AMU) is the dispatch engine of one 200 Gb/s port of a PGAS NIC. It takes batches
of active messages from the transport receive layer on a 256-bit AXI4-Stream, splits them into messages,
looks up each handler, stages the message in one of eight queues and dispatches it to one of 16 host
cores on a second 256-bit AXI4-Stream, in order per source and within per-core credits. A 32-bit
AXI4-Lite port loads the handler table and the credit limits. The block is implemented flat in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) with 19 SRAM macros.

![Routed layout](doc/layout.png)

The routed A0 layout of route-10, drawn by `make layout-picture` (banks in face-to-face pairs along the north and south edges,
the handler table and the two state register files in the middle band, logic between them).

## Status

Release 1.0 holds two revisions of the block, A0 and B0 (Bonito-AMU Release 1.0 in doc/release_notes.rst).
B0 is A0's routed layout with the hold and transition ECO of the B0 stepping, made by `make b0`. Both
rebuild from the repository, and `make signoff` builds and judges both.

The figures below come from one `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
d299f1f with an empty build folder (run release-10, 99 minutes), recorded in runs/signoff.csv, unless the
run column names another. Release-10 rebuilt the layouts of release-9 byte for byte and gave the same
figures, with the latency rule of two bounds in the bench. Neither revision is signed off: each sign-off
run ends in SIGNOFF OPEN (A0: 28 checks pass; B0: 29 pass, its frozen check included), open only on the
crossing rate goal of signoff/pending.

Closed in this release: the clock-net transition on sign-off's parasitics (a repeater on the clock
trunk, runs/clock_slew.rst), the setup miss at the ingress port and the transition miss left by detailed
routing (runs/closure_a0.rst), the reset tests from random start states with every assertion on (in CI),
the AXI4-Lite master that drives address and data apart, the B0 ECO with its own limits
(runs/b0_eco.rst), and the mutants check (28 of 30), after bench checks of a beat waiting on the port
and of the write buffer's forced writes. The timing views' early outputs were traced to the top's
missing derate, and their tighter input checks to the router's timing of gate inputs on one net as
switching together (runs/handoff.rst). The four-context rate goal closed at 99.2 beats per 100 cycles
once a queue's FIFO entry is reserved by a message's last write instead of at its header's allocation
(runs/fifo_commit.rst, design review rows C1 to C6). The slot allocator now releases a cut-short
message's slot in the cycle of its drop, as the specification states, and its unit bench checks that
timing in CI (runs/unit_benches.rst, row D1). The AXI4-Lite pins moved west of the bank row and the
input buffers to their pins, and the timing views now agree with flat timing within 2.1 ps on every
port in both revisions and at every corner (runs/handoff.rst, row D2). Two latency cases added to the
bench after release-5 catch the two pacing mutants that survived in control logic (101 and 102), so
sign-off's mutants check now catches 20 of 20 there (runs bench-6 and release-7, runs/signoff_release.rst).
The specification now states the pacing's one exception for a beat waiting on the port (Ingress
pacing), and the latency run checks it at the exact edge in 240 further cases, so the weakness that no
bench run checked a waiting beat in a longer chain is closed (release-8). Behind a beat of two steps the
latency run checks the same exception in 672 more cases, 528 of them held to the third edge (release-9).
The latency rule now follows the requirements: 13 cycles for a message whose context is alone in
ingress and 15 among interleaved contexts (Bonito-AMU Specification, Pipeline and latency, design
review row L1). The bench judges contention at the ports and checks every message of the latency run
and of every run segment with a free dispatch side against its bound, and it prints
`contended_latency_cycles` beside the locked figure (13 and 13). The latency run also checks the
pacing's exception behind a beat of two steps while the finder stands still on a full descriptor FIFO
(400 cases, 240 at the exact edge), so that listed weakness is closed (release-10). The reset pins now
fall just after time zero in the bench, since 5 of 40 random start states had left the synchronizers
without a clearing edge and failed the control port's reset check.

Open item (signoff/pending, both revisions):

- One message a cycle for every message of at most 32 bytes reaches 83.4 per 100 cycles at worst
  (21-byte messages from four contexts in phase), against 99. A message of at most 32 bytes completes
  with its one write, the write stage and the ordering unit take one completion a cycle, and the pacing
  holds every message to 13 cycles. From one context the worst length runs at 97.6. The attempts, the
  cycle models and the probes are in runs/crossing_rate.rst. The latency rule now bounds interleaved
  contexts at 15 cycles and keeps 13 for a context alone (Bonito-AMU Specification, Pipeline and
  latency). A revised ingress that would use those cycles (a queue of beats, tail beats without a
  finder step, four pending write entries, more than one old message a context and a scheduled pacing)
  was specified, modelled and reviewed, and is not built (doc/ingress_revision.rst, design review rows
  V1 to V16). With 15 cycles its cycle model reaches 93.6, since a registered `ing_tready` must admit
  the costliest beat that can come, and with 16 cycles 99.0, with no margin. Probes of its costliest
  parts measured a die of 82,056 um2 against the limit of 80,000 and the port's path for two headers
  at -70 ps after the clock tree (runs/ingress_revision.rst).

Weaknesses found and listed:

- Two rules of the specification show at no port of the block, and sign-off's design check allows the
  bench no view inside the design (a probe bound to the bank macro models was rejected): the slot order
  after a reset, and the write buffer writing an entry of another queue on the wanted bank's number when
  stage A brings nothing. Both are checked by the unit benches at each module's own ports (`make unit`,
  in CI, runs/unit_benches.rst), but sign-off's mutants check runs the block bench only, so it still
  leaves mutants 9 and 29 alive.
- A0's flow repairs transitions toward B0's 90 ps, but three data nets of route-10 end at 90.6 to 97.7 ps
  after detailed routing, inside A0's 120 ps. The B0 ECO repairs them, and B0's worst is 88.7 ps.
- Useful skew moves a few ingress registers later in the clock tree. The latest port register lies 26.6 ps
  from the mean clock arrival at SS, against the 50 ps that sign-off allows.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| setup slack at SS, 30 ps uncertainty, 5% OCV | >= 0 | +16.1 ps | +16.1 ps | sign-off slack |
| hold slack at SS and FF (A0 5 ps, B0 10 ps uncertainty) | >= 0 | +29.9 / +6.5 ps | +29.6 / +4.6 ps | sign-off slack |
| clock insertion delay, SS, macro pins included | <= 350 ps | clk 309.7 ps, clk_ctrl 248.2 ps | clk 309.7 ps, clk_ctrl 248.2 ps | make check-clocks |
| clock skew, macro pins included | <= 80 ps | clk 39.5 ps, clk_ctrl 4.5 ps | clk 39.5 ps, clk_ctrl 4.5 ps | make check-clocks |
| clock-net transition, every pin, corner and mode, sign-off's parasitics | <= 60 ps | 49.9 ps | 49.9 ps | make check-clocks |
| port registers from the mean clock arrival | <= 50 ps | 26.6 ps | 26.6 ps | sign-off clocks |
| data-net transition (A0 120 ps, B0 90 ps) | see left | 97.7 ps | 88.7 ps | sign-off electrical |
| SLVT share of cells | <= 25% | 0% | 0% | make check-vt |
| static IR drop per rail, feed points every 50 um on M9 | <= 2% | VDD 0.99%, VSS 1.05% (estimate) | VDD 0.99%, VSS 1.05% (estimate) | sign-off ir |
| signal routing | up to M7 | up to M7, 0 router violations, DRC and LVS pass | up to M7, 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| die area (locked goal) | 74,000 to 80,000 um2 | 352.89 x 220.59 um = 77,844 um2 | same outline | sign-off goals |
| outline | 1.6:1, 48% at the floorplan | aspect 1.600, 48.05% at the floorplan, 51.8% placed | same outline | make check-floorplan (release-10 build, and CI on the final commit), sign-off placement |
| one-beat messages a cycle | >= 99 per 100 cycles | 100.0 | 100.0 | bench workload |
| beats a cycle, long messages | >= 99 per 100 cycles | 100.0 | 100.0 | bench workload |
| every message of 8 to 32 bytes, one and four contexts | >= 99 per 100 cycles | 83.4 (open) | 83.4 (open) | bench workload |
| four contexts into the queue being read | >= 99 beats per 100 cycles | 99.2 | 99.2 | bench four_contexts |
| latency, last ingress beat to first dispatch beat, context alone in ingress | <= 13 cycles | 13 | 13 | bench latency (`latency_cycles`) |
| latency among interleaved contexts (specification, not locked) | <= 15 cycles | 13 | 13 | bench latency (`contended_latency_cycles`) |
| mutants caught, all / control logic | >= 85% / >= 70% | 93.3% / 100% | 93.3% / 100% | sign-off mutants (release-5 had 93.3% / 90%) |
| line and branch coverage | >= 90% | 99.6% / 99.4% | 99.6% / 99.4% | sign-off coverage |
| power, workload at TT | reported | 203.3 mW | 203.3 mW | sign-off power |
| cells: first estimate, corrected estimate, measured | 48,000 / 86,000 placed | 59,126 synthesized, 87,574 placed | 59,126 synthesized, 87,580 placed | sign-off size, placement |
| B0: instances added or moved against A0 | <= 3% |  | 0.01% (6 added, 4 moved, 13 resized, of A0's 87,593 instances) | make check-eco |
| B0: hold buffers, share of standard-cell area | <= 10% | 2.68% | 2.68%, one added (0.00%) | make check-eco |
| B0: flops, macros, pins, grid and clock tree | unchanged |  | unchanged (16,119 flops) | make check-eco, sign-off frozen |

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
| `python3 scripts/ingress_model.py` | the cycle model of the revised ingress on the bench's crossing sweep (options for each rule; not part of CI) |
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
