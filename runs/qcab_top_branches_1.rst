.. ------------------------------------------------------------------
.. qcab_top_branches_1.rst   Clock branch aims from routed arrivals
.. ------------------------------------------------------------------

==================================================
qcab_top_branches_1: branch aims from routed arrivals
==================================================

The top's clock stage feeds each SRAM pair, each partition's ``cclk`` pin
and the PCLK divider from a branch of its own, tapped from the tree net
whose arrival on placement estimates comes nearest an aim. Until now the
aims carried one correction for every SRAM pair (25 ps) and one for every
partition (20 ps), taken from an earlier layout. On the rebuilt layouts of
commit 180b50f the south-strip registers sat -36.9 to +46.8 ps from the
partition registers that they face and the SRAM clock pins 12.4 to
50.3 ps early. This run takes each branch's aim from routed arrivals and
judges the offsets.

1. Aims from a routed layout
============================

The clock check now prints each SRAM clock pin's offset from the mean
CCLK register and, for each partition, the offsets of its south-strip
pairs and their mean. ``flow/qcab_top/branch_aims.py`` reads these from
a routed layout and moves each branch's aim by what that layout missed:
an SRAM pair by its pins' mean offset against 50 ps early, and a
partition by its pairs' mean against zero. It writes
``flow/qcab_top/branch_aims.tcl``, which the clock stage reads. The table
that stands was written from the layouts of commit 180b50f::

    python3 flow/qcab_top/branch_aims.py OLD_AIMS build/checks/clocks/func_ss.clocks \
        --run qcab_top_route_5 > flow/qcab_top/branch_aims.tcl

The layout built with it is the closure build of commit 33e4c27, with the
ECO stage of ``qcab_top_eco_1``. A third layout, built from the same
partition with the former fixed corrections, separates the effect of the
table from that of the partition's ECO.

2. Offsets
==========

The table gives the offsets of the three layouts, top less partition for
the south strip and against the mean CCLK register for the SRAM pins.

===================  ============================  ============================  ============================
Item                 180b50f, fixed corrections    Same partition as the table,  Table from routed arrivals
                                                   fixed corrections
===================  ============================  ============================  ============================
u_port0 pairs        -36.9 to +12.7, mean -14.4    -60.0 to +39.9, mean -17.7    -20.8 to +22.2, mean +1.9
u_port1 pairs        -23.6 to +18.7, mean -6.0     -43.8 to +57.2, mean -22.2    -21.6 to +31.7, mean -0.9
u_port2 pairs        -33.5 to +1.3, mean -22.2     -42.4 to +60.7, mean -7.3     -7.2 to +25.0, mean +10.3
u_port3 pairs        -14.5 to +46.8, mean +19.1    -30.5 to +63.2, mean +11.9    -44.3 to -8.3, mean -27.7
SRAM clock pins      -50.3 to -12.4                -41.3 to -17.8                -61.3 to -29.8
===================  ============================  ============================  ============================

Three partitions came within 11 ps of centre and every SRAM pair within
the window, but ``u_port3`` went from +19.1 to -27.7 ps. Its branch is a
single unbuffered wire from a tap, and the nearest taps to its aim lay
5 ps apart on estimates while the tree itself moved between the layouts
(mean CCLK register 437.1 ps on estimates before, 449.4 ps after). One
round of the table therefore does not converge to zero, and a second
round would start from this layout.

3. Hold cells
=============

The hold report of each layout gives the top's hold-repair cells by
cause, in cells.

=================  ==========  ===============  ==========
Cause              180b50f     Fixed, same      Table
                               partition
=================  ==========  ===============  ==========
Domain crossing    460         75               52
SRAM pin           35          77               42
Scan segment       844         811              665
Port               1,920       936              1,558
Register pair      6,660       9,459            5,634
Total              9,919       11,358           7,951
Share of area      4.20%       4.69%            3.54%
=================  ==========  ===============  ==========

On the same partition, the table's aims took 3,407 cells off the top
(30%), 3,825 of them register pairs, and the fixed corrections ended
9.7 ps short of setup after the ECO, against +0.2 ps with the table.

4. Judged offsets
=================

The clock check now judges each partition's pairs within 50 ps and each
SRAM clock pin 25 to 75 ps early, which the specification derives in
section 7 from the hold and setup figures of this layout. Its bad case
also turns the branch buffer of one SRAM pair into a delay cell, which
fails the SRAM window on that pair's pins. The fixed corrections failed
the south strip on all four partitions (up to 63.2 ps). The table passed
every item.

5. Not done
===========

A second round of the table was not run, and the taps are not tuned
with delay cells, so a partition's mean stays within about 30 ps of
centre rather than within the tap step.
