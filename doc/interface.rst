Bonito-AMU Interface
====================

The block has an AXI4-Stream slave for message batches from the transport receive layer, an
AXI4-Stream master toward the host cores, a credit return port from the host side, an AXI4-Lite
slave for configuration, and scan. Every output comes from a register, and every ready input
reaches only the control of a skid buffer. ``NUM_QUEUES`` is 8 (legal 6 to 10). There are 16
cores.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 ns
   * - ``clk_ctrl``
     - in
     - 1
     -
     - Control clock, 2.0 ns, rising with every second rising edge of clk
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - async
     - Control domain reset, active low
   * - ``ing_tdata``
     - in
     - 256
     - clk
     - Batch bytes, byte n at bits 8n + 7 to 8n
   * - ``ing_tkeep``
     - in
     - 32
     - clk
     - All ones except on a batch's last beat, where it is contiguous from byte 0. A last beat may
       hold no byte, and then ends the batch.
   * - ``ing_tid``
     - in
     - 2
     - clk
     - Batch context
   * - ``ing_tlast``
     - in
     - 1
     - clk
     - Last beat of a batch
   * - ``ing_tvalid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``ing_tready``
     - out
     - 1
     - clk
     - Beat accepted when high with ``ing_tvalid``
   * - ``dsp_tdata``
     - out
     - 256
     - clk
     - Message bytes in stored layout, descriptor in bytes 0 to 7 of the first beat
   * - ``dsp_tkeep``
     - out
     - 32
     - clk
     - All ones except on a message's last beat, where it is contiguous from byte 0
   * - ``dsp_tdest``
     - out
     - 4
     - clk
     - Core
   * - ``dsp_tlast``
     - out
     - 1
     - clk
     - Last beat of a message
   * - ``dsp_tvalid``
     - out
     - 1
     - clk
     - Beat valid
   * - ``dsp_tready``
     - in
     - 1
     - clk
     - Host takes the beat
   * - ``crd_valid``
     - in
     - 1
     - clk
     - Credit return valid
   * - ``crd_ready``
     - out
     - 1
     - clk
     - High whenever the core domain is out of reset
   * - ``crd_core``
     - in
     - 4
     - clk
     - Core whose credits return
   * - ``crd_count``
     - in
     - 4
     - clk
     - Credits returned, 0 to 15
   * - ``axil_awaddr``
     - in
     - 12
     - clk_ctrl
     - Write byte address
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - clk_ctrl
     - Write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - clk_ctrl
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - clk_ctrl
     - Write strobes, must be all ones
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - clk_ctrl
     - Write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - clk_ctrl
     - Write response
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - clk_ctrl
     - Write response handshake
   * - ``axil_araddr``
     - in
     - 12
     - clk_ctrl
     - Read byte address
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - clk_ctrl
     - Read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - clk_ctrl
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - clk_ctrl
     - Read response
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - clk_ctrl
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in function mode, test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Port timing
~~~~~~~~~~~

Budgets are the external delay at the port, in function mode.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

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
   * - ``dsp_*``
     - clk
     - 550
     - 500
     - east
   * - ``crd_*``
     - clk
     - 550
     - 500
     - east
   * - ``axil_*``
     - clk_ctrl
     - 800
     - 800
     - north

Host-side inputs (``dsp_tready`` and ``crd_*``) take the credit-return budget. The reset pins are
bounded by a maximum delay to their synchronizers, and the scan ports are timed in shift mode.

Formats
-------

Batch and header
~~~~~~~~~~~~~~~~

A batch holds messages packed back to back at byte granularity, little-endian. A message is an
8-byte header followed by L argument bytes. With h the 64-bit header word:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - handler
     - Handler ID, index into the table
   * - 15:8
     - length
     - L, argument bytes, 0 to 248 legal
   * - 24:16
     - source
     - Source, 0 to 511
   * - 31:25
     - reserved
     - Must be 0
   * - 63:32
     - ignored
     - Not checked, overwritten at dispatch

Beats of the four contexts interleave in any order. A batch ends with ``ing_tlast`` exactly at
the end of a message, and ``ing_tkeep`` of its last beat gives the bytes it holds. A message
never spans two batches.

Drops
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Counter
     - Cause
     - Dropped
   * - ERR_LENGTH
     - L over 248
     - The message and the rest of its batch
   * - ERR_SOURCE
     - A reserved bit set
     - The message (its L bytes are skipped)
   * - ERR_HANDLER
     - Table entry with valid 0, or queue of ``NUM_QUEUES`` or above
     - The message
   * - ERR_TRUNCATED
     - The batch ends before the message does, including a partial header. A message dropped for
       its length, source or handler is not counted again in ERR_TRUNCATED.
     - The message
   * - ERR_CREDIT
     - A credit return above the core's count in use
     - Nothing (the count becomes 0)

