Hand-off views
==============

The hand-off views of the final layouts were built with ``make handoff REVISION=A0`` on route-8 and
``make handoff REVISION=B0`` on b0-2, the B0 ECO on route-8, each with sign-off's own SS, TT and FF
extraction of its layout. B0's extraction was made first by ``signoff run signoff/amu_b0.toml --only
parasitics``. Both builds passed, and every constraint file, read back alone, gave the block's slacks:

::

    handoff: amu_func_SS.sdc gives the project's slacks in 90 groups and buses
    ...
    handoff: PASS, A0 in 408 s
    ...
    handoff: PASS, B0 in 402 s

The LEF, Liberty files and timing reports of each revision are kept in ``handoff/A0`` and
``handoff/B0`` and are byte-identical to those of the builds. The two abstracts differ only in their
first line. The timing reports of the two revisions differ in their hold slacks, which are 5 ps lower
in B0 for its uncertainty (3.2 and 4.3 ps at ``axil_wdata``, where the ECO's hold repair resized a
cell), in the ingress inputs' setup at SS, and by 0.1 ps in two derated clock arrivals at FF.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure (func mode)
     - A0, SS
     - A0, FF
     - B0, SS
     - B0, FF
   * - Worst setup slack at a port
     - +9.0 ps (``ing_tdata``)
     - +233.9 ps (``dsp_tready``)
     - +6.2 ps (``ing_tdata``)
     - +233.9 ps (``dsp_tready``)
   * - Worst hold slack at a port
     - +31.9 ps (``axil_wdata``)
     - +7.9 ps (``axil_wdata``)
     - +28.2 ps (``axil_wstrb``)
     - +3.5 ps (``axil_wstrb``)
   * - clk insertion, without derates
     - 264.7 to 325.3 ps
     - 162.1 to 199.2 ps
     - 264.7 to 325.3 ps
     - 162.1 to 199.2 ps
   * - clk_ctrl insertion, without derates
     - 179.6 to 197.2 ps
     - 110.9 to 125.9 ps
     - 179.6 to 197.2 ps
     - 110.9 to 125.9 ps
   * - Mean register arrival, clk and clk_ctrl
     - 287.0, 185.2 ps
     - 174.9, 114.4 ps
     - 287.0, 185.2 ps
     - 174.9, 114.4 ps
   * - Worst crossing between the clocks, setup and hold
     - +191.4 ps, +122.0 ps
     - +599.2 ps, +24.0 ps
     - +191.4 ps, +117.0 ps
     - +599.2 ps, +19.0 ps

The port slacks agree with sign-off's partial runs (``--only parasitics,slack,electrical``) on
route-8 and b0-2. Not run on these views: sign-off's rebuild check (``--only rebuilt``) and the
abstract in a top-level router. The whole sign-off run
of both revisions from commit 02d9785 includes the rebuild check.

Timing views against flat timing
--------------------------------

``make handoff-compare REVISION=A0 CORNER=SS HANDOFF_FOLDER=.../build/handoff/A0`` times the hand-off
set of one corner twice in OpenSTA: flat, from ``amu.v``, the SPEF and ``amu_func_SS.sdc``, and as one
cell of ``amu_SS.lib`` in a generated top whose ports connect straight to the cell's pins. The top
reads the same constraint file without the reference registers of its port delays, which lie inside
the view, so it has the same clocks, uncertainty, drivers, loads and ``set_timing_derate`` commands.
For every output the latest and earliest arrival from the clock edge at the clock port are compared,
and for every input the latest (setup) and earliest (hold) arrival that it may have, which do not
depend on the input delay. A figure passes within 5 ps, which is the largest difference that the NLDM
interpolation of a view and the driver's slew at its clock pin were expected to give, and which is
below the worst setup slack at any port (+6.2 ps at ``ing_tdata`` in B0 at SS).

The 23 ps on the outputs was the derate. The view's clock-to-output arcs carry the block's delays
without on-chip variation, and once the top derates the view's cell by the block's 5% late and early,
every output of both revisions at both corners agrees with flat timing within 1.0 ps. Left out
(``HANDOFF_COMPARE_DERATE=0``), the same comparison of A0 at SS failed on all 706 output figures (810
misses in all). The latest arrivals were 23 to 30 ps early (``crd_ready`` 516.5 against 541.6 ps,
``ing_tready`` 482.7 against 506.1 ps) and the earliest ones 23 to 28 ps late, which is the 5% of the
arcs in each direction. The setup and hold arcs hold the block's derates
already, and a cell-delay derate of the top does not change them.

The first views left two other differences, and the check failed on both at SS and FF of both
revisions (137 and 85 figures beyond 5 ps in A0). Both are mended in how the views are written.

One corner a session
~~~~~~~~~~~~~~~~~~~~

Each Liberty view is written by a session that reads only its own corner's libraries and SPEF
(scripts/handoff_liberty.tcl), from the model constraints without an input driver. With several
corners loaded, a fast view can take the slow corner's clock-to-output, which hides hold misses at the
top. The committed views of both revisions keep their corners apart: at the table's first point,
``dsp_tvalid`` rises 441.4 ps (early) and 466.8 ps (late) after ``clk`` at SS, 320.3 and 337.4 ps at TT,
and 252.1 and 264.4 ps at FF, and each view agrees with flat timing at its own corner (below).

Reset pins
~~~~~~~~~~

