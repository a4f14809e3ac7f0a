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
route-8 and b0-2. Not run on these views: sign-off's rebuild check (``--only rebuilt``), the
comparison of a view with flat timing, and the abstract in a top-level router. The whole sign-off run
of both revisions from commit 02d9785 includes the rebuild check.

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
15 and 739 s at a load of 28, on at most four sessions of one thread. The SS timing view was read as a cell in a small top in OpenSTA and compared with flat timing of the
netlist under the constraints without the input driver. The setup requirement of ``ing_tvalid`` agrees
within 1 ps (162.0 against 161.6 ps), but the clock-to-output arcs are 23 ps early (``crd_ready`` 466.3 against 489.3 ps,
``ing_tready`` 475.0 against 498.4 ps). A view written by OpenSTA's own command from the same session
was 12 ps early on the outputs and 31 ps short on the input's setup, so it was not taken instead. The
cause is open, and the integration notes ask a top for 25 ps more on the outputs. Not checked: the TT
and FF views against flat timing, the other ports, and the abstract in a top-level router.
