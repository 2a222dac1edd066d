.. ------------------------------------------------------------------
.. hold_report_2.rst         Top hold cells, release 1.0 against 1.1
.. ------------------------------------------------------------------

=====================================================
hold_report_2: top hold cells of release 1.0 and 1.1
=====================================================

The top's hold-repair cells rose from 7,951 (release 1.0) to 9,431
(release 1.1), 3.54% to 4.27% of its cell area, with no RTL change. Both
tops were built again from their commits (f0d88ef and e250a8f, ``make
top``), which gave the same counts, and each stage's hold report by cause
(``reports/6_cts_hold_causes.rpt`` and ``reports/7_route_hold_causes.rpt``)
was read. ``make hold-share`` on the release 1.1 top gave the sign-off
classes, and the final DEFs gave the unit of the register that each hold
cell drives.

1. By cause
===========

The following table gives the hold cells that each repair stage added,
by the cause of the first endpoint that they pad.

===============  ===========  ===========  ===========  ===========  ======
Cause            1.0 clock    1.1 clock    1.0 route    1.1 route    Change
===============  ===========  ===========  ===========  ===========  ======
domain crossing            4            0           48          216    +164
SRAM pin                  21          114           20           17     +90
scan segment             430          438          220          400    +188
port                     776          274          760          525  -737
register pair          3,228        3,963        2,444        3,484  +1,775
total                  4,459        4,789        3,492        4,642  +1,480
===============  ===========  ===========  ===========  ===========  ======

Register pairs inside the top grew by 1,775 cells, 735 at the clock stage
and 1,040 at the route stage, while port cells fell by 737. The sign-off
classes of ``make hold-share`` (release 1.0 in ``hold_report_1``) agree:
register pairs 5,634 to 7,404, ports 1,558 to 809.

2. Where
========

The following table gives the units of the registers that the hold cells
drive, from the final DEFs. Cells that drive another hold cell are counted
as chained.

=========  ===========  ===========  ======
Sink       Release 1.0  Release 1.1  Change
=========  ===========  ===========  ======
chained          2,808        3,313    +505
u_rob            1,984        2,436    +452
u_mbb            1,841        2,024    +183
u_order            111           73     -38
u_csr               74           72      -2
u_req_arb           20           28      +8
=========  ===========  ===========  ======

By place, the north band's middle third took 748 more cells, its west
third 384 and the south strip 343, and its east third 5.

3. Cause
========

The growth sits on the ROB's register pairs and on longer chains. Release
1.1 removed about 7,400 repeaters, most of them on the ROB's 512-bit
lines between its bank read registers, the centre register and the side
registers, and moved the centre register midway between the banks. Those
paths lost the delay of their repeaters while the tree still clocks the
capturing registers up to 60 ps apart, so more of them fall under the hold
margin of the clock stage and of routing. Why the port cells fell by 737
was not traced. This reading rests on the counts above, and no path of
the two tops was compared one by one.