The block bounds ``rst_core_n`` and ``rst_ctrl_n`` by a maximum delay of 500 ps that ignores clock
latency, and the flat path ends at a synchronizer's clear pin (``rst_core_n`` to
``u_reset.u_core_sync.synced_n``, 119.9 ps of data path, 412.6 ps of slack at SS). The first views
stated each pin as a setup check to its clock whose value subtracts the synchronizer's clock insertion,
so the same bound in a top allowed 247.4 ps more at SS and 153.7 ps more at FF. A bound that ignores
clock latency has no clock relation that a timing view can state, and the pins are asynchronous, so
the model constraints from which the views are written now turn that bound into a false path. The
views give the reset pins only their loads and limits, and the block's own bound is timed and met
inside the block.

The comparison takes the inputs that the constraint file bounds ignoring clock latency as
asynchronous, and requires that the view state no timing check at their pins. It counts the timing
edges that end at each view pin and start inside the view. Run on the first SS view of A0 it failed
on both resets (``rst_core_n input setup ... checks 1 MISS``), and on the new views it passes them
(``checks 0 asynchronous``).

Gates with inputs on one net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tighter input requirements came from the session that writes the views. The router's timer, which
runs it, times the inputs of a gate that share one net as switching together, which hastens the early
edge and delays the late one. OpenSTA, at the top and in flat timing, times such inputs one at a time.
Synthesis leaves many such gates (947 in ``u_ingress.u_skid`` alone), for example AO32x1 cells with A2
and A3 on one net. The stage-by-stage paths of the A0 set at SS, flat in OpenSTA and in the writing
session with the same input and clock slews as the top gives, differ only there:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (A2 and A3 on one net)
     - Flat
     - Writing session
     - Same, inputs one at a time
   * - ``u_ingress.u_skid._5400_`` A2 to Y, early, on ``ing_tdata[206]`` hold
     - 40.91 ps
     - 25.40 ps
     - 40.91 ps
   * - ``u_ingress.u_skid._4813_`` A2 to Y, late, on ``ing_tdata[133]`` setup
     - 31.91 ps
     - 38.06 ps
     - 31.92 ps

The view held the writing session's margin, so ``ing_tdata[206]`` needed 182.6 ps of hold at the
view's clock pin, where flat timing needs 165.4 ps from the same pin (``clk`` 296.4 ps to
``main_data[206]``, data 139.9 ps, hold 8.9 ps). The loads and slews at the ingress view pins and at
the clock pin agree with flat timing within a picosecond. The writing session now sources a hook of
the router that times such inputs one at a time before it writes the model.

Views of the final layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff REVISION=A0`` and ``REVISION=B0`` were run again on route-8 and b0-2 with both changes
(304 and 308 s). The LEF, the timing reports and the constraint files came out byte-identical to the
kept ones, and each Liberty file differs only in the reset pins' checks, the input checks and the
numbering of its table templates. ``make handoff-compare`` on each revision and corner then gave:

.. list-table:: Worst difference, view less flat (ps), and figures beyond 5 ps
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Port group and figure
     - A0, SS
     - A0, TT
     - A0, FF
     - B0, SS
     - B0, TT
     - B0, FF
   * - Outputs, latest arrival
     - +1.0 (0)
     - +1.0 (0)
     - +0.7 (0)
     - +1.0 (0)
     - +1.0 (0)
     - +0.7 (0)
   * - Outputs, earliest arrival
     - +0.4 (0)
     - +0.3 (0)
     - +0.3 (0)
     - +0.4 (0)
     - +0.3 (0)
     - +0.3 (0)
   * - ``ing_*``, setup
     - -0.3 (0)
     - -0.2 (0)
     - +0.2 (0)
     - -0.3 (0)
     - +0.2 (0)
     - +0.2 (0)
   * - ``ing_*``, hold
     - +0.3 (0)
     - +0.3 (0)
     - +0.4 (0)
     - +0.3 (0)
     - +0.3 (0)
     - +0.4 (0)
   * - ``axil_*``, setup
     - -5.4 (1)
     - -5.6 (1)
     - -4.3 (0)
     - -5.7 (1)
     - -5.6 (1)
     - -4.3 (0)
   * - ``axil_*``, hold
     - -5.1 (1)
     - -5.0 (0)
     - -4.0 (0)
     - -5.2 (1)
     - -5.0 (0)
     - -4.0 (0)
   * - ``dsp_tready``, ``crd_*``, ``scan_*``, setup
     - -2.7 (0)
     - -2.6 (0)
     - -2.3 (0)
     - -2.7 (0)
     - -2.6 (0)
     - -2.3 (0)
   * - ``dsp_tready``, ``crd_*``, ``scan_*``, hold
     - -2.3 (0)
     - -2.4 (0)
     - -2.1 (0)
     - -2.3 (0)
     - -2.4 (0)
     - -2.1 (0)
   * - Reset pins without a check in the view
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 2 of 2
   * - Verdict (figures beyond 5 ps)
     - FAIL (2)
     - FAIL (1)
     - PASS
     - FAIL (2)
     - FAIL (1)
     - PASS

One input still misses at SS and TT. ``axil_wdata[12]`` has 12.7 fF of wire between its pin and its
input buffer. The top's driver sees that wire as a 13.0 fF pin load (20.9 ps, 45.3 ps of slew at SS),
and the view's arc then adds the wire from an ideal ramp at the pin (7.5 ps, 70.4 ps of slew at
``input201/A``), where flat timing drives the wire as a net (25.5 ps, 60.5 ps of slew at
``input201/A``). The view is up to 5.7 ps tighter on setup and 5.2 ps looser on hold there, and the
other ``axil_*`` hold figures are looser by up to 3.8 ps for the same reason. A table model of a pin
cannot hold the wire's shielding, and the layout is kept, so this stays a listed miss of the check.