When several causes apply to one header, only the first of length, source and handler counts.
A dropped message takes no sequence number and is never dispatched.

Descriptor and dispatch
~~~~~~~~~~~~~~~~~~~~~~~

Each message leaves as one packet. Its beats are the message's bytes as they arrived, with bytes
0 to 7 of the first beat replaced by the descriptor d:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 22:0
     - Handler address from the table
   * - 31:23
     - Source
   * - 39:32
     - Length L
   * - 55:40
     - Sequence number
   * - 63:56
     - Handler ID

``dsp_tdest`` carries the core for every beat of the packet. A message of L argument bytes has
n = ceil((8 + L) / 32) beats, ``dsp_tlast`` is on beat n - 1, and ``dsp_tkeep`` on that beat has
((8 + L - 1) mod 32) + 1 bytes. Bytes outside ``dsp_tkeep`` are unspecified.

Sequence numbers are 16 bits per source, start at 0 after a core reset and are given in the
order in which messages complete (their last byte taken from ingress). For every source the
packets leave in sequence-number order, with no gap and no repeat (modulo 65,536).

Handler table entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - Valid
   * - 30:27
     - Queue, valid below ``NUM_QUEUES``
   * - 26:23
     - Core
   * - 22:0
     - Handler address

Registers
---------

The AXI4-Lite address is a 12-bit byte address, and data are 32 bits. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - STATUS
     - RO
     - [0] CORE_READY (core out of reset and both sweeps done), [1] CORE_RESET (core domain
       held in reset)
   * - 0x004
     - CONFIG
     - RO
     - [3:0] ``NUM_QUEUES``
   * - 0x010
     - ERR_LENGTH
     - RW
     - [15:0] saturating count, any write clears it
   * - 0x014
     - ERR_SOURCE
     - RW
     - As ERR_LENGTH
   * - 0x018
     - ERR_HANDLER
     - RW
     - As ERR_LENGTH
   * - 0x01C
     - ERR_TRUNCATED
     - RW
     - As ERR_LENGTH
   * - 0x020
     - ERR_CREDIT
     - RW
     - As ERR_LENGTH
   * - 0x100 + 4c
     - CREDIT_LIMIT[c], c = 0 to 15
     - RW
     - [7:0] limit, 0 after a core reset
   * - 0x140 + 4c
     - CREDIT_IN_USE[c], c = 0 to 15
     - RO
     - [7:0] count in use
   * - 0x400 + 4h
     - TABLE[h], h = 0 to 255
     - RW
     - Handler table entry

Responses are OKAY (0), SLVERR (2) and DECERR (3). The first row that applies gives the
response:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Request
     - Response
     - Effect
   * - Unmapped address, or address bits 1:0 not zero
     - DECERR
     - None
   * - Write to a read-only register
     - SLVERR
     - None
   * - Write with ``axil_wstrb`` not all ones
     - SLVERR
     - None
   * - TABLE write with valid 1 and queue at or above ``NUM_QUEUES``
     - SLVERR
     - None
   * - Any register but STATUS and CONFIG, taken while CORE_READY is 0
     - SLVERR at once
     - None
   * - Request cut short by a core reset
     - SLVERR
     - A cut write may or may not have been performed, and the reset clears it
   * - Any other
     - OKAY
     - Performed

The ready outputs are registers. ``axil_awready`` and ``axil_wready`` are high while the write
channel is idle and its own transfer has not been taken. The address and the data are each taken at
a clk_ctrl edge at which the ready and the valid are both high, in either order or together, and the
write goes ahead once both are held. ``axil_arready`` is high while the read channel is idle, and a
read is taken with ``axil_arvalid`` at the same edge. A ready falls at the edge that takes its
transfer and is high again from the second edge after the one that takes the response. Nothing is
taken from a valid that falls before an edge at which ready is high, so a master that drops valid in
its own reset leaves no request behind. One read and one write may be outstanding.

