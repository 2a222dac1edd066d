.. ------------------------------------------------------------------
.. qcab_top_route_1.rst      Top clock trees and first routing
.. ------------------------------------------------------------------

=============================================
qcab_top_route_1: clock trees and routing
=============================================

The top's clock trees (stage 6_cts) and routing (7_route) ran after the
global routes of qcab_top_grt_1, with the views of a routed partition
(cclk pin 11.6 fF, insertion 180 to 284 ps at the slow corner). The
trees are built and timed at the slow corner and hold is repaired at
the slow and fast corners. The flow's SDC is read again after
``set ::clock_tree_built 1``, so that the port delays follow the mean
register arrival.

1. Clock trees
==============

The tree builder takes CCLK from the north-centre pin to the top's
23,000 registers and the four partition pins, which carry their own
insertion delay from the views. Three parts of the tree are then set by
script:

- The 24 SRAM clock pins are taken off CCLK before the tree is built,
  so that the builder neither balances the registers against them nor
  puts them on a macro tree. Each pair of macros then gets a BUFx12 in
  its pin channel, fed from the tree net that brings the pair closest to
  50 ps ahead of the mean register arrival.
- The LCLK pins of the partitions are joined to their south pins again,
  which takes out the four buffers that the builder put on them. The top
  has no LCLK sinks.
- The PCLK divider is fed the same way as the SRAMs, early enough that
  the PCLK tree behind the mux ends near the CCLK registers. The mux and
  its inverter are held beside the divider while the tree is built.
  Left free, the builder moved the mux 95 um toward the PCLK registers,
  and repair then buffered the divider's output as data, which put the
  PCLK registers at 845 ps.

The table below gives the clock arrivals at the slow corner after the
stage. Partition registers are the pin arrival plus the view's clock
tree path (180 to 233 ps at the pins' slew).

================================  ==================  ===================
Sinks                             arrival (ps)        aim
================================  ==================  ===================
top CCLK registers, 5% to 95%     432.4 to 457.5      balanced
top CCLK registers, latest        473.7
partition cclk pins               213.2 to 220.0
partition registers (views)       about 393 to 453    within 120 ps flat
SRAM clock pins                   30 to 55 ahead      about 50 ahead
PCLK registers                    463.2 to 478.1      at most 450
LCLK partition pins               14.9                no top sinks
================================  ==================  ===================

Top and partition registers lie within about 80 ps of each other, on
the views' clock tree paths, and the SRAM pins run 30 to 55 ps ahead.
PCLK misses its limit by up to 28 ps. Its registers are clocked 36 ps
after the CCLK mean, within the 50 ps asked for, but the divider's feed
is a long unbuffered wire from an early tree net, and the search for a
tap stopped at the nearest one that it found.

After hold repair at both corners the stage gave the following
figures, on placement estimates.

============  ===========  ===========  =========  =============
Clock         WNS (ps)     TNS (ps)     failing    hold (ps)
============  ===========  ===========  =========  =============
CCLK          -0.7         -0.7         1          +26.3 ss
LCLK0..3      +167.8       0            0          +9.2
PCLK          +225.4       0            0          +11.0
all           -0.7         -0.7         1          -0.3 ff
============  ===========  ===========  =========  =============

The stage added 4,380 hold cells (313.7 um2, 1.96% of the standard-cell
area), and the top then held 104,867 cells (60,271 buffers), 43.6% LVT,
47.6% RVT and 8.7% SLVT. It ran in 135 s.

2. Routing
==========

Behind the tree, global routing found 14,238 tracks over the adjusted
capacity, 1.2% of the die above what detailed routing can fill and the
worst place (121%) beside the MBB's west regfile, and 13,521 after
repair. Repair on the global routes' parasitics and hold repair took
CCLK to -136.4 ps (TNS -20.0 ns, 517 endpoints), most of it
on the 512-bit completion path from the west side register to port 0
(``u_rob.west_data`` to ``u_rob.g_cpl[0].out_data``), a chain of a
dozen small buffers, on the partition status into the
register block, and on the write data to ROB bank 1. The repair grew
the top to 126,302 cells, 81,711 of them buffers, and 22.1% SLVT.

Detailed routing to M7 on 4 threads stopped after five rounds, and
kept the last round's result rather than the best:

::

    [INFO DRT-0199]   Number of violations = 830.
    [INFO DRT-0199]   Number of violations = 297.
    [INFO DRT-0199]   Number of violations = 667.
    [WARNING DRT-9910] 667 violations are left after 5 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count no longer falls.

Of the 667, 659 lie at the pin edges of three of the eight MBB
regfiles (u_mbb_sram0, 3 and 5), along the whole height of each edge,
mostly on M4: 183 spacing faults, 181 shorts, 236 end-of-line faults
and 67 cut and corner spacing faults. Nearly half name VDD or VSS, the
macros' own M4 supply bars beside the pins. The ROB macros and the rest
of the band routed clean but for 8 violations. Extraction then stopped
the stage, as it refuses a layout with shorts, and make deleted the
routed database:

::

    [ERROR RCX-0577] 222 faults of the layout; no parasitics are kept.

Which regfiles fail changes with the placement. The same floorplan
behind an earlier tree left 830 violations on four edges. Two other
floorplans left 454 on two edges (rows 2.16 um from the macros in place
of 1.08) and 1,293 on three (pairs 0.83 um apart, each pin edge midway
between two M5 straps), so neither the strap phase nor the room in front
of the pins explains it, and M3 and M5 tracks cross the pins of a
failing edge. The cause is open. The stage took about 7 minutes.

3. GDS
======

KLayout's def2stream merged the routed DEF with the cell layouts and
the partition's GDS in 41 s (309 MB). The kit has no layout of the
SRAMs, so their cells stay empty, as ``GDS_ALLOW_EMPTY`` allows for both
fakeram_256x128 and fakeregfile_128x64, and the run warns of each:

::

    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.

The GDS holds one top cell, qcab_top, 505.872 x 270.54 um, with the four
partition instances. It was streamed from the routed DEF of this run by
hand, because the make rule follows the routed database, which the
failing stage does not keep. It carries the 830 violations and is no
sign-off input.

4. Not checked
==============

Timing on extracted wires, DRC and LVS of the GDS, and the static drop
of the grid on the taller die were not run. The top's scan chains are not
stitched.
