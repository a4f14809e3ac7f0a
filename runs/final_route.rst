Final route of the A0 layout
============================

The RTL of commit c3aaaa5 (55,742 synthesized cells with the ingress pacing and the read-ahead) went
through the whole flow with the rebuilt power grid (see the power grid record) and a second slew repair
at global route. This is the layout that the sign-off runs in runs/signoff.csv judge.

==============================  ============================================
figure                          value
==============================  ============================================
setup WNS, SS, sign-off         +14.6 ps (ing_tdata[147] to u_ingress.u_pace.candidate_length[2]), TNS 0
hold, SS / FF, sign-off         +33.4 ps / +10.3 ps
clk insertion / skew, SS        293.9 ps / 37.4 ps, 21 macro clock pins included
clk_ctrl insertion / skew, SS   184.0 ps / 3.5 ps
worst clock slew                50.7 ps at SS, from the flow's extraction
worst data transition, SS       103.1 ps, one pin over 90 ps, none over 120 ps
static drop, VDD / VSS          1.20% / 1.11% (estimate: macro power from Liberty and the specification)
global route                    no overflow (327 gcell edges over the adjusted capacity, all with free tracks)
router violations               0
placed cells                    85,995 (14,853 flops, 4,511 hold buffers), no SLVT, LVT 25.7%
utilization                     51.8%, die 349.6 x 218.4 um
==============================  ============================================

The latest setup path now starts at an ingress data pin and ends in the pacing logic that decides
ing_tready, which counts the cost of the beat at the port. The grant loop and the read convergence meet
with more margin (SS, sign-off's parasitics, timed from sign-off's database with the project's SDC):

::

    grant loop, head FIFO to credit update
      Startpoint: g_queue[6].u_queue.u_fifo.head[54]$_DFFE_PP_
      Endpoint: u_dispatch.u_credit.err_credit$_SDFF_PP0_            77.1 slack (MET)
    grant loop, queue read select to per-queue credit eligibility
      Startpoint: g_queue[5].u_queue.u_fifo.read_select[1]$_SDFFE_PP0P_
      Endpoint: u_dispatch.head_credit[5]$_DFF_P_                    87.5 slack (MET)
    read convergence, bank-pair register through the 8:1 tree
      Startpoint: g_queue[0].u_bank_pair.read_data[218]$_DFF_P_
      Endpoint: u_dispatch.u_output.dsp_tdata[218]$_DFF_P_          138.5 slack (MET)

The project's clock check read 60.5 ps at clkbuf_1_0_0_clk/A when it was given sign-off's SS
parasitics instead of the flow's, which is over the 60 ps clock limit. Sign-off's own clock-pin slew
check does not cover that pin. The flow's extraction, which the committed check reads, gives 50.7 ps at
worst. This is listed as an open item until the check runs on sign-off's parasitics.