Every request is answered within 11 clk_ctrl cycles of the edge that takes it, whatever the traffic
and the credits do, because the handler table takes the macro in a cycle in which ingress launches no
lookup. The response is valid at the second clk_ctrl edge after that edge for a request that the slave
answers alone: STATUS, CONFIG and the first five rows of the table above, which is what SLVERR at once
means. A request performed in the core domain is answered at the fourth edge for an error counter or a
credit register and at the sixth for a table entry, or later when it waits for a core-domain access of
the other direction, which a read taken at the same edge as a write gets first: up to three edges
behind an error counter or a credit register and up to five behind a table entry, since a held
request passes to the core domain at the edge at which the response ahead of it is valid.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Table write and a lookup of the same handler
     - They never share a cycle. A message whose header was found before the write's cycle uses
       the old entry (also while it is stalled), and one found after uses the new entry.
   * - Credit return and a grant for the same core
     - A return is applied in the cycle after the port takes it, together with any grant of
       that cycle, so in-use becomes in-use + 1 - count. If count exceeds in-use + 1, ERR_CREDIT
       counts and in-use becomes 0.
   * - Credit limit write and a grant for the same core
     - A grant uses the limit of the cycle before it, so a new limit applies to grants from the
       second cycle after it is written.
   * - Release broadcast and an enqueue of the same source
     - No loss in any cycle: the descriptor is ready exactly when its sequence number equals
       the source's release number after the grant.
   * - Two control accesses to one register
     - Accesses of one direction are serialised. If a read and a write of one register are both
       pending, the order is free, and the read returns the value before or after the write.
   * - Error event and a clearing write of its counter in one cycle
     - The order is free, and the counter reads 0 or 1 afterwards.
   * - Read and write of one bank in one cycle
     - Never presented. The write goes ahead, and the dispatcher reads the next beat of its
       message from the other bank instead and restores the order before the port, so the
       packet is unchanged.

Resets
------

Both clocks run during reset. Each reset passes a two-flop synchronizer on its own clock, then a
central register and one register in each unit. Edges after a reset pin falls are counted on the
clock of the reset's own domain, and edge 1 is the first edge that samples the pin low.
``ing_tready``, ``crd_ready`` and ``dsp_tvalid`` are low from clk edge 3 of a core reset, and
``axil_awready``, ``axil_wready`` and ``axil_arready`` from clk_ctrl edge 3 of a control reset. A
transfer taken at an earlier edge is lost with the reset. ``ing_tready`` stays low until both
clearing sweeps have ended.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - During the reset
     - After it ends
   * - ``rst_core_n`` alone
     - From clk edge 3 no port of the core domain takes a transfer. A packet in progress on
       ``dsp_*`` ends without ``dsp_tlast``. The slave answers core resources with SLVERR and
       STATUS shows CORE_RESET, which reads 0 from clk edge 5 after the release.
     - The sweeps clear the register files (128 cycles) and the table (256 cycles). Credit
       limits and counts, counters, queues and sequence numbers are 0.
   * - ``rst_ctrl_n`` alone
     - From clk_ctrl edge 3 the slave takes no request. A request that has passed to the core
       domain and is not yet performed is cancelled.
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` stay low until the core side is
       idle. Core traffic, table, limits and counters are untouched.
   * - Both
     - As each alone
     - As each alone

Minimum length
~~~~~~~~~~~~~~

The core reset must reach every unit, clear it and end every handshake in flight with the
control domain. Counted in clk cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - clk cycles
   * - Two-flop synchronizer
     - 2
   * - Central register and unit register
     - 2
   * - Edge that clears every unit
     - 1
   * - Core reset seen by the next clk_ctrl edge and its register
     - up to 4
   * - A request or response in the crossing completes toward the slave (two clk_ctrl cycles)
     - 4
   * - Total
     - 15

``rst_core_n`` must be held low for at least 16 clk cycles, which keeps one cycle over the
total.

The control reset must reach the slave, clear it and cancel a request on the core side. Counted
in clk_ctrl cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - clk_ctrl cycles
   * - Two-flop synchronizer
     - 2
   * - Central register and unit register
     - 2
   * - Edge that clears the slave
     - 1
   * - Cancel crosses to clk and the core side drops its request
     - 1
   * - A table access that has started ends, and the core side reports idle
     - 2
   * - Total
     - 8

``rst_ctrl_n`` must be held low for at least 8 clk_ctrl cycles.

The first edge after a release at which each ready output is high is given in Bonito-AMU
Specification, Clocks, resets and modes. STATUS.CORE_READY is 1 from clk edge 262, the edge at which
``ing_tready`` rises, and a core request taken from that edge on is performed.

Core reset and its neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` is also the reset of the transport's stream state toward the block and of the
host's receive and credit state. The transport must discard any batch that it had started and
begin the next batch with a header. The host must drop any packet that it had received without
``dsp_tlast`` and set its credits to 0 for every core, since the block's counts in use are 0
after the reset. Neither side may rely on a transfer that was cut by the reset.
