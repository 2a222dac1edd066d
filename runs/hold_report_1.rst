.. ------------------------------------------------------------------
.. hold_report_1.rst         Hold-repair cells by cause, both levels
.. ------------------------------------------------------------------

==========================================
hold_report_1: hold-repair cells by cause
==========================================

``make hold-share`` wrote this report in ``make signoff`` (run
``signoff_run_1``, commit d7a1683) on the final layouts of both levels.
It counts every cell named ``holdN`` by a repair, before or after setup
repair, classes it by the first endpoint that it pads, and takes the worst
hold slack at the endpoints of each cause in every sign-off mode and
corner, on the flow's extraction and, at the top, with the partition's
timing view of the corner. The partition counts its cells from before
setup repair at both of its repair stages, so that the hold cells that
setup repair adds are counted too.

The report is given below as written::

    level                cause  cells  area_um2  share_pct  func_ss_ps  func_tt_ps  func_ff_ps  shift_ss_ps  shift_tt_ps  shift_ff_ps
    ---------  ---------------  -----  --------  ---------  ----------  ----------  ----------  -----------  -----------  -----------
    qcab_port  domain crossing      0       0.0       0.00           -           -           -            -            -            -
    qcab_port         SRAM pin      0       0.0       0.00           -           -           -            -            -            -
    qcab_port     scan segment    581      34.9       0.34        36.1        17.4         8.0         36.1         17.4          8.0
    qcab_port             port   1960     167.7       1.64        42.2        21.8         9.0         55.9         35.2         21.5
    qcab_port    register pair    688      48.9       0.48        52.3        24.6         2.1         52.3         32.2         19.7
    qcab_port            total   3229     251.6       2.47        36.1        17.4         2.1         36.1         17.4          8.0
    qcab_top   domain crossing     52       3.3       0.02        91.0        58.4        40.1         91.0         58.4         40.1
    qcab_top          SRAM pin     42       3.2       0.02       120.5        58.6        24.3        120.5         58.6         24.3
    qcab_top      scan segment    665      45.7       0.27        36.4        21.0         9.6         36.4         21.0          9.6
    qcab_top              port   1558     129.9       0.77        52.1        28.0        13.1         25.0         10.0          6.5
    qcab_top     register pair   5634     418.9       2.47        47.7        22.2         2.8         26.0         10.6          6.7
    qcab_top             total   7951     600.9       3.54        36.4        21.0         2.8         25.0         10.0          6.5
    
    PASS hold_repair_share 2.47% (qcab_port, 3229 cells of 10199.2 um2, limit under 7%)
    PASS hold_repair_share 3.54% (qcab_top, 7951 cells of 16963.4 um2, limit under 7%)

Both levels stay under the 7% of cell area that the specification allows.
At the top, the partition boundary (domain crossing) takes 52 cells, and
most cells pad register pairs inside the top (5,634, 2.47%). The worst
slack of a class, 2.8 ps at FF for the top's register pairs, is the
flow's reading. Sign-off reads the top's hold at +5.5 ps func FF and
+1.2 ps shift FF.
