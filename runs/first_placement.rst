First placement
===============

The netlist of run synth-1 was placed on the planned floorplan (die 349.5 x 218.4 um, 48.1% utilization
at the floorplan, 51.4% after placement) and taken through the clock tree.

Timing met on every functional path at placement (+25.8 ps at SS). Every miss, before and after the tree,
was a path from scan_en to a scan-enable pin, which the flow's constraints gave a 500 ps input delay:

::

    placed, ideal clocks     setup WNS +19.9 ps   hold (FF) -2.2 ps
    after tree and repair    setup WNS  -5.6 ps   TNS -32.9 ps   hold (FF) +9.7 ps

Repair at placement added 29,686 cells, 88,900 cells in all after the tree. They were counted by the
net they serve: read path 9,273, write bus 9,321, grant loop about 3,900 and scan enable 2,887.

Fixes for the next run: the flow's constraints give scan_en the whole cycle, because sign-off holds it at
0 in func and times it at 10 ns in shift; the early buffers of timing-driven placement are not kept and
setup is repaired once after placement; the clock wires take M5's resistance, and the clock roots sit
beside their pins. The descriptor FIFOs were rebuilt at the same time (see the sizing record).