The figures come from ``make handoff-compare`` with the default ``HANDOFF_FOLDER``, the builds above,
and each run writes ``build/handoff_compare/A0_SS/compare.rpt`` with one line per port and figure.
The check was seen to fail on bad inputs: with the top's derate left out (above), with the outputs of
``crd_ready`` removed from the view's figures (``crd_ready output max ... view missing ... MISS``),
with a figure written as ``542,364`` (``unparsed value``), with a missing view
(``/nonexistent/amu_SS.lib is missing``), and with the first view's reset checks (above). Sign-off's
rebuild check passed on the kept views of both revisions (``signoff run signoff/amu.toml --only
rebuilt`` and the same for ``signoff/amu_b0.toml``, 4 of 4 items each). Not run: the shift mode, and
the abstract in a top-level router.

Views of the layouts with the FIFO entry reserved at commit
-----------------------------------------------------------

The views of both revisions were built again on route-9 and b0-3 (run handoff-4) and kept. ``make
handoff-compare`` for each revision and corner gives the same picture as before, with three inputs
instead of one beyond 5 ps at SS and TT:

==========  =========================================================================  ==========
corner      figures beyond 5 ps (view minus flat, ps)                                  verdict
==========  =========================================================================  ==========
A0 SS       ``axil_araddr[9]`` -6.4 setup, -5.6 hold; ``axil_wdata[12]`` -6.0, -5.6;    FAIL (6)
            ``axil_wdata[17]`` -6.1, -5.6
A0 TT       the same three inputs, -6.1 to -6.3 setup, -5.4 to -5.6 hold                FAIL (6)
A0 FF       ``axil_araddr[9]`` -5.1 setup                                               FAIL (1)
B0 SS       the same three inputs, -6.3 to -6.5 setup, -5.7 to -5.8 hold                FAIL (6)
B0 TT       as A0 TT                                                                    FAIL (6)
B0 FF       ``axil_araddr[9]`` -5.1 setup                                               FAIL (1)
==========  =========================================================================  ==========

These three are the input nets with the most capacitance in sign-off's SS extraction (12.4, 12.9
and 13.1 fF, against at most 10.2 fF on every other input), so the cause is the wire ahead of the
input buffer described above. The view stays tighter on setup and looser on hold by at most 5.8 ps,
inside the 6 ps of hold margin that the integration notes ask of a top on the ``axil_*`` inputs.
Both reset pins carry no check in the views, as required.

Control pins west of the bank row
---------------------------------

The three inputs of handoff-4 sit on the north edge above the banks of queues 0 and 1, which reach
from 172.4 um to 219.2 um of the 220.59 um die. No row lies under those pins, so placement put every
``axil_*`` input buffer below the bank row, 50 to 55 um from its pin (route-9, ``axil_wdata[12]``
pin at 106.9, 220.5 um and its buffer at 108.1, 169.8 um). Every control input then carried a long
wire ahead of its first cell, and the three longest passed 5 ps.

