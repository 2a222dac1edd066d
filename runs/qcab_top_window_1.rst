.. ------------------------------------------------------------------
.. qcab_top_window_1.rst     Output window ECO at the top
.. ------------------------------------------------------------------

================================================
qcab_top_window_1: output window ECO at the top
================================================

Flat timing of the ``signoff_run_1`` layouts (commit d7a1683) missed
``func`` setup at SS by 14.0 ps at 160 mesh outputs, while the flow's own
timer met them and sign-off read +34.8 ps there. ``qcab_top_eco_1``
explained the gap to sign-off. This run finds the gap between the flow
and flat timing, closes it with a new ECO stage ``9_window`` on the routed
top, and times the result. The layouts up to ``8_eco`` are those of
``signoff_run_1``, unchanged.

1. Where the flow and flat timing part
======================================

The flow's stages load SS and FF in one session. The port budgets'
helper then takes the register whose arrival lies nearest the mean at
both corners, which at the top is an MBB register
(``u_mbb.g_port[2].line_data[402]``). Flat timing and sign-off load one
corner a session and take the register nearest that corner's mean, a ROB
register at each corner here (``u_rob.g_queue[1].data[129]`` at SS,
``u_rob.centre_data[290]`` at FF). The registers arrive within 2 ps of
each other, but the MBB register shares far more of the clock path with
the MBB's output registers, so the layout tool credits it 32.3 ps of
common-path pessimism at SS against 11.6 ps for the ROB register, and
18.8 ps against 7.0 ps at FF. The same outputs read so in the three
sessions, all on the final SPEF:

=====================  =========================  =========================
Reading                ``mesh_wdat_data[247]``    ``mesh_wdat_data[285]``
                       setup SS / hold FF         setup SS / hold FF
=====================  =========================  =========================
Flow, SS and FF        +5.2 / +23.7 ps            +31.1 / +13.8 ps
One corner, SS         -14.0 ps                   +11.9 ps
One corner, FF         +12.7 ps                   +2.8 ps
=====================  =========================  =========================

Reading the SPEF once for both corners or once for each (with
``-corner``) gives the same figures, so the parasitics are not the
cause. The flat session and a one-corner session of the top with the
partition's views agree to 0.1 ps on these outputs.

The failing outputs run from an SDFHx1 through an inverter, one or two
hold cells (HB1 to HB3, RVT) and an output buffer. In the one-corner
readings every one of them keeps hold at FF to spare: the failing 156
``mesh_wdat_data`` outputs hold 8.0 to 18.5 ps at FF (mean 14.2 ps). Their
hold cells leave more than the output hold needs on the routed layout,
and the flow's own reading, with its larger credit, sees 23.7 ps at
``mesh_wdat_data[247]``. A faster threshold voltage on them therefore gains
setup at SS at a small cost in hold: ``mesh_wdat_data[247]``'s HB3 moved to
SLVT gains 32.9 ps at SS and costs 6.7 ps at FF.

2. The stage
============

``9_window`` (``flow/common/window.tcl``) reads ``8_eco``'s database and
SPEF, with the sign-off ``func`` constraints, in four sessions of one
corner each. The first, at SS, tries each faster threshold voltage of
every cell on the worst path of each end under 3 ps and records the setup
gain. The second, at FF, records the hold that each of those swaps leaves
at the cell's output. The third, at SS, takes the swaps for each end in
the order of least hold spent for each picosecond gained, until the end
reaches 3 ps or its path's hold would fall under 3 ps. The fourth, at FF,
takes back any swap whose cell reads hold under 3 ps. Registers, clock
cells and cells under dont_touch keep their masters. The final step then
reads ``9_window``'s database.

The stage ran in 34 s on the top of d7a1683. It found 273 ends under
3 ps (239 ``mesh_wdat_data``, 12 ``mesh_wdat_mask``, one each of
``mesh_wdat_tag`` and ``mesh_rsp_rd_crd``, and 20 ``u_rob.rsp_data``
registers behind the ``mesh_rsp_rd_data`` inputs), swapped 344 cells and
took none back::

    101 INVx1 LVT to SLVT       99 HB2xp67 RVT to LVT      61 HB2xp67 RVT to SLVT
     33 HB3xp67 RVT to LVT      26 BUFx4 RVT to SLVT       12 BUFx2 RVT to LVT or SLVT
     10 HB3xp67 and HB1xp67 RVT to LVT or SLVT

3. Results
==========

The table gives the figures before (``signoff_run_1``) and after the
stage, on the same layout otherwise.

===============================  ===================  ===================
Item                             Before               After
===============================  ===================  ===================
Flat setup, func SS              -14.0 ps, 160 ends   +3.0 ps, 0 ends
Flat hold, func FF               +2.8 ps              +2.8 ps
Flat hold, func TT               +11.7 ps             +11.7 ps
Flat setup, shift SS             +82.5 ps             +82.5 ps
Flat hold, shift FF              +5.7 ps              +5.7 ps
Flow gate, setup                 +0.22 ps             +2.42 ps
Flow gate, hold FF               +2.52 ps             +2.52 ps
SLVT share, top                  21.1%                21.3%
Hold cells, top                  7,951 (3.54%)        7,951 (3.54%)
===============================  ===================  ===================

By port group, in the one-corner readings:

====================  =====  =======================  ===================
Group                 Ends   Setup SS                 Hold FF
====================  =====  =======================  ===================
``mesh_wdat_data``    512    -14.0 to +3.0 ps         +2.8 to +2.8 ps
``mesh_wdat_mask``    64     -7.0 to +3.4 ps          +3.8 to +3.8 ps
``mesh_wdat_tag``     8      -1.0 to +6.2 ps          +8.4 to +8.4 ps
``mesh_rsp_rd_crd``   1      +2.3 to +10.9 ps         +14.4 to +12.3 ps
====================  =====  =======================  ===================

The worst hold at FF stays at ``mesh_wdat_data[285]``, an output that the
stage did not touch. With flat timing passing, its row leaves
``signoff/pending``, which is now empty.

4. Sign-off timing
==================

Sign-off's timing groups on this layout (``signoff run
signoff/qcab_top.toml --only timing``, 2,658 s) passed every item, with
setup moving from +3.5 to +5.2 ps because the ``u_rob.rsp_data`` registers
behind ``mesh_rsp_rd_data`` gained too::

    PASS  slack        42 of 42 items passed, 538 s
    PASS  sdc          26 of 26 items passed, 2658 s
    figures: period_ns=0.7407 setup_slack_ns=0.005179 hold_slack_ns=0.001183 ...

``make signoff`` from a clean checkout of commit f0d88ef
(``signoff_run_2``) rebuilt this layout byte for byte and judged it
whole, with SIGNOFF PASS at both levels and every line passing.
