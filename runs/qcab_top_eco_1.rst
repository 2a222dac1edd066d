.. ------------------------------------------------------------------
.. qcab_top_eco_1.rst        Output budgets and the ECO stage
.. ------------------------------------------------------------------

=================================================
qcab_top_eco_1: output budgets and the ECO stage
=================================================

The final layouts of commit 180b50f (the layouts of ``qcab_top_route_4``
rebuilt) left three sub-picosecond misses that sign-off does not see:
the flow's timer read the partition's ``csr_outstanding[0]`` 0.9 ps short
and the top's ``mesh_rsp_rd_crd`` 1.0 ps short, and flat timing read
``mesh_rsp_rd_crd`` 0.2 ps short, where sign-off met both outputs by about
30 ps. This run found where the readings part, added the ECO stage
``8_eco`` at both levels and built both levels again with it (build of
commit 33e4c27 with the clock branch aims of ``qcab_top_branches_1``).

1. Where the readings part
==========================

Both timers were given the same final database and the same SPEF of the
flow's extraction, and the top's ``func`` constraints at SS, so that only
the timer differs. The mean CCLK register arrival, which the port budgets
count from, is the same in both, 394.86 ps in the layout tool and
394.88 ps in OpenSTA, over the same registers (rising-edge registers of
CCLK without macros, clock gates and the PCLK divider), and each tool
picks a register within 0.1 ps of that mean as the budget's reference
pin. The data arrival at ``mesh_rsp_rd_crd`` is 626.28 ps and 626.32 ps.

The two timers differ in the clock arrival that they take at the
reference register for a setup check of an output. The layout tool takes
the early arrival, derated by 0.95, and credits the clock path that the
reference shares with the launching register. OpenSTA, which sign-off
runs, takes the late arrival, derated by 1.05, and credits nothing::

    layout tool   1109.98 ^ u_mbb.g_port[3].in_data[60]$_DFF_P_/CLK
                   -22.20   clock uncertainty
                    18.26   clock reconvergence pessimism
                  -480.00  626.04   output external delay
                            -0.24   slack (VIOLATED)

    OpenSTA       1162.66 ^ u_rob.g_cpl[0].out_data[31]$_DFF_P_/CLK
                   -22.20   clock uncertainty
                     0.00   clock reconvergence pessimism
                  -480.00  660.46   output external delay
                            34.15   slack (MET)

The early and late arrivals at a register 395 ps down the tree lie 52 ps
apart under the 5% derates, and the credit takes back 18 ps, so the
layout tool reads a CCLK output 34 ps worse than OpenSTA. The partition
shows the same at ``csr_outstanding[0]`` (mean 222.21 ps and 222.27 ps,
29 ps between the readings). Sign-off's own extraction moves its figure
by a few more picoseconds. Extraction, derates and the registers of the
mean are therefore not the cause. The layout tool's reading is the
stricter, and the flow and the flat check keep it.

2. ECO stage
============

``8_eco`` (``flow/common/eco.tcl``) reads the routed database, extracts as
the final step does, and for every end within 5 ps of setup at SS moves
the cells of its worst path to SLVT. Registers, clock cells and hold
cells keep their threshold voltage, and a swap that takes a cell's hold
slack at FF under the 8 ps margin, and lower than it was, is taken back.
The three threshold voltages of a cell share their footprint and pin
shapes, so the routing stands. Ends that still fail are repaired on the
routes by resizing and buffering, with routing and extraction after each
round (``repair_setup_routed``).

The table gives the two stages of the ECO on the layouts of this build.

=========  ============================  =========  ==============  ===============  =========
Level      Ends within 5 ps before       Swaps      Routed repair   Flow setup after Hold FF
=========  ============================  =========  ==============  ===============  =========
qcab_port  5, worst -0.9 ps              6 INV      resizing only   +5.8 ps          +2.7 ps
qcab_top   228, worst -8.4 ps            53         2,263 cells     +0.2 ps          +2.5 ps
=========  ============================  =========  ==============  ===============  =========

The partition's output inverter at ``csr_outstanding[0]`` drove the pin
and its 10 fF load as an INVx1 behind two hold cells, and the routed
repair resized it. The top's clock tree of this build put the
``u_rob.rsp_data`` registers behind the mean (ends of the mesh input
``mesh_rsp_rd_data`` at -8.4 ps before the ECO), and the routed repair
closed them. The flow gates then passed at both levels::

    PASS qcab_port_setup 5.84  (ps at wline_mask[20])
    PASS qcab_top_setup 0.22  (ps at u_rob.rsp_data[17]$_DFF_P_/D)
    PASS qcab_top_hold_ff 2.52  (ps at mesh_req_rd_addr[22])

Sign-off's timing group on this top passed 42 of 42 items with setup
+3.5 ps and hold +1.2 ps (``--only slack``, 584 s).

3. Flat timing
==============

Flat timing, which runs one corner in the layout tool, still misses func
setup at SS, now by 14.0 ps at 160 ``mesh_wdat_data`` outputs::

    FAIL flat_timing -14.0 ps (setup, func, SS)
    PASS flat_timing 2.8 ps (hold, func, FF)

Its session loads SS alone and so picks another reference register than
the flow's two-corner session, ``u_rob.g_queue[1].data[129]``, whose
early arrival (374.6 ps) with 11.6 ps of credit sets the budget. The
failing outputs carry two hold cells each (HB1 and HB3, 110 ps at SS)
that meet the 30 ps output hold at FF. An ECO on that single-corner
reading was tried on the same routed top. It met flat setup by +4.2 ps,
but its routed repair resized those hold cells and flat hold at FF failed
by 6.4 ps at 14 ``mesh_wdat_data`` outputs. With the hold cells held, the
repair left 201 ends failing by up to 9.0 ps. A margin of 20 ps in the
flow's two-corner reading moved 268 cells to SLVT and repaired on the
routes, and flat setup still read -12.8 ps, because the flow's reading
does not see those outputs within 20 ps. The mesh outputs have no
window left between the layout tool's setup reading and the output hold
at FF on this layout, so flat timing stays in ``signoff/pending`` with the
figure of the flow's ECO.

4. Not done
===========

The output registers' clock branch was not moved. An earlier clock at
``u_mbb.mesh_wdat_data`` gains setup only by taking the same amount from
the output hold that the hold cells now meet.