Two changes followed (commits 7d478e1 and 85e57ce). The ``axil_*`` pins now lie on the north edge
west of the bank row (pin centres 27.4 to 34.7 um from the west, in a region from 2.16 to 34.84 um),
the only stretch of that edge with rows below it, and the scan pins take the rest of the edge. After the resizing step of placement, an input
port's buffer that stands more than 10 um from its pin is moved next to it, except where the pin
lies above a bank, before the detailed placement legalizes it. The first version moved every input
buffer, the ingress ones included, and sign-off's setup slack at SS fell from +18.9 to +8.0 ps on the
ingress port paths (``ing_tdata[165]`` to the pacing's candidate registers), so only the 39 buffers
further than 10 um away are moved now, and 13 under the banks stay. On the final layout (route-10)
every ``axil_*`` input buffer is within 9.5 um of its pin, and the ingress ones within 8.6 um.

The views of both revisions were built again on route-10 and b0-4 (run handoff-5) and kept, and
``make handoff-compare`` passes in every revision and corner:

==========  ===========================================  ===================================  =======
corner      worst figure (view minus flat, ps)            worst ``axil_*`` figure              verdict
==========  ===========================================  ===================================  =======
A0 SS       ``scan_in[10]`` setup -2.1                    ``axil_rdata[13]`` output max +1.0   PASS
A0 TT       ``scan_in[14]`` setup -1.9                    ``axil_rdata[5]`` output max +0.6    PASS
A0 FF       ``scan_in[14]`` setup -1.5                    ``axil_rdata[5]`` output max +0.5    PASS
B0 SS       ``scan_in[10]`` setup -2.1                    ``axil_rdata[13]`` output max +1.0   PASS
B0 TT       ``scan_in[14]`` setup -1.9                    ``axil_rdata[5]`` output max +0.6    PASS
B0 FF       ``scan_in[14]`` setup -1.5                    ``axil_rdata[5]`` output max +0.5    PASS
==========  ===========================================  ===================================  =======

Each run compared 1,474 figures with none beyond 5 ps, and the four figures of the two reset pins
carry no check in the views. The ``axil_*`` input figures agree within 0.5 ps (for example
``axil_wdata[12]`` hold at SS, 6.0 ps off on route-9), so the integration notes no longer ask a top
for hold margin on them. The scan inputs, whose buffers stay below the banks, differ by at most
2.1 ps. The figures come from the builds of route-10 and b0-4 in a worktree of commit 85e57ce, and
the release run rebuilt the same views byte for byte (sign-off's rebuilt check).

Views of the layouts of release 1.1
-----------------------------------

Release 1.1 lays out the ingress without the pacing. The views of its first layout, route-12 (RTL of
commit 584a170), and of the B0 ECO on it were built and compared in run handoff-6. Every comparison
passed there (worst figure -4.8 ps, ``scan_in[10]`` setup at TT), but ``make check-clocks`` found one
clock-tree pin over the 60 ps limit at SS (61.2 ps at ``clkbuf_leaf_93_clk/A``). The flow now drives
tree loads more than 80 um from their drivers through repeaters (Clock slew record, Branch repeaters),
and the final layout is route-13 (commit 630fe17). It keeps route-12's pins, die, power straps and
placement, with a new clock tree, routing and timing, and the B0 ECO was run on it.

``make handoff REVISION=A0`` and ``REVISION=B0`` built the views of route-13 and of its B0 ECO from
sign-off's SS, TT and FF extraction of each layout, and ``make handoff-update`` took the LEF, Liberty
files and timing reports into ``handoff/A0`` and ``handoff/B0``, where they are byte-identical to the
builds (run handoff-7). The die is 354.456 by 221.670 um, against 352.890 by 220.590 um in release
1.0. The abstract is the same file as route-12's, and the abstracts of the two revisions differ only
in their first line.

``make handoff-compare REVISION=A0 CORNER=SS HANDOFF_FOLDER=.../handoff/A0``, and the same for TT, FF
and B0, each read the builds and wrote into its own ``build/handoff_compare`` (run handoff-7, two runs
at a time). Every run passes:

==========  ===========================================  ===================================  =======
corner      worst figure (view minus flat, ps)            worst ``axil_*`` figure              verdict
==========  ===========================================  ===================================  =======
A0 SS       ``scan_in[10]`` setup -2.6                    ``axil_rresp[0]`` output max +0.9    PASS
A0 TT       ``scan_in[10]`` setup -2.4                    ``axil_rdata[25]`` output max +0.7   PASS
A0 FF       ``scan_in[10]`` setup -2.4                    ``axil_bresp[0]`` output max +0.6    PASS
B0 SS       ``scan_in[10]`` setup -2.6                    ``axil_rresp[0]`` output max +0.9    PASS
B0 TT       ``scan_in[10]`` setup -2.4                    ``axil_rdata[25]`` output max +0.7   PASS
B0 FF       ``scan_in[10]`` setup -2.4                    ``axil_bresp[0]`` output max +0.6    PASS
==========  ===========================================  ===================================  =======

::

    handoff-compare: PASS, A0 at SS, 1474 figures compared, 0 unconstrained on both sides, 4 on
    asynchronous inputs without a check in the view, 0 beyond 5 ps or on one side only

Each run compared 1,474 figures, and the four figures of the two reset pins carry no check in the
views. The outputs agree within 1.0 ps (``scan_out[4]`` latest at TT), the ``ing_*`` inputs within
0.4 ps, the ``axil_*`` inputs within 0.3 ps, and every input but the scan inputs within 1.3 ps
(``crd_core[1]`` setup at TT).

``scan_in[10]`` still differs most, tighter on setup and looser on hold (-2.2 ps at SS). Its pin lies
on the north edge above the banks, 161.7 um from the west, and its first cell stands below the bank
row. Sign-off's SS extraction gives its net 7.7 fF on route-13 against 14.9 fF on route-12, so the
view comes within 2.6 ps of flat timing, against 4.8 ps in handoff-6. The other scan inputs agree
within 2.0 ps (``scan_in[4]`` setup). Bonito-AMU Integration Notes, Hand-off views, asks a top for
3 ps of hold margin of its own at ``scan_in[10]``, where handoff-6 asked for 5 ps.

.. list-table:: Worst difference, view less flat (ps), release 1.0 (handoff-5) and 1.1 (handoff-7)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - 1.0, SS
     - 1.0, TT
     - 1.0, FF
     - 1.1, SS
     - 1.1, TT
     - 1.1, FF
   * - Worst input
     - -2.1 (``scan_in[10]``)
     - -1.9 (``scan_in[14]``)
     - -1.5 (``scan_in[14]``)
     - -2.6 (``scan_in[10]``)
     - -2.4 (``scan_in[10]``)
     - -2.4 (``scan_in[10]``)
   * - Worst output
     - +1.1
     - +1.0
     - +0.8
     - +0.9
     - +1.0
     - +0.7
   * - Worst ``axil_*`` figure
     - +1.0
     - +0.6
     - +0.5
     - +0.9
     - +0.7
     - +0.6

Both revisions of release 1.1 give the same worst figures.

The timing reports of the two revisions differ only in their hold slacks. They are 5 ps lower in B0
for its uncertainty, at the pins and on the crossings, except at ``axil_wdata``, which loses 1.0 ps at
SS (30.9 to 29.9 ps) and 4.0 ps at FF (8.1 to 4.1 ps), so that B0's least hold margin at FF moves to
``axil_awaddr`` (3.9 ps). Flat timing of the two hand-off sets (the ``flat.txt`` of each comparison
above), port by port, gives the same output arrivals and the same input setup requirements at every
corner except on ``axil_wdata[29]``, which must arrive 14.6 ps earlier in B0 at SS (9.0 ps at TT,
5.5 ps at FF). Its earliest arrival moves 5.2 ps earlier at SS, 2.0 ps earlier at TT and 0.6 ps later
at FF, and every other timed input's earliest arrival is 5.0 ps later. This is the ECO's one hold
change, and ``make check-eco`` on the two final DEFs gives:

::

    added 0, moved 0, removed 0, resized 2
    resized: input72, rebuffer193757
    standard-cell area 13705.3 um2, hold buffers 5223 (3.03%), added by the ECO 0 (0.00%)
    flops: A0 17250, B0 17250
    PASS instances: 0 added, moved or removed = 0.00% of A0's instances (limit 3.0%)
    check-eco: PASS

``input72`` is the input buffer of ``axil_wdata[29]``, A0's worst hold path at TT and FF, made one size
smaller (BUFx3 to BUFx2). ``rebuffer193757`` drives ``load_slew178355``, A0's worst data-net
transition, and keeps its size in the low-threshold flavor. A0 has 89,427 instances without fill,
decap and taps. Route-12's ECO added four buffers and resized five cells (handoff-6), and release
1.0's added six buffers and resized 13 cells, four of which moved.

The chain trace of the two hand-off netlists (``scripts/scan_chains.tcl``) gives 16 chains of 17,246
flops, the same in both revisions and as on route-12. Chain 2 is on clk_ctrl with 159 flops, chains 4
and 12 have 1,140 flops and pass their data unchanged, and the other 13 have 1,139 and invert it
(release 1.0: chain 1 on clk_ctrl, 16,115 flops, five inverting chains).

Sign-off's own checks were run on each revision with its own extraction (``signoff run
signoff/amu.toml --only corners,slack,clocks,electrical`` on route-13, ``signoff run
signoff/amu_b0.toml --only frozen,slack,clocks,electrical`` on its B0 ECO), and every check passed:

::

    setup/func/SS pass 0.038564 ns (at least 0), u_ingress.u_finder.beat_context[1]$_DFFE_PP_/QN to u_ingress.u_finder.pending_data[3][55]$_DFFE_PP_/D
    hold/func/FF pass 0.008075 ns (at least 0), axil_wdata[29] to u_ctrl.u_slave.write_data[29]$_DFFE_PP_/D
    slew/func/SS pass 0 pins over; worst load_slew178355/A 0.095 ns (at most 0.12)
    ...
    hold/func/FF pass 0.00391 ns (at least 0), axil_awaddr[0] to u_ctrl.u_slave.write_address[0]$_DFFE_PP_/D
    slew/func/SS pass 0 pins over; worst load_slew178655/A 0.08964 ns (at most 0.09)
    clock_tree pass 0 changes

The first three lines are A0's and the rest B0's. Setup is the same in both (+38.6 ps at SS), and the
port registers lie at most 12.8 ps from the mean clk arrival at SS in both (sign-off clocks, at most
50 ps).

``make check-clocks`` on route-13 with sign-off's parasitics passes at every corner and mode (run
route-13, Clock slew record, Branch repeaters):

