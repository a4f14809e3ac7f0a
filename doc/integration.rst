Bonito-AMU Integration Notes
============================

One Bonito-AMU serves one 200 Gb/s port of the NIC, so the NIC top places two instances. The block is
a hard macro of 354.618 by 221.670 um in ASAP7, timed at 1.0 GHz at SS, with 19 SRAM macros inside.
Its ports and registers are specified in Bonito-AMU Interface. It is delivered in two revisions, A0
and the B0 hold and transition ECO, each with its own set of views built by ``make handoff``.

Outline and pins
----------------

The abstract (``amu.lef``) closes every metal layer from M1 to M9 over the whole outline, because the
block routes signals up to M7 and its power grid uses M8 and M9. The top routes nothing across the
block and reaches it only at its pins. Signal pins sit on the outline edge, grouped by interface:

.. list-table::
   :header-rows: 1
   :widths: 10 34 18 38

   * - Edge
     - Ports
     - Layers
     - Position along the edge (um)
   * - west
     - ``ing_*`` (293 pins)
     - M4 and M6
     - 69.9 to 130.1 from the south
   * - east
     - ``dsp_*`` (295 pins), ``crd_*`` (10 pins)
     - M4 and M6
     - ``dsp_*`` 56.4 to 110.7, ``crd_*`` 135.1 to 155.2 from the south
   * - north
     - ``axil_*`` (106 pins), ``scan_*`` (33 pins)
     - M5 and M7
     - ``axil_*`` 29.1 to 36.4, ``scan_*`` 36.5 to 347.5 from the west
   * - south
     - ``clk``, ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``
     - M5
     - 172.3 to 172.6 from the west

The positions are the pin centers of the A0 abstract of layout route-14 (``handoff/A0/amu.lef``, run
handoff-9). The ``axil_*`` pins lie west of the north bank row, which starts 38.5 um from the west
edge, where rows below the pins let each input buffer stand next to its pin. The B0 abstract, of the B0
ECO on route-14, is the same apart from its first line, because B0 keeps the pins, the macros, the
power grid and the clock tree of A0, which its sign-off holds frozen.

Clocks
------

clk is the 1.0 GHz core clock. clk_ctrl is the 500 MHz control clock, divided from clk's source at
the NIC top so that it rises with every second rising edge of clk. It enters the block on its own pin,
and the block has no divider. The two clocks are related and every crossing between them is a timed
synchronous path. The top must deliver clk and clk_ctrl with at most 60 ps of transition at the
block's pins.

The offset between the clk and clk_ctrl pins, as the top delivers them, must stay within 20 ps at
every corner, early or late in either direction. The block's constraints carry it as 20 ps of
inter-clock uncertainty on every crossing, on top of each clock's own uncertainty, so they give 50 ps
for setup between the clocks in both revisions, and 25 ps for hold in A0 and 30 ps in B0. The worst
crossing paths in each direction have these slacks in function mode, from the hand-off timing
reports of route-14 (A0) and of the B0 ECO on route-14 (B0), run handoff-9:

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Revision
     - Corner
     - clk to clk_ctrl, setup (ps)
     - clk to clk_ctrl, hold (ps)
     - clk_ctrl to clk, setup (ps)
     - clk_ctrl to clk, hold (ps)
   * - A0
     - SS
     - 292.8
     - 82.6
     - 362.6
     - 126.6
   * - A0
     - FF
     - 624.6
     - 27.6
     - 656.0
     - 38.4
   * - B0
     - SS
     - 292.8
     - 77.6
     - 362.6
     - 121.6
   * - B0
     - FF
     - 624.6
     - 22.6
     - 656.0
     - 33.4

Insertion delay is measured from the clock pin to every register and macro clock pin, with the tree's
own delays (no on-chip-variation derate). Skew is the spread of those arrivals. Port budgets count from
the mean arrival at the registers of the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 22 22 22

   * - Revision
     - Clock
     - Corner
     - Insertion, least to most (ps)
     - Skew (ps)
     - Mean register arrival (ps)
   * - A0
     - clk
     - SS
     - 273.5 to 317.2
     - 43.7
     - 294.4
   * - A0
     - clk_ctrl
     - SS
     - 249.2 to 310.1
     - 61.0
     - 257.2
   * - A0
     - clk
     - FF
     - 167.7 to 195.0
     - 27.2
     - 180.9
   * - A0
     - clk_ctrl
     - FF
     - 155.4 to 189.7
     - 34.3
     - 160.5
   * - B0
     - clk
     - SS
     - 273.5 to 317.2
     - 43.7
     - 294.4
   * - B0
     - clk_ctrl
     - SS
     - 249.2 to 310.1
     - 61.0
     - 257.2
   * - B0
     - clk
     - FF
     - 167.7 to 195.0
     - 27.2
     - 180.9
   * - B0
     - clk_ctrl
     - FF
     - 155.4 to 189.7
     - 34.3
     - 160.5

