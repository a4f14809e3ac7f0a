First route
===========

The RTL of commit d0c2c82 (47,938 synthesized cells) went through the whole flow to GDS.

Repair cells at placement fell from 29,686 to 21,163 against the first placement: write bus 6,825, read
path 6,709, queues and grant loop 2,590, scan enable 1,045.

The router first left 52 violations, all at the register files' pins, where the macros' M4 rails end
24 nm from the pins and vias dropped onto those pins shorted to them. A V3 and V4 keep-out 0.1 um wide
along that edge removed them.

==========================  ========================================
figure                      value
==========================  ========================================
setup WNS, SS, extracted    +20.4 ps, TNS 0
hold, SS / FF               +30.8 ps / +9.6 ps
clk insertion, SS           240 to 280 ps, skew 40.2 ps with macros
clk_ctrl insertion, SS      176 to 178 ps, skew 1.8 ps
worst clock slew, SS        48.6 ps
router violations           0, antennas 0
placed cells                76,311 (14,284 flops, 4,084 hold buffers)
SLVT cells                  0
==========================  ========================================

Left open: 25 data pins between 90 and 102.5 ps of transition at SS, under the specification's 120 ps
but over the 90 ps that the B0 revision asks for, and the flow's own drop analysis read 3.2% on VDD,
against 2%, with its default feed model.