::

    clock clk      SS func  sinks 17198  insertion  317.3  skew   45.6  slew  46.5  pins 19213  pass
    clock clk_ctrl SS func  sinks   161  insertion  290.8  skew   32.5  slew  32.3  pins   218  pass

Route-12 gave 301.9 ps of insertion, 29.0 ps of skew and 61.2 ps of slew on clk at SS, and 244.7 and
6.8 ps on clk_ctrl (handoff-6). Insertion and skew grew with the new tree and stay within the 350 and
80 ps limits.

.. list-table:: Hand-off figures of route-12 (handoff-6) and route-13 (handoff-7), A0 / B0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-12
     - route-13
   * - Worst setup slack at SS (sign-off slack)
     - +45.2 / +45.2 ps
     - +38.6 / +38.6 ps
   * - Worst hold slack at FF (sign-off slack)
     - +7.6 / +3.5 ps (``axil_wdata``)
     - +8.1 (``axil_wdata``) / +3.9 ps (``axil_awaddr``)
   * - Worst data-net transition at SS (sign-off electrical)
     - 98.0 / 89.95 ps
     - 95.0 / 89.64 ps
   * - Clock-net transition at SS (``make check-clocks``, A0)
     - 61.2 ps, fails
     - 46.5 ps, passes
   * - B0 ECO (``make check-eco``)
     - 4 added, 5 resized, 3.02% hold buffers
     - 0 added, 2 resized, 3.03% hold buffers
   * - Worst view less flat (``make handoff-compare``)
     - -4.8 ps
     - -2.6 ps

Not run on these views: sign-off's rebuilt check (the committed files were compared with the builds
byte by byte instead), the comparison in shift mode, the abstract in a top-level router, ``make
check-clocks`` on B0's own parasitics (sign-off's frozen check and ``make check-eco`` find B0's clock
tree unchanged, and its two resized cells load no clock net), and sign-off's IR drop on either layout.

Clock pin limits
----------------

The views of handoff-7 gave ``clk`` and ``clk_ctrl`` the data limit as their max_transition, 117.55 and
117.91 ps in A0 and 87.55 and 87.91 ps in B0 at SS, where the specification limits clock nets to 60 ps.
The view writer gives every pin the design-wide limit less the transition that its wire to the first
cell adds, and reads neither ``set_max_transition -clock_path`` nor a limit on a port: on a small
netlist, a 60 ps limit on the clock port and one on the clock both left the written value at the
design's 120 ps. The Liberty session therefore sets each clock pin's max_transition in the written file
to its clock's clock-path limit from the model constraints, and ``make handoff`` now checks its three
views for it. ``make handoff-check VIEWS=...`` runs the same check on any views, and on the kept ones
of both revisions it fails on all twelve clock pins (run handoff-8):

::

    handoff: handoff/A0/amu_SS.lib pin clk max_transition 117.54551, not 60 ps
    handoff: handoff/A0/amu_SS.lib pin clk_ctrl max_transition 117.91161, not 60 ps
    ...
    handoff: handoff/B0/amu_FF.lib pin clk max_transition 87.21703, not 60 ps
    handoff: handoff/B0/amu_FF.lib pin clk_ctrl max_transition 87.60606, not 60 ps
    handoff: 6 of 6 views miss the clock pins' limit

