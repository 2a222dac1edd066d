.. ------------------------------------------------------------------
.. qcab_port_route_1.rst     Routed partition and its timing
.. ------------------------------------------------------------------

==============================================
qcab_port_route_1: routed partition and timing
==============================================

The partition was routed on M2 to M6 from the tree of
``qcab_port_cts_1``. Global routing kept 35% of M2 and 30% of M3 in hand,
for the cells' pin access and the north-edge pins on M3, and 20% of M4
to M6. The first routes overflowed on 2,012 gcell edges, and five more
rounds cleared them::

    [INFO GRT-9038] Overflow of the first routes: 2560 tracks on 2012 gcell edges, 10 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    M3              463375        237450           51.24%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (28.5, 82.1) (30.8, 84.4) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

Setup and hold were repaired on the global routes, decap and filler
cells filled every gap of the rows, and detailed routing went from 5,068
violations to none in six rounds, with 401 mm of wire and 581,505 vias.
The kit's technology LEF has no antenna rules, so the antenna check found
nothing. Hold was then repaired on extracted wires, with routing and
extraction after each round, which ended at 1.8 ps of hold slack against
the 8 ps margin.

Two faults were found on the way. The first final report read a hold miss
of 21.5 ps at FF on ``preq_crd``, which the repair had not seen. The
report had extracted the wires without handing them to the timer, which
times an extraction only once its SPEF is read back (LPN-0014), so it
timed the layout without wires. A hold fix with delay cells built on that
timing added 242 cells. Sign-off's extraction of that layout met hold at
every corner (2.4 ps at FF) and missed setup by 4.6 ps on
``u_request.wline_crd_in``, behind one of those cells, which showed the
error. The fix was dropped. The final report now reads its SPEF back, and
the views extract with ``-for_timing``.

Sign-off's electrical group then failed on the layout without that fix::

    FAIL  electrical   12 of 13 items passed, 632 s
            fail port_buffers: 25 ports meet logic with no buffer or pad between: cclk_rst_n, cpl_valid, lclk_rst_n, link_rx_valid, link_tx_crd_dat[0] and 20 more

These are the resets, the valid and credit inputs that go straight into
gates, ``test_mode`` and the 16 scan outputs behind their lockup latches.
The tree stage now puts a ``BUFx2`` beside each such pin after the last
stitch, under ``set_dont_touch`` because setup repair removed them
otherwise. A first version buffered all 729 ports that met a register or
gate. Buffers on the data inputs crowded the north edge, and global
routing ended with 368 tracks of overflow on 276 edges (107% in the
tightest area), so inputs that meet only registers are left to hold
repair, which pads each of them at its pin. With 26 buffers the routes
came out as above.

The table below gives the figures at each step, from the final report on
extracted wires (setup at SS).

=================================  ==============  ==============  ==============
Figure                             Wires untimed   Extracted       Port buffers
=================================  ==============  ==============  ==============
CCLK worst slack, SS (ps)          +13.7           +2.8            +4.7
CCLK total negative, SS (ps)       0.0             0.0             0.0
LCLK worst slack, SS (ps)          +209.3          +179.4          +177.9
Worst hold, SS (ps)                -19.0           +17.0           +18.7
Worst hold, FF (ps)                -21.5           +0.9            +3.7
Global route overflow (tracks)     0               0               0
Router violations                  0               0               0
Cells (no fill, decap or tap)      45,633          45,633          45,828
Cell area with taps (um2)          10,248          10,248          10,241
=================================  ==============  ==============  ==============

The middle column is the same layout as the first, timed correctly. The
clock trees of the final layout on extracted wires, with 5% derates, are
given in the next table (``final_clocks.rpt``, earliest and latest
arrival at the registers).

=========  ========  ==================  ===========
Clock      Corner    Arrival (ps)        Spread (ps)
=========  ========  ==================  ===========
CCLK       SS        199.8 to 262.5      62.7
CCLK       FF        117.2 to 159.6      42.4
LCLK       SS        137.9 to 176.6      38.7
LCLK       FF        79.8 to 107.2       27.4
=========  ========  ==================  ===========

The spread holds the 10% between early and late derates, about 23 ps for
CCLK at SS, so the CCLK tree itself spans about 40 ps at SS, against the
21.3 ps that the tree builder estimated after placement. Insertion is
about 230 ps for CCLK and 157 ps for LCLK at SS, midway between early and
late.

Hold repair added cells at three steps, sorted by the sink that each
pads in the table below (``6_cts_hold_causes.rpt``,
``7_route_hold_causes.rpt`` and ``7_route_routed_hold_causes.rpt``), as
shares of the final standard-cell area of 10,183 um2.

=====================  ========  ==========  ========  =========  ===========
Cause                  Tree      Global      Routed    Area um2   Share (%)
=====================  ========  ==========  ========  =========  ===========
Domain crossing        0         0           0         0.0        0.00
SRAM pin               0         0           0         0.0        0.00
Scan segment           550       0           53        36.2       0.36
Port                   1,781     16          192       159.4      1.57
Register to register   689       1           0         48.8       0.48
Total                  3,020     17          245       244.4      2.40
=====================  ========  ==========  ========  =========  ===========

Setup repair also placed 48 buffers for hold, which the table leaves out.
No crossing is padded, because the SDC drops hold between the clocks.

Sign-off's placement, routing, electrical, slack and clocks groups were
run on the final layout. Slack agrees with the flow's final report to
1 ps: CCLK setup at SS reads +4.7 ps (``req_config[3]``) and hold at FF
+2.7 ps in ``func``. One item fails, in ``shift`` at FF::

    PASS  placement    4 of 4 items passed, 16 s
    PASS  routing      5 of 5 items passed, 535 s
    PASS  electrical   13 of 13 items passed, 590 s
    FAIL  slack        35 of 36 items passed, 592 s
            fail output_hold/shift/FF: -0.000446 ns (at least 0), u_link_tx.link_tx_data[34]$_DFF_P_/QN to link_tx_data[34]; 5 of 816 endpoints miss, by 0.000931 ns in all

In ``shift`` both clock pins carry TCLK and the port budgets count from
the mean arrival over both trees, whose reference register sits on the
CCLK tree (121.6 ps at FF) while the link output registers are clocked at
83.8 ps. The flow times only the flow SDC, where these outputs count from
the ``lclk`` pin, so its hold repair does not see the miss. Either tree
insertions closer together (LCLK nearer the plan's 250 ps) or hold repair
with the ``shift`` constraints loaded as a second mode would mend it. It
is left open.

The picture ``qcab_port_route.png`` shows the routed partition with the
units in colour. A scratch trace of the final database followed each of
the 16 chains from ``scan_in`` to ``scan_out`` through all 20,230 scan
flops and 21 latches, and found each output's polarity as the stitch
report gives it. Hold holds 3.7 ps at FF in the flow's timing, short of
the 8 ps margin. The placement was run with the default seed alone.