The figures come from ``make handoff`` (``timing_SS.rpt`` and ``timing_FF.rpt``, rising edges, run
handoff-9) on layout route-14 for A0 and on the B0 ECO on route-14 for B0, each with sign-off's
parasitics of that layout. The same reports give the figures with the derates, which the timing views
carry as their clock tree paths. The ECO leaves the tree unchanged, and the cells that it adds, resizes
and moves load no clock net, so the two revisions give the same insertion, skew and mean arrival, with
the derates as well. The latest clk pin is a descriptor FIFO register of queue 5 at SS and a bank's
clock pin at FF, and the latest clk_ctrl pin is the control reset's synchronizer.

The least insertion is an early arrival, so the skew in this table is larger than the one that ``make
check-clocks`` reports from late arrivals against the 80 ps limit. ``make check-clocks`` with
sign-off's parasitics passes at every corner and mode on route-14 and on its B0 ECO, which give the
same figures (run handoff-9), with every clock-tree pin within the 60 ps transition limit:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Worst clock-net transition (ps)
   * - clk
     - SS
     - 317.2
     - 31.9
     - 46.6
   * - clk_ctrl
     - SS
     - 310.1
     - 51.2
     - 32.7
   * - clk
     - FF
     - 195.0
     - 21.5
     - 36.0
   * - clk_ctrl
     - FF
     - 189.7
     - 28.4
     - 21.8

The wire from each clock pin to the root buffer of its tree adds to the transition that the top
delivers. With a 60 ps transition at both pins and sign-off's parasitics of route-14 (run handoff-9),
the root buffers (``clkbuf_0_clk`` and ``clkbuf_0_clk_ctrl``) see 61.3 and 61.9 ps at SS, 61.3 and
62.0 ps at TT, and 61.4 and 62.2 ps at FF, the same in both revisions. A top that uses the whole 60 ps
therefore leaves the first pin of each tree up to 2.2 ps over the clock-net limit. ``make
check-clocks`` drives the pins with the BUFx4_ASAP7_75t_R that the constraints assume, which gives
20.9 ps at the clk pin and 25.5 ps at the clk_ctrl pin at SS, so it does not judge that case.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are asynchronous, active low, and synchronized inside the block, each
on its own clock. Both clocks must run during a reset. The pins are bounded by a maximum delay of
500 ps to their synchronizers and have no hold relation to either clock.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Least length
     - Alone
   * - ``rst_core_n``
     - 16 clk cycles
     - Clears the queues, ordering state, credit counts and limits, error counters and the handler
       table. The AXI4-Lite slave keeps serving STATUS and answers core resources with SLVERR. After
       the release the block sweeps its table and ordering state, and STATUS.CORE_READY is 1 from
       clk edge 262 (Bonito-AMU Interface, Resets).
   * - ``rst_ctrl_n``
     - 8 clk_ctrl cycles
     - Clears the AXI4-Lite slave only and cancels a request that has not been performed. Core
       traffic, table, limits and counters are untouched.

``rst_core_n`` must also reset the transport's stream state toward the block and the host's receive
and credit state, from the same source and for at least the same time. A batch or a packet cut by the
core reset is lost on both sides, and the host restarts with no credits in use. The control reset may
be applied alone at any time, and the AXI4-Lite master must not reuse an outstanding transaction
across it. Handler entries and credit limits are written after STATUS.CORE_READY is set, because
until then the limits are 0 and every entry is invalid.

Latency
-------

A message reaches the dispatch port at most 13 cycles after its last ingress beat is accepted when it
meets no contention, as seen at the ports (Bonito-AMU Specification, Pipeline and latency): every
earlier message has been dispatched before its first beat is accepted, no other beat is accepted until
its first dispatch beat, and its core has a credit and ``dsp_tready`` is high. A dropped message counts
as dispatched at once when it shares that first beat, and otherwise 24 cycles after its last beat is
accepted, or after the last dispatch beat of an earlier message if that comes later. A transport that
needs that bound for a message sends it alone.