It also fails on copies of the new views with ``clk`` at 61 ps or without a max_transition on
``clk_ctrl``, and on a missing file.

``make final`` on main rebuilt route-13 (the LEF and both timing reports came out byte-identical to
handoff-7's), and ``make handoff REVISION=A0`` built its views from sign-off's parasitics step alone in
428 s. Each Liberty file differs from the kept one in the two clock pins' max_transition and nowhere
else, so every data pin keeps its own limit:

.. list-table:: max_transition of the A0 clock pins (ps), handoff-7 and handoff-8
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk``, before
     - ``clk_ctrl``, before
     - ``clk``, after
     - ``clk_ctrl``, after
   * - SS
     - 117.55
     - 117.91
     - 60.00
     - 60.00
   * - TT
     - 117.42
     - 117.79
     - 60.00
     - 60.00
   * - FF
     - 117.22
     - 117.61
     - 60.00
     - 60.00

``make handoff-check`` passes on the three views, and ``make handoff-compare REVISION=A0 CORNER=SS``
passes with the same 1,474 figures and none beyond 5 ps. OpenSTA in a top reads 60 ps at
``block/clk`` from the SS view and reports a 61 ps input transition there as a violation.

The pin is not the first load of the clock net. With the BUFx4_ASAP7_75t_R driver of the constraints
the ``clk`` pin sees 25.4 ps at SS and the root buffer ``clkbuf_0_clk/A`` 27.2 ps, but with 60 ps at
both pins the root buffers see 62.45 ps (``clk``) and 62.09 ps (``clk_ctrl``) at SS and 62.78 and
62.39 ps at FF. A top that uses the whole 60 ps therefore leaves the first pin of each tree up to
2.8 ps over the clock-net limit, which ``make check-clocks`` does not see, because it drives the pins
with the constraints' driver.

Not run: the B0 views, the comparison at TT and FF, and sign-off's rebuilt check. The kept views were
not replaced, so that check compares them with builds that differ in the clock pins until they are
built again.

Views of route-14
-----------------

Route-14 is the flow on commit 0991dd0 with the constraints and scripts of route-13 (Dispatch grant
record). Its die is 354.618 by 221.670 um, against 354.456 by 221.670 um on route-13, and ``make b0``
on it added one buffer, resized two cells and moved one. ``make handoff REVISION=A0`` and
``REVISION=B0`` built the views of both layouts with the clock pins at 60 ps (437 and 432 s), and
``make handoff-update`` took the LEF, Liberty files and timing reports into ``handoff/A0`` and
``handoff/B0`` (commit cadb283). Run handoff-9 repeated on these views and layouts every check that
handoff-7 ran on route-13, and measured the clock pins' wires. Every check passes.

The kept files are byte-identical to the builds in the build folder, and ``make handoff-check
VIEWS=...`` on the six kept Liberty files passes (``amu_SS.lib gives clk and clk_ctrl a max_transition
of 60 ps``). The two abstracts differ only in their first line.

``make handoff-compare REVISION=A0 CORNER=SS``, and the same for TT, FF and B0, two runs at a time:

==========  ===========================================  ===================================  =======
corner      worst figure (view minus flat, ps)            worst ``axil_*`` figure              verdict
==========  ===========================================  ===================================  =======
A0 SS       ``scan_in[6]`` setup -3.2                     ``axil_rdata[6]`` output max +0.9    PASS
A0 TT       ``scan_in[6]`` hold -2.7                      ``axil_rdata[6]`` output max +0.8    PASS
A0 FF       ``scan_in[6]`` setup -2.9                     ``axil_rdata[1]`` output max +0.6    PASS
B0 SS       ``scan_in[6]`` setup -3.2                     ``axil_rdata[6]`` output max +0.9    PASS
B0 TT       ``scan_in[6]`` hold -2.7                      ``axil_rdata[6]`` output max +0.8    PASS
B0 FF       ``scan_in[6]`` setup -2.9                     ``axil_rdata[1]`` output max +0.6    PASS
==========  ===========================================  ===================================  =======

::

    handoff-compare: PASS, A0 at SS, 1474 figures compared, 0 unconstrained on both sides, 4 on
    asynchronous inputs without a check in the view, 0 beyond 5 ps or on one side only

Each run compared 1,474 figures, and the four figures of the two reset pins carry no check in the
views. The outputs agree within 0.9 ps, the ``ing_*`` inputs within 0.4 ps, the ``axil_*`` inputs
within 0.3 ps and every input but the scan inputs within 1.1 ps (``dsp_tready`` setup at FF).

``scan_in[6]`` now differs most, and ``scan_in[10]`` next (-3.0 ps setup at SS). Both pins lie on
the north edge over the bank row, and their first cells stand below it. Their nets, which the view
holds only as pin load, carry the most capacitance of the 16 scan inputs in sign-off's SS extraction:

===============  ================  ==================================  ===================
input            pin (um, west)    first cell (x, y in um)             net (SS extraction)
===============  ================  ==================================  ===================
``scan_in[6]``   90.5              ``input405``, 77.7, 169.8           9.5 fF
``scan_in[10]``  162.1             ``rebuffer172730``, 159.9, 170.4    8.4 fF
===============  ================  ==================================  ===================

The view is up to 3.2 ps tighter on their setup and 2.7 ps looser on their hold (``scan_in[6]`` at SS
and TT). Bonito-AMU Integration Notes, Hand-off views, asks a top for 3 ps of hold margin of its own at
both inputs, where handoff-7 asked for it at ``scan_in[10]`` alone. The other scan inputs agree within
1.9 ps (``scan_in[4]`` setup at TT).

The timing reports of the two revisions differ only in their hold slacks, at the pins and on the
crossings, which are 5 ps lower in B0 for its uncertainty. Flat timing of the two hand-off sets (the
``flat.txt`` of each comparison), port by port, gives the same output arrivals and the same input
setup requirements at every corner, and a hold requirement 5.0 ps later at all 383 timed inputs
(``scan_en`` is held by case analysis), each within 0.01 ps. On route-13 the ECO's resized input
buffer moved ``axil_wdata[29]`` by up to 14.6 ps, and route-14's ECO changes no figure at the pins.

``make check-eco REVISION=B0 CHECK_DEF=build/flow/results/asap7/amu/b0/6_final.def``:

::

    A0 instances (without fill, decap and taps): 89497
    added 1, moved 1, removed 0, resized 2
    added: load_slew195976
    resized: _08696_, load_slew166945
    moved: _08696_
    standard-cell area 13767.7 um2, hold buffers 6369 (3.66%), added by the ECO 0 (0.00%)
    flops: A0 17315, B0 17315
    ...
    check-eco: PASS

The ECO brings the three pins over 90 ps in A0, on two nets, within B0's limit. ``_08696_`` becomes
an INVx2 (INVx1 in A0) for its own output (92.0 ps) and the buffer ``load_slew163927`` that it drives
(92.3 ps), and ``load_slew166945``, a BUFx16f in A0, becomes a BUFx3 that drives ``load_slew166946``
(90.1 ps) through the added BUFx8 ``load_slew195976``.

The chain trace of the two hand-off netlists (``scripts/scan_chains.tcl``, ``SCAN_NETLIST`` set to
each ``amu.v``) gives the same 16 chains in both revisions:

::

    chain  0: 1143 flops on clk      inverting
    chain  1: 1144 flops on clk      not inverting
    chain  2:  159 flops on clk_ctrl inverting
    ...
    scan_chains: pass, 16 chains, 17311 flops

Chains 1, 4, 6, 8, 10, 12 and 14 have 1,144 flops and pass their data unchanged, chain 2 is on
clk_ctrl with 159 flops, and the other eight have 1,143 flops, all nine inverting (route-13: 17,246
flops, chains 4 and 12 unchanged).

Sign-off's own checks on each revision, each with its own extraction and ``--out`` (``signoff run
signoff/amu.toml --only corners,slack,clocks,electrical`` on route-14, ``signoff run
signoff/amu_b0.toml --only frozen,slack,clocks,electrical`` on its B0 ECO), all pass:

