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

The placed count is therefore over the plan's 48,000 cells. The cells that can still be removed are the
buffers of the two wide buses: one write register for each bank row, and a read chain along the band in
place of the 8:1 tree. Neither is built yet.