Every other message is contended. In traffic of one-beat messages it is bounded at 34 + ``NUM_QUEUES``
cycles, 42 at the eight queues of this block, while ``dsp_tready`` stays high, no core reaches its
credit limit, no queue holds eight messages not yet dispatched and the handler table is not written or
read over AXI4-Lite, from the first beat of the oldest message not yet dispatched when the message's
first beat is accepted until its first dispatch beat. Packets of several beats of other queues, waits
for a credit or for ``dsp_tready``, and a message that waits in allocation for a full descriptor FIFO
or a free slot have no bound. Such a wait stops all four contexts behind the message, because ingress
keeps stream order.

Port budgets
------------

A budget is the external share of the cycle at the block's pins in function mode, as an input or
output delay counted from the mean register arrival of its clock. The block assumes a
BUFx4_ASAP7_75t_R driving each input and a 5 fF load on each output, and every output is driven from
a register.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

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
   * - ``scan_in``, ``scan_out``
     - clk
     - 500
     - 500
     - north
   * - every port, shift mode
     - clk or clk_ctrl at 10 ns
     - 3000
     - 3000
     -

Host-side inputs (``dsp_tready`` and ``crd_*``) take the credit-return budget. The least input and
output delay is 0 for every port, so the top must deliver no input earlier than the launching clock
edge at the mean register arrival. The timing reports list, for each port bus at SS and FF, the
budget, the latest arrival at an output pin or the latest arrival that an input pin accepts, and the
setup and hold slack. At SS ``ing_tvalid`` keeps the least setup margin (42.5 ps in A0 on route-14
and in B0 on its ECO), ahead of ``dsp_tready`` (85.6 ps), ``crd_core`` (111.0 ps) and ``crd_valid``
(111.8 ps). At FF the AXI4-Lite inputs keep the least hold margin, the read and write addresses in
both revisions (``axil_awaddr`` 8.8 ps and ``axil_araddr`` 10.0 ps in A0, 3.8 and 5.0 ps in B0 with
its 10 ps of uncertainty). These figures come from the timing reports of run handoff-9. The budgets are
the same in both revisions.

Scan
----

Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, each within one clock. Chain 2 is on
clk_ctrl with 159 flops, and the other 15 are on clk with 1,143 or 1,144 flops each (1,144 in chains
1, 4, 6, 8, 10, 12 and 14), 17,311 flops in all. The seven chains of 1,144 flops pass the data that
they shift unchanged, and the other nine invert it. The lengths and polarities come from the chain
trace (``scripts/scan_chains.tcl``) of the hand-off netlists of route-14 and of its B0 ECO (run
handoff-9), which give the same chains.

In shift mode ``scan_en`` is 1 and both clock pins carry the same 100 MHz clock. Every port, the scan
ports included, has 3 ns of the 10 ns period outside the block on each side. In function mode
``scan_en`` must be held at 0, and ``scan_in`` and ``scan_out`` keep a budget of half a core period.
The constraints hold ``scan_en`` at one value in each mode, so its own change is not timed, and it must
be switched while both clocks are stopped.

Power
-----

The supply pins VDD and VSS are vertical M9 straps 2 um wide, alternating every 3 um (58 VDD and
59 VSS straps from x = 2.16 to 352.16 um, each from y = 1.341 to 220.329 um, in the abstract of
route-14, run handoff-9). The block's static IR drop is at most 2% of the supply
per rail, its share of the chip's drop budget, and it is judged with feed points every 50 um along
each M9 strap, starting 25 um from the strap's end (``signoff/amu_power.toml``, written by
``scripts/power_sources.py`` from the final DEF). The chip grid must feed every strap at those points
or more densely. The chip's own drop down to the feed points adds to the block's.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Revision
     - VDD drop
     - VSS drop
     - Run
   * - A0
     - 1.22%
     - 1.29%
     - release-12 (sign-off ir on route-14)
   * - B0
     - 1.22%
     - 1.29%
     - release-12 (sign-off ir on the B0 ECO on route-14)

The ECO leaves the grid unchanged. Sign-off's power analysis of the workload's activity at TT gives
205.8 mW in both revisions (run release-12), of which 163.2 mW are the macros' own. These
figures rest on typical-only SRAM models and are estimates.

SRAM macros
-----------

The 19 macros (16 fakeram7_64x256 banks, one fakeram7_256x32 handler table and two fakeregfile_128x64
state files) have one Liberty view, at typical conditions, which serves every corner. The constraints
therefore derate their cell delays by 10% early and late in place of the 5% on-chip variation of the
other cells. The setup and hold arcs of the timing views include these derates and the 5%, and
their clock-to-output arcs include neither, so a top derates the view's cell as its own cells (see
Hand-off views). Slack through the macros is an estimate.

