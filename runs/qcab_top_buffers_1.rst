.. ------------------------------------------------------------------
.. qcab_top_buffers_1.rst    Census of the top's buffers and inverters
.. ------------------------------------------------------------------

=====================================================
qcab_top_buffers_1: buffers and inverters of the top
=====================================================

The routed top of commit 180b50f (run ``qcab_top_route_5``) holds 68,813 buffers, inverters and
delay cells among its 113,532 cells (60.6%), against 17,799 in its
synthesized netlist. This record sorts them by the nets that they drive
and by the stage that added them, and names the settings behind them.

1. Census
=========

A layout-tool script reads the final database at the slow corner with
its extracted parasitics. Every cell whose master begins with BUF, INV,
HB or CKINV is a repeater. Its chain is followed back to the first cell
or port that is not a repeater and forward to the first sinks that are
not, and the repeater takes the first class of the table below whose
rule holds. The stage is found by instance name in the synthesized
netlist and in each stage database, and the placement stage was run
again with the names written after each repair command. That replay
gave exactly the stage's own database.

The classes are decided in this order.

==============  ==========================================================
Class           Rule
==============  ==========================================================
hold            cell named ``holdN`` by hold repair
port            port buffer (``inputN``, ``outputN``), or a chain from or
                to a link or AXI4-Lite port
clock           chain that reaches a clock pin, or starts at a clock port
test            chain from ``scan_en``, ``test_mode`` or ``scan_in``, or
                one whose sinks are all scan pins
reset           chain from a ``*_rst_n`` port or a reset synchronizer
partition       chain that reaches a partition pin or starts at one
mesh            chain from or to a ``mesh_*`` port
rob, mbb        sinks mostly in ``u_rob`` or ``u_mbb`` (their SRAMs too)
unit            sinks mostly in another unit, named after it
==============  ==========================================================

2. Buffers by class
===================

The table gives each class with its area and the power that the timer
estimates at default activities. The last four columns count the
repeaters by the stage that added them (the clock stage includes 21
from the scan stitch).

==============  ======  ========  ========  =========  =========  ======  =======
Class           Count   Area um2  Power mW  Synthesis  Placement  Clock   Routing
==============  ======  ========  ========  =========  =========  ======  =======
rob             20,738  1,851.9   42.2      4,515      16,191     32      0
mbb             11,213  835.0     12.8      4,138      7,052      23      0
hold            9,919   711.1     2.5       0          0          4,544   5,375
unit u_order    8,086   501.1     10.5      5,339      2,746      1       0
partition       7,971   631.6     1.7       2,114      5,857      0       0
test            2,838   360.0     1.5       2          2,691      145     0
port            2,603   210.9     1.2       42         2,561      0       0
unit u_req_arb  1,788   135.3     3.0       625        1,163      0       0
clock           1,363   271.8     12.3      0          0          1,363   0
top level       1,138   100.0     1.0       46         1,092      0       0
mesh            696     30.7      0.1       696        0          0       0
other           460     38.8      0.2       158        288        14      0
Total           68,813  5,678.3   89.0      17,675     39,641     6,122   5,375
==============  ======  ========  ========  =========  =========  ======  =======

The row top level counts repeaters whose sinks lie outside every unit,
and the row other holds ``u_csr``, ``u_clkrst`` and the resets. The
estimate puts the whole top at 249 mW, so repeaters draw about 36%
of it, and the ROB's alone 17%.

3. Buffers by stage
===================

Placement adds 58% of the final repeaters. The table follows the
placement stage step by step, with the repeaters that each step added
and removed and those of its additions that stand in the final layout.

====================================  ======  =======  =========
Step of placement                     Added   Removed  In final
====================================  ======  =======  =========
Port buffers                          2,577   0        2,561
Timing-driven global placement        34,586  63       26,743
Electrical repair                     5,104   0        3,706
Setup repair                          6,633   9,280    6,631
====================================  ======  =======  =========

Of the 17,799 synthesized repeaters 17,675 reach the final layout.
The clock stage adds 6,101 (1,363 clock buffers and 4,544 hold cells)
and routing adds 5,375 hold cells.

4. Causes
=========

4.1 Timing buffering at placement
---------------------------------

Most repeaters serve delay, not a limit. The 33,330 cells that setup
repair names ``rebuffer`` make up 48% of all repeaters, and 13,915 of
them sit in the ROB class. Repeaters on the ROB trees that run over
100 um (1,658 trees, 12,433 repeaters) stand one every 29 um. For
example, ``u_rob.bank0_held_data[280]`` runs from its register at
x = 63 um through seven BUFx3 to a single OAI22 of the bank select at
x = 352 um. At the slow corner one BUFx2 to BUFx12 can drive 185 to
224 um of wire within its slew and load limits, so these are delay
repeaters. The held data registers of the two banks stand 370 um apart,
and every read bit of bank 0 crosses the band to the select near
bank 1.

