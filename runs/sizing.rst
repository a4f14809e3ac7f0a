Sizing and the queue count
==========================

The first synthesis of the complete RTL (run synth-1, LVT and RVT at SS) gave 59,331 cells, 14,232 of
them registers, and 7,997 um2 of standard cells besides the 25,811 um2 of the 19 macros.

=============  ======  =====================================================
unit           cells   note
=============  ======  =====================================================
u_ingress      17,758  four residues, the rotator and the staging registers
u_queue (x8)   22,845  eight-entry shift FIFOs, 2,856 cells a queue
u_bank_pair     4,463  read-data registers after the 2:1 stage
u_dispatch      8,902
others          5,363  ordering, table, control, reset, top-level glue
=============  ======  =====================================================

The queues were far over the plan's 2,000 cells each. Each FIFO became a head register with a seven-entry
ring behind it, every entry behind its own clock gate, so that a pop selects only the head's input. The
next synthesis (run synth-2, commit d0c2c82) gave 47,938 cells, with 1,716 a queue.

Placement adds about 20,000 repair buffers and inverters at 8 queues (run route-1: 76,311 placed cells).
They sit on the 256-bit write bus that reaches all 16 banks (6,825 cells, 27 a bit), the read data that
converges on the dispatch register (6,709), the grant loop and the scan enable. Six queues would remove
about 5,000 synthesized cells and a quarter of those buffers, which still leaves the layout near 65,000
cells, and it would drop four banks from the 19 macros of the specification. The count stays at 8, so
the floorplan of the plan holds without a new derivation.

Measured size at RTL freeze
---------------------------

At RTL freeze (commit c3aaaa5) synthesis gives 55,723 cells and the routed layout of run route-2 holds
86,014 instances besides fill, decap and taps (sign-off's placement figure is 85,995). The estimate in
Bonito-AMU Specification, Size is corrected to these figures, and the first estimate of 48,000 stands
beside it as a record. Repair cells are named by their kind, and each was traced back through its
buffer chain to the register or macro that drives it:

=====================================  ======  ==============================================
cause                                  cells   traced to
=====================================  ======  ==============================================
write bus                               8,464  ingress write stage (5,911 timing, 2,553 slew)
read convergence                        5,558  bank pairs and their macros
scan enable                             1,769  the scan_en port buffer
other timing and slew repair            8,364  top-level glue 4,974, dispatch 1,791, queues 1,113
hold buffers                            4,511  mostly queues (2,303) and ingress (1,301)
clock tree                                993
port buffers                              677
=====================================  ======  ==============================================

The B0 margins were measured by laying the same netlist out to routing without them
(``make route HOLD_SLACK_MARGIN=0 SLEW_MARGIN=0``, run size-1). It placed 83,799 cells, 2,215 fewer:
609 hold buffers and about 1,700 timing repair buffers.

=====================  =========  =========
figure                 route-2    size-1
=====================  =========  =========
hold margin            10 ps      0
slew margin            25%        0
placed cells           86,014     83,799
hold buffers           4,511      3,902
timing repair          14,260     12,493
slew repair            9,895      10,431
=====================  =========  =========

The write bus and the read convergence are still the place to save cells: one write register for each
bank row, and a read chain along the band in place of the 8:1 tree. Neither is built, and the count is
not padded or cut to meet an estimate.