Revisions
---------

B0 is an ECO on the routed A0 database. It changes at most 3% of the instances and adds hold buffers
within 10% of the cell area, with the macros, pins, power grid and clock tree frozen and no flop added.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A0
     - B0
   * - Hold uncertainty at SS and FF
     - 5 ps
     - 10 ps
   * - Data-net transition limit
     - 120 ps
     - 90 ps
   * - Clock-net transition limit
     - 60 ps
     - 60 ps
   * - Setup uncertainty at SS
     - 30 ps
     - 30 ps
   * - Sign-off configuration
     - ``signoff/amu.toml``
     - ``signoff/amu_b0.toml``
   * - Layout
     - route-14
     - the B0 ECO on route-14
   * - Worst setup slack at SS
     - +34.0 ps (``u_ingress.u_finder``)
     - +34.0 ps (``u_ingress.u_finder``)
   * - Worst hold slack at FF
     - +8.8 ps (``axil_awaddr``)
     - +3.8 ps (``axil_awaddr``)
   * - Worst data-net transition at SS
     - 92.4 ps
     - 89.97 ps

The figures come from sign-off's checks alone, each on its own extraction (``signoff run
signoff/amu.toml --only corners,slack,clocks,electrical`` for A0, and ``signoff/amu_b0.toml --only
frozen,slack,clocks,electrical`` for B0, run handoff-9), which all pass. The setup slack runs from the
finder's context register to the beat buffer (``u_ingress.u_buffer.main_data[248]``) in both
revisions, and the hand-off reports of handoff-9 give the same hold slacks at the pins. The whole
sign-off run of release 1.2 (run release-12) gives the same figures on the same layouts.

B0 differs from A0 in one added buffer and two resized cells, one of which moved, and in the hold
uncertainty of its constraints (``make check-eco`` on the final DEFs of route-14 and its B0 ECO, run
handoff-9: 2 of A0's 89,497 instances added or moved, 0.00%, hold buffers 3.66% of the standard-cell
area and none added, 17,315 flops in both). The changes bring the three pins over 90 ps in A0, on two
nets, within B0's limit. The inverter ``_08696_`` is one size larger (INVx2 in place of INVx1), which
lowers A0's worst transition, 92.4 ps at the buffer ``load_slew163927`` that it drives. The buffer
``load_slew166945`` (BUFx16f in A0, BUFx3 in B0) now drives ``load_slew166946`` through the added
BUFx8 ``load_slew195976``. The two revisions' timing reports differ only in their hold slacks, at the
pins and on the crossings, which are 5 ps lower in B0 for its uncertainty. Flat timing of the two
hand-off sets (run handoff-9) gives the same latest arrival at every input and the same arrivals at
every output at every corner, and an earliest arrival 5.0 ps later in B0 at every timed input, within
0.01 ps. The latest arrival at an input is its setup requirement and the earliest its hold
requirement, from the clock edge at the clock pin.

The pins, the abstract, the clock tree and its arrivals, the port budgets, the clock offset and the
drivers and loads are the same in both revisions.

Hand-off views
--------------

``make handoff REVISION=A0`` (or ``B0``) builds the views of a revision into ``build/handoff/A0``
from its routed database (``build/flow/results/asap7/amu/base`` for A0, ``.../b0`` for B0) and from
sign-off's extraction of it (``build/signoff/amu/parasitics`` for A0, ``build/signoff/amu_b0/parasitics``
for B0). When that extraction is older than the database, make runs sign-off's parasitics step first.
The target runs at most four single-thread sessions at once and takes 4 to 12 minutes,
depending on the load of the machine. The LEF, the Liberty files and the timing reports of
each revision are also kept in the repository under ``handoff/A0`` and ``handoff/B0``
(``make handoff-update``), and sign-off compares the kept LEF and Liberty files with a rebuild.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``amu.gds``
     - The final layout with the macros
   * - ``amu.lef``
     - Abstract with signal pins, supply pins and obstructions
   * - ``amu_SS.lib``, ``amu_TT.lib``, ``amu_FF.lib``
     - Timing model in function mode, each written from one corner alone: port checks and arcs,
       clock tree paths of both clock pins, pin loads and limits. Early delays stand in the timing
       groups that carry an ``sdf_cond``.
   * - ``amu.v``, ``amu_pg.v``
     - Routed netlist without and with supply connections (fill, decap and tap cells in the latter
       only)
   * - ``amu_SS.spef``, ``amu_TT.spef``, ``amu_FF.spef``
     - Sign-off's extraction of the final layout. The ASAP7 extraction rules have one RC corner, so
       the three files are the same and the corners differ only in their cell libraries.
   * - ``amu_func_SS.sdc`` and the other five
     - Constraints of each mode (func, shift) at each corner, every value written out
   * - ``timing_SS.rpt``, ``timing_FF.rpt``
     - Port timing, crossings and clock latency in function mode

