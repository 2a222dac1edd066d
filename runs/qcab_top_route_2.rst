.. ------------------------------------------------------------------
.. qcab_top_route_2.rst      Top routed after the regfile pin fix
.. ------------------------------------------------------------------

===================================================
qcab_top_route_2: MBB regfile pins on the track grid
===================================================

The top's first detailed routes (qcab_top_route_1) ended with 454 to
1,293 violations along the pin edges of two or three MBB regfiles,
depending on the placement. The regfile's M4 obstruction starts 0.1 um
behind its pin edge, and its supply bars end 24 nm behind the pins. Where
an M3 or M5 track falls on the pins, the router drops its access via and
an M4 area patch into that open strip and onto the bars::

    Corner Spacing  net:u_mbb._07418_ net:VDD  (292.1150, 228.1200) - (292.1380, 228.1440) on Layer M4

A lone regfile routed at every phase of its pin edge against the common
0.144 um period of the M3 and M5 tracks failed at 32 of 72 phases in N
and 34 of 72 in FN, and an M4 blockage over the strip made it worse. The
ROB's fakeram_256x128 has the same pins but an obstruction over its
whole outline, so it routes clean at any phase. The floorplan now puts
the regfiles' pin edges at 0.124 um (N) and 0.140 um (FN) past a multiple
of 0.144 um, the middle of the clean phases, which sets the MBB pairs'
channel to 10.784 um.

The route stage's report also timed the layout without its wires: the
extraction was not handed to the timer until its SPEF was read back.
It now writes and reads the SPEF. The table gives the stage's figures
before and after, at the slow corner for setup.

==============================  ==================  ==================
Figure                          qcab_top_route_1    qcab_top_route_2
==============================  ==================  ==================
Router violations               667                 0
CCLK worst slack (ps)           -136.4 (global)     -46.2 (extracted)
CCLK failing endpoints          517                 58
PCLK worst slack (ps)           +46.9               +82.9
Worst hold, FF (ps)             +1.2                +5.5
Hold-repair cells, clock stage  1.96%               2.47%
Cells (no fill or tap)          126,302             125,870
Area (um2)                      92,700              92,734
SLVT share of cells             -                   20.8%
==============================  ==================  ==================

The worst setup paths run between partitions along the scan chains,
from one partition's end-of-chain lockup latch, which the flow's
constraints time as a falling-edge launch at the core clock, into the
next partition's first flop, and from the response registers to the
ROB's bank-1 write data at the east end of the band. Global routing
before detailed routing still reported 10,866 tracks of overflow, which
detailed routing cleared. The run used the partition's views from its
routed layout and four threads. It was made in a build of its own from
the committed scripts with this floorplan change.
