.. ------------------------------------------------------------------
.. qcab_port_place_5.rst     Edge pins clear of the straps, placed timing
.. ------------------------------------------------------------------

====================================================
qcab_port_place_5: pins clear of the M5 straps
====================================================

The north and south pins alternate between M3 and M5. With M5 straps every
2.7 um, 134 of the M5 pins stood in line with a strap, which ends at the
core's edge 1.08 um inside the die. Their wires could reach the core only
by a jog in that margin. The grid script now finds the M5 straps in the
database after it builds them and moves each M5 pin in line with one,
with 72 nm of clearance, to M3 at the same place. The north edge then has
700 pins on M3 and 493 on M5, the south edge 182 and 122.

The placed timing below, with ideal clocks, scan flops, clock gates, 5%
derates and the setup uncertainty, is from ``4_place_summary.rpt``. It
meets the placement targets of -37 ps for CCLK and -50 ps for LCLK::

    group              wns_ps       tns_ps    failing    hold_ps
    CCLK                 -8.5        -22.2          5      -37.4
    LCLK                 84.7          0.0          0     -257.4
    asynchronous        612.8          0.0          0          -
    path_delay          174.9          0.0          0          -
    Design area 9190 um^2 66% utilization.
    cells 39307 buffers 7356 without_buffers 31951 taps_and_physical 1922
    lvt 57.7% rvt 34.1% slvt 8.2%

The next table compares the run with the one before, whose pins stood
over the straps.

===========================  ============  ============
Figure                       Over straps   Clear
===========================  ============  ============
M5 pins in line with straps  134           0
CCLK worst slack (ps)        -29.5         -8.5
CCLK total negative (ps)     -61.6         -22.2
CCLK failing endpoints       3             5
LCLK worst slack (ps)        +114.9        +84.7
Static drop VDD / VSS        0.49 / 0.52%  0.48 / 0.54%
===========================  ============  ============

The timing differences come from a new placement, not from the pins. All
five failing endpoints start at ``u_request.head[3]`` and end at bits of
``u_merge.wline_data``. The path selects the line of the context that the
request queue's head names, through about 15 cells, one buffer with 46
loads and 21 fF of wire, and misses by up to 8.5 ps. Hold slack is that of
ideal clocks against the ports' minimum delays and is repaired after the
clock tree. The router has not run, so the pins' access is not checked.