Each revision (A0, and B0 with the ECO) is delivered with its own set, built by ``make`` from the
repository. B0's constraints are the same SDC read with ``REVISION`` set to B0, which gives 10 ps
of hold uncertainty (30 ps on the crossings) and a 90 ps data transition limit.

The constraint files stand alone and read no other file. Their port delays name a reference register,
the one nearest the mean clock arrival at that corner, which the netlist of the same revision holds,
so the files of one corner differ from another's only in that register. Each file is generated from
the block's own constraints in the session that times them, and is then read alone with the netlist
and the SPEF of its corner. The build fails unless it gives the same worst setup and hold slack as the
block's constraints in every path group and at every port bus. ``make handoff-check SDC=FILE MODE=func
CORNER=SS`` repeats that check for one file.

``make handoff`` gives clk and clk_ctrl the 60 ps clock-net limit as their max_transition in every
timing view, since the writer would give them the data-net limit, and it fails on a view whose clock
pins carry any other. ``make handoff-check VIEWS=FILES`` repeats that check on views kept or built
elsewhere.

The timing models are written from constraints without the input driver, because a model would
otherwise count the driver of the clock port into every arc. Their clock-to-output arcs carry the
block's delays without on-chip variation, while their setup and hold arcs include the block's derates.
A top must therefore derate the view's cell by the block's 5% late and early, as it derates
its own cells, and must not add a cell-check derate to it. The reset pins carry no timing check in
the views, since they are asynchronous and their 500 ps bound lies inside the block. With that derate,
``make handoff-compare REVISION=A0 CORNER=SS`` (or ``B0``, ``TT``, ``FF``) compares every output's
latest and earliest arrival and every input's setup and hold requirement with flat timing of the
netlist, the SPEF and the constraint file of the same corner. On the views of route-14 and of its B0
ECO (run handoff-9) it passes its 5 ps limit in both revisions at every corner, with 1,474 figures
compared in each run:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Revision and corner
     - Worst input, view less flat
     - Worst output, view less flat
     - Worst ``axil_*`` figure
   * - A0, SS
     - -3.2 ps (``scan_in[6]`` setup)
     - +0.9 ps (``dsp_tdata[188]`` latest)
     - +0.9 ps (``axil_rdata[6]`` latest)
   * - A0, TT
     - -2.7 ps (``scan_in[6]`` hold)
     - +0.8 ps (``axil_rdata[6]`` latest)
     - +0.8 ps (``axil_rdata[6]`` latest)
   * - A0, FF
     - -2.9 ps (``scan_in[6]`` setup)
     - +0.6 ps (``dsp_tdata[206]`` latest)
     - +0.6 ps (``axil_rdata[1]`` latest)
   * - B0, SS
     - -3.2 ps (``scan_in[6]`` setup)
     - +0.9 ps (``dsp_tdata[188]`` latest)
     - +0.9 ps (``axil_rdata[6]`` latest)
   * - B0, TT
     - -2.7 ps (``scan_in[6]`` hold)
     - +0.8 ps (``axil_rdata[6]`` latest)
     - +0.8 ps (``axil_rdata[6]`` latest)
   * - B0, FF
     - -2.9 ps (``scan_in[6]`` setup)
     - +0.6 ps (``dsp_tdata[206]`` latest)
     - +0.6 ps (``axil_rdata[1]`` latest)

``scan_in[6]`` and ``scan_in[10]`` differ most. Their pins lie on the north edge over the bank row,
90.5 and 162.1 um from the west, and their first cells stand below the row, a wire that a table model
holds only as pin load. The view is up to 3.2 ps tighter on their setup and 2.7 ps looser on their
hold, so a top that times these two inputs with the view must keep 3 ps of hold margin of its own
there. Every other scan input agrees within 1.9 ps, every other input within 1.1 ps (``dsp_tready``
setup at FF) and every ``axil_*`` input within 0.3 ps, so a top needs no margin of its own on those
ports.
