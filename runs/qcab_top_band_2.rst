.. ------------------------------------------------------------------
.. qcab_top_band_2.rst       ROB banks interleaved in the band's middle
.. ------------------------------------------------------------------

=====================================================
qcab_top_band_2: interleaved ROB row, arrangement E
=====================================================

The study ``qcab_top_band_1`` chose arrangement E: the eight ROB macros
in one row 60 um west of the die's centre, bank 0 and bank 1 interleaved
by 128-bit quarter so that each quarter's select sits in the channel
between its two macros, the MBB whole east of the row, ``mesh_rsp`` over
the row, ``mesh_wdat`` over the MBB and ``mesh_req`` west of the row. The
study's model gave 35% fewer bit-um than release 1.1 and a worst cut at
86% of the usable tracks. Three layouts of E were run to global routing,
both with the SRAM clock gates of release 1.2 and the partition of
release 1.0, and judged against the same scripts with the banks at the
ends (trial ``qcab_top_gating_2``). Neither was carried further.

1. Changes
==========

``floorplan.tcl`` placed the row at x = 104.544 to 281.504 um and
y = 177.312 um, 8.1 um under the core's north edge for the response
registers, and the MBB at x = 292.308 to 402.324 um. Requests went to
24.5 to 102.5 um, responses over the row in bit order with their controls
at the east end, and write data over the MBB. ``place.tcl`` held the
centre register's quarter k in a box 40 um wide under the channel of
quarter k, from y = 152 um up to the row (E1), or up to 10 um short of it
(E2). E3, made after the diagnosis below, put the row flush with the
core's north edge, as the banks stand in release 1.1, which gives the
rows under it 8.1 um more, with the boxes 10 um short of it. The
response registers then had no strip of their own and were legalized
beside the row.

2. Results
==========

The following table gives both trials against the banks at the ends, at
placement and global routing.

==============================  ================  ================  ================  ================
Figure                          Banks at ends     E1                E2                E3
==============================  ================  ================  ================  ================
Repeaters after placement       49,075            44,718            43,138            43,205
Global routing                  finished          failed            finished          finished
Overflow, tracks                12,295            33,154 (iter 45)  51,189            21,470
Die above 100% of fill          1.5%              4.6%              5.9%              2.0%
Tightest area                   111% at           144% at           119% at           110% at
                                (265.6, 149.3)    (264.5, 184.7)    (185.8, 139.1)    (112.9, 223.4)
CCLK setup at global routing    -1.3 ps           not reached       -165.1 ps, 807    -151.1 ps, 353
                                                                    endpoints         endpoints
==============================  ================  ================  ================  ================

E1 stopped with GRT-0116. The router reported that 2,364 nets must
cross the edge of the channel of quarter 2 between y = 177.8 and
240.5 um, where it counts 2,014 tracks::

    [WARNING GRT-1285] 2364 nets must cross the edge of the area from
    (208.6, 177.8) to (220.6, 240.5) um, but at these settings the router
    counts 2014 tracks across it, so the route can't finish.

Its overflowed edges lie in the rows just under the row's south edge
(y = 175.5 to 176.7 um) at the mouths of the channels, where the centre
boxes met the macros. In E2 the boxes stop 10 um short and the route
finishes, but with four times the overflow of the banks at the ends, now
spread along the south strip under the row, and 807 CCLK endpoints
failing setup at global routing. E3 brings the overflow down to 2.0% of
the die, still above the banks at the ends, and misses setup by 151 ps in
the ordering table, whose cells the row pushes out of the band's middle:
the worst path runs from ``u_order.g_port[2].head_register[0]`` to
``u_order.g_port[2].read_ready`` through 845 ps of buffered wire and
logic.

3. Diagnosis
============

The row blocks M2 and M4 over 177 um of the band for 84 um of its
height, so every east-west bus that crosses the band's middle (the write
lines of ports 0 to 2 to the MBB, the side registers to their ports, the
ordering table's paths) is left with M6 over the macros and the 27 um of
rows between the row and the south strip. The study's cut counted tracks
through whole cuts of the band at 0.75 of their number, which hides that
those rows also carry the ROB's own lines down from the channels and the
centre quarters. With the banks at the two ends, the band's middle keeps
all its horizontal layers, which is why release 1.1 routes with a quarter
of the overflow. Arrangements B to D of the study put the same row, or a
wider one, across the middle, so they were not run.

4. Outcome
==========

E saves about 6,000 repeaters at placement, but in three layouts it
neither routes in the 120 um band as well as the banks at the ends nor
meets setup at global routing, so the repeaters and area of release 1.2
stay with the banks at the ends. The interleaved row would need a taller band or
routing above M7, which the outline and the specification's layer limit
do not give.

Not checked: the trials did not reach the clock tree, routing or
sign-off, and no power or hold figure was taken.