::

    pass setup/func/SS: 0.034006 ns (at least 0), u_ingress.u_finder.beat_context[1]$_DFFE_PP_/QN to u_ingress.u_buffer.main_data[248]$_DFFE_PP_/D
    pass hold/func/FF: 0.008832 ns (at least 0), axil_awaddr[5] to u_ctrl.u_slave.write_address[5]$_DFFE_PP_/D
    pass slew/func/SS: 0 pins over; worst load_slew163927/A 0.09238 ns (at most 0.12)
    ...
    pass hold/func/FF: 0.003832 ns (at least 0), axil_awaddr[5] to u_ctrl.u_slave.write_address[5]$_DFFE_PP_/D
    pass slew/func/SS: 0 pins over; worst load_slew164962/A 0.08997 ns (at most 0.09)
    pass clock_tree: 0 changes

The first three lines are A0's and the rest B0's. Setup is the same in both (+34.0 ps at SS, as in the
Dispatch grant record, Layout).

``make check-clocks`` with sign-off's parasitics, on route-14 and on its B0 ECO (``CHECK_DEF`` and
``CHECK_PARASITICS`` set to B0's), passes at every corner and mode with the same figures on both:

::

    clock clk      SS func  sinks 17263  insertion  317.2  skew   31.9  slew  46.6  pins 19400  pass
    clock clk_ctrl SS func  sinks   161  insertion  310.1  skew   51.2  slew  32.7  pins   214  pass
    clock clk      FF func  sinks 17263  insertion  195.0  skew   21.5  slew  36.0  pins 19400  pass
    clock clk_ctrl FF func  sinks   161  insertion  189.7  skew   28.4  slew  21.8  pins   214  pass

Against route-13, clk_ctrl's insertion at SS grew from 290.8 to 310.1 ps and its skew from 32.5 to
51.2 ps, and clk's skew fell from 45.6 to 31.9 ps, all within the 350 and 80 ps limits. Sign-off's
clocks check puts every port register within 13.8 ps of the mean clk arrival at SS (at most 50 ps).

Root buffers with 60 ps at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hand-off set (``amu.v``, the SPEF and ``amu_func_SS.sdc`` of a corner) was timed in OpenSTA at
SS, TT and FF, once with its own constraints and once with the driver limited to ``[all_inputs
-no_clocks]`` and ``set_input_transition 60 [get_ports {clk clk_ctrl}]``. Each clock pin drives one
root buffer, ``clkbuf_0_clk`` (BUFx8) and ``clkbuf_0_clk_ctrl`` (BUFx12f), and the table gives the
worse of the rising and falling transition at the pin and at that buffer's input (ps):

=======  =========================  =========================  =================  =================
corner   clk pin, buffer (driver)   clk_ctrl pin, buffer       clk buffer at 60   clk_ctrl buffer
                                    (driver)                                      at 60
=======  =========================  =========================  =================  =================
SS       20.93, 20.99               25.51, 25.60               61.27              61.91
TT       13.86, 13.96               17.08, 17.25               61.31              62.02
FF       10.16, 10.31               12.82, 13.08               61.38              62.20
=======  =========================  =========================  =================  =================

