Bonito-AMU Integration Notes
============================

One Bonito-AMU serves one 200 Gb/s port of the NIC, so the NIC top places two instances. The
block is a hard macro of about 336 by 210 um (core) in ASAP7, signed off at 1.0 GHz at SS. Its
ports and registers are specified in Bonito-AMU Interface.

Clocks
------

clk is the 1.0 GHz core clock. clk_ctrl is the 500 MHz control clock, divided from clk's source
at the NIC top so that it rises with every second rising edge of clk, and it enters the block on
its own pin. The block has no divider. The two clocks are related and every crossing between
them is a timed synchronous path.

The skew between the clk and clk_ctrl pins, as the top delivers them, must stay within 20 ps at
every corner, early or late in either direction. The block's constraints add 20 ps of
inter-clock uncertainty on every crossing in both directions, for setup and for hold, on top of
the 30 ps setup and 5 ps hold uncertainty of each clock. Insertion delay inside the block is at
most 350 ps on both clocks, which matches the transport and host neighbours.

In shift mode both clocks run at 100 MHz and clk_ctrl is driven like clk.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are asynchronous, active low, and synchronized inside the
block. ``rst_core_n`` must be held low for at least 16 clk cycles and ``rst_ctrl_n`` for at least
8 clk_ctrl cycles, with both clocks running.

``rst_core_n`` must also reset the transport's stream state toward the block and the host's
receive and credit state, from the same source and for at least the same time. A batch or a
packet cut by the core reset is lost on both sides, and the host restarts with no credits in
use. The control reset may be applied alone at any time, and the AXI4-Lite master must not
reuse an outstanding transaction across it.

After the core reset ends, the block sweeps its table and ordering state and reports
STATUS.CORE_READY after about 260 clk cycles. Handler entries and credit limits are written
after that point, because the limits are 0 and every entry is invalid until then.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 20 15

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Edge
   * - ``ing_*``
     - clk
     - 400
     - 450
     - west
   * - ``dsp_*`` and ``crd_*``
     - clk
     - 550
     - 500
     - east
   * - ``axil_*``
     - clk_ctrl
     - 800
     - 800
     - north
   * - ``scan_*``
     - shift clock
     - as the shift-mode constraints
     -
     - north
   * - clocks and resets
     -
     -
     -
     - south, middle

The delays are the external share of the cycle at the block's pins. Every output is driven from
a register, and the block assumes a BUFx4_ASAP7_75t_R driver on its inputs and a 5 fF load on
its outputs.

Pins and supplies
-----------------

Ingress pins are on the west edge between the bank rows and the dispatch and credit pins on the
east edge, on M4 and M6. AXI4-Lite and scan pins are on the north edge and the clocks and resets
at the middle of the south edge, on M5 and M7. Signal routing inside the block stops at M7.

The supply pins VDD and VSS are straps on M9. The chip grid must connect to them at least every
50 um along each strap, because the block's static IR drop of at most 2% per rail is judged with
feed points at that spacing. The chip grid's own drop down to those points is the chip's share.
The block draws about 104 mW in its SRAM macros and 40 to 60 mW of logic at TT (estimates from
typical-only SRAM models).

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Merged layout with the macros
   * - LEF
     - Abstract with pins and obstructions
   * - Liberty
     - Timing model per corner (SS and FF)
   * - Netlist
     - Verilog netlist after routing
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - Constraints per mode (func and shift)

Each revision (A0, and B0 with the ECO) is delivered with its own set, built by ``make`` from the
repository. B0's constraints are the same SDC read with ``REVISION`` set to B0, which gives 10 ps
of hold uncertainty (30 ps on the crossings) and a 90 ps data transition limit.