Timing-driven global placement inserts 34,586 repeaters by itself
(``place.tcl``, ``global_placement -timing_driven -density 0.5``), with
31% more cell area at its first repair. Placement repeated with that
repair left off (``-keep_resize_below_overflow 0``) gave 6,141 fewer
repeaters, and setup still met, as the next table shows. The slacks are
those of placement, with ideal clocks.

=====================================  =========  =======  =======  ========
Placement trial                        Repeaters  CCLK ps  PCLK ps  Area um2
=====================================  =========  =======  =======  ========
As built                               57,356     +44.4    +182.1   90,542
Repair in global placement left off    51,215     +41.4    +82.9    90,277
Area price of setup repair at default  57,406     +33.3    +172.6   90,534
Both                                   51,134     +48.9    +67.0    90,241
=====================================  =========  =======  =======  ========

The saving falls on the MBB (2,025), ``u_order`` (1,308), the ROB
(1,019), the top level (870) and the partition buses (844). The area
price of setup repair (``set_opt_config -area_per_period 20``) adds no
repeaters of note.

4.2 Electrical repair
---------------------

No limit is tighter than the library's. The constraints and the
scripts set no ``set_max_transition``, ``set_max_capacitance`` or
``set_max_fanout``, and every electrical repair runs without slew or
load margin and without a wire-length limit. The limits are the
libraries' own: 320 ps on every cell pin, 227 ps on the SRAM pins, and
on the partition's view 320 ps with 46.08 fF on 654 outputs and
92.16 fF on 161. Electrical repair at placement added 5,104 repeaters,
519 of them behind tie cells, and the cells that electrical repair
named number 3,920 in the final layout.

4.3 Synthesis
-------------

Of the 17,675 synthesized repeaters in the final layout, 17,660 are
inverters and 14,557 of them follow a register's QN (695 um2). The kit's
flip-flops have QN alone, and synthesis keeps each register's polarity
so that sign-off can pair registers with the RTL. The mesh class holds
synthesized cells alone, 688 of its 696 being such inverters.

4.4 Hold, ports, clocks and test
--------------------------------

Hold cells make 14.4% of the repeaters but 2.8% of the estimated
repeater power. Routing adds 5,375, of which 4,109 lie between
registers, 830 at ports, 419 in scan segments and 17 at SRAM pins,
because its repair pads every end to the 8 ps margin. The 2,561 port
buffers are asked for by sign-off's electrical check. The ``scan_en``
tree holds 2,672 repeaters under its 1,350 ps bound. The clock trees
hold 1,363 buffers.

5. Changes
==========

The changes that follow from the census are listed below.

=================================  ===============================================  =========================
Setting                            Change                                           Result
=================================  ===============================================  =========================
Timing-driven global placement     add ``-keep_resize_below_overflow 0``            tried to the final step,
                                                                                    not taken
Setup repair's area price          leave at 20, no repeater gain                    placement only
ROB bank read path                 place the bank select midway between the banks   not tried
                                   with a region, or register the data there
Hold margin at routing             keep, see qcab_top_route_4, section 3            not tried
Electrical limits                  none to loosen                                   none found
=================================  ===============================================  =========================

The placement setting was then taken through the whole flow, on the
closure commit 33e4c27 with the branch aims of ``qcab_top_branches_1``.
It gave 63,289 buffers and inverters in the final layout against 66,908,
but after the clock stage and routing the ECO stage ended 9.8 ps short of
setup at three ends (the
AXI4-Lite read data at -19.4 ps before its routed repair) with 823 pins
at or over a slew or load limit in the repair's last round, against
+0.2 ps and none without it. The setting therefore stays out. The
repeaters that timing-driven placement adds serve delay on the long ROB
and MBB buses, and they are the price of meeting setup with the north
band's present arrangement, which the census gives for the area and
power job after release.

6. Failed and not checked
=========================

The placement trials ran with placement estimates, and only the one
setting went on to routing. The power figures use the timer's default
activities, which give 249 mW where sign-off gives 278 mW, so they rank
the classes and are no sign-off figure. The class rules follow one chain
of each repeater, and a chain that serves several classes goes to the
first rule that holds. The stage of a repeater is that of its name, so a
resized cell keeps its stage, and a name that came back after removal
counts from its last return. The ROB change was not tried.

7. Census of the closure build
==============================

The census is ``make buffer-census`` (``flow/census/``). On the closure
build (commit 33e4c27, the layouts of ``qcab_top_eco_1``) it counts
66,908 repeaters among 111,606 cells: ROB 22,537, MBB 11,019, partition
buses 8,202, ``u_order`` 7,966, hold 7,951, port 2,603, test 2,200,
clock 1,368 and mesh 696. Placement added 38,671 of those in the final
layout, the clock stage 6,536, routing 3,492 and the ECO stage 497, and
the replayed placement matched the stage's database name for name. The
repeaters draw about 87 mW of the 249 mW that the timer estimates at its
default activities.