B0 gives the same figures. A top that uses the whole 60 ps therefore leaves the root buffers up to
2.2 ps over the clock-net limit, against 2.8 ps on route-13 (62.45 and 62.09 ps at SS, 62.78 and
62.39 ps at FF, handoff-8). The root buffers see 0.1 to 0.3 ps more than the pins with the
constraints' driver, and 1.3 to 2.2 ps more with the ideal 60 ps ramp, both as OpenSTA computes the
wire's slew on sign-off's parasitics. ``make check-clocks`` drives the pins with the constraints'
BUFx4_ASAP7_75t_R and does not judge this case, which Bonito-AMU Integration Notes, Clocks, states.

.. list-table:: Hand-off figures of route-13 (handoff-7, handoff-8) and route-14 (handoff-9), A0 / B0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-13
     - route-14
   * - Worst setup slack at SS (sign-off slack)
     - +38.6 / +38.6 ps
     - +34.0 / +34.0 ps
   * - Worst hold slack at FF (sign-off slack)
     - +8.1 (``axil_wdata``) / +3.9 ps (``axil_awaddr``)
     - +8.8 / +3.8 ps (``axil_awaddr``)
   * - Worst data-net transition at SS (sign-off electrical)
     - 95.0 / 89.64 ps
     - 92.4 / 89.97 ps
   * - Clock-net transition at SS (``make check-clocks``)
     - 46.5 ps (A0)
     - 46.6 / 46.6 ps
   * - Worse root buffer with 60 ps at the clock pins, SS and FF (A0)
     - 62.45 and 62.78 ps
     - 61.91 and 62.20 ps
   * - B0 ECO (``make check-eco``)
     - 0 added, 2 resized, 3.03% hold buffers
     - 1 added, 2 resized, 1 moved, 3.66% hold buffers
   * - Worst view less flat (``make handoff-compare``)
     - -2.6 ps (``scan_in[10]``)
     - -3.2 ps (``scan_in[6]``)
   * - Scan chains (chain trace)
     - 17,246 flops
     - 17,311 flops

Not run on these views: sign-off's rebuilt check (the kept files were compared with the builds byte by
byte instead), the comparison in shift mode, the abstract in a top-level router, and sign-off's power
and IR drop on either layout, so the power and IR figures of the integration notes stay those of
release-11 on route-13. The views were not built again in this run. No whole sign-off run has judged
route-14 or its B0 ECO yet.

First build on route-2
----------------------

``make handoff REVISION=A0`` was run on the routed A0 layout of run route-2 and on sign-off's own SS, TT
and FF extraction of it. It passed, and the last two builds gave byte-identical LEF, Liberty files,
constraint files and timing reports, as did three builds of an earlier version. The LEF, Liberty files
and reports are kept in ``handoff/A0``, and sign-off's rebuild check passed on them (``signoff run
signoff/amu.toml --only rebuilt``: 4 of 4 items).

The block's constraints take their port budgets from a helper of the sign-off command, which picks at
each corner the register nearest the mean clock arrival as the reference of every port delay. Two
things decide which register it picks, and both moved the worst setup slack at SS, which ends at an
ingress port. The register differs between corners (``g_queue[6].u_queue.u_fifo.g_entry[6].value[10]``
for clk at SS, others at TT and FF), and a first version that chose one register over all three
corners at once gave 15.4 ps at SS. The helper also leaves the macros out of the mean only where it
finds the OpenROAD database with their abstracts, and a second version that wrote the files in OpenSTA
alone gave 14.9 ps. Sign-off gives 14.6 ps. The files are therefore written per mode and corner, each
in an OpenROAD session with the abstracts that times the block's own constraints at that corner, and
each, read back alone in OpenSTA, gives exactly the block's slacks:

::

    handoff: amu_func_SS.sdc gives the project's slacks in 90 groups and buses
    ...
    handoff: amu_shift_FF.sdc gives the project's slacks in 90 groups and buses
    handoff: PASS, A0 in 371 s

The check was seen to fail on two bad inputs, with ``make handoff-check MODE=func CORNER=SS``. A copy of
``amu_func_SS.sdc`` with the ingress input budget set to 390 ps in place of 400 failed on every ingress
group (``port ing_tlast setup 48.008`` against ``58.008``). The block's own ``constraints/amu.sdc``,
which sources the sign-off command's helper, failed with ``the hand-off constraints read
/opt/signoff/sdc.tcl``.

The timer crashed in the first builds while writing the timing reports: a path read after a later path
search had been freed by it. Each search is now read before the next one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (func mode, route-2)
     - SS
     - FF
   * - Worst setup slack
     - +14.6 ps (``ing_tdata``)
     - +242.4 ps
   * - Worst hold slack
     - +33.4 ps
     - +10.3 ps
   * - clk insertion, without derates
     - 251.0 to 297.8 ps
     - 155.0 to 185.6 ps
   * - clk_ctrl insertion, without derates
     - 173.1 to 185.3 ps
     - 107.5 to 115.6 ps
   * - Worst crossing between the clocks, setup and hold
     - +202.5 ps, +113.4 ps
     - +611.0 ps, +21.4 ps

The build took 371 s with the machine at a load of 2 to 8, and earlier versions took 387 s at a load of
15 and 739 s at a load of 28, on at most four sessions of one thread. A first comparison of the SS
view with flat timing found its clock-to-output arcs 23 ps early (``crd_ready`` 466.3 against
489.3 ps), which the comparison below explains. A view written by OpenSTA's own command from the same
session was 12 ps early on the outputs and 31 ps short on the input's setup, so it was not taken
instead.
