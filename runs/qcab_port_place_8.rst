.. ------------------------------------------------------------------
.. qcab_port_place_8.rst     Port registers held near their pins
.. ------------------------------------------------------------------

==================================================
qcab_port_place_8: port registers near their pins
==================================================

At 18 merge contexts the placed partition (run 6) missed CCLK by 48.3 ps, with
12 failing endpoints. The worst paths ran from the ``preq_tag`` registers
to their north-edge pins. Each register's ``QN`` drove an ``INVx1`` that
drove the pin's 10 fF and about 150 um of wire, which took 148 ps with a
248 ps slew. The timing-driven placer had pulled the register towards its
input logic in the request queue, because nothing held it at its pin.
Across the core side, port registers stood 39 um from their pins on
average and 371 of them more than 50 um away.

The placement script now puts every port register, and the buffers and
inverters between it and its pin, into an inclusive region along the
pin's edge before global placement. The core-side ports use the north
edge and the link ports the south edge. Each band is cut into 16 slices
of about 7 um, and the cells of a port go to the slice that holds its pin,
so the register also stays close along the edge. The band's depth holds
the members' area at half fill: 1,845 cells and 478.6 um2 in 8.64 um on
the north edge, 442 cells and 114.9 um2 in 2.16 um on the south edge.
Other cells may share the bands. ``repair_timing -setup`` now follows
``repair_design`` after global placement.

The repair steps run with the level's list of cells kept out of repair.
That list bars only the ``xp33`` and ``xp67`` inverters among the
inverters and no buffer, so ``INVx2`` and larger sizes remain free. With
the registers beside their pins, the ``INVx1`` output drivers meet with
over 85 ps to spare, and repair has no reason to size them.

The lines below are from ``4_place_summary.rpt`` and the new
``4_place_core_ports.rpt`` and ``4_place_link_ports.rpt``::

    group              wns_ps       tns_ps    failing    hold_ps
    CCLK                 38.1          0.0          0      -37.3
    LCLK                247.7          0.0          0       -7.4
    Design area 9737 um^2 66% utilization.
    cells 41268 buffers 7763 without_buffers 33505 taps_and_physical 1970
    port registers 1189  mean 7.4 um  max 15.3 um  over 20 um 0  over 50 um 0  unregistered ports 3
    port registers 298  mean 3.2 um  max 6.4 um  over 20 um 0  over 50 um 0  unregistered ports 5

The next table compares the placement before the change with the one
after it. Distances are Manhattan, from the register's centre to the
pin's.

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
CCLK worst slack (ps)             -48.3           +38.1
CCLK total negative (ps)          -269.6          0.0
CCLK failing endpoints            12              0
LCLK worst slack (ps)             +137.4          +247.7
Hold, ideal clocks (ps)           -27.7           -37.3
``preq_tag[2]`` slack (ps)        -48.3           +121.4
Core-side registers, mean (um)    39.0            7.4
Core-side registers, worst (um)   152.2           15.3
Core-side registers over 50 um    371             0
Link registers, mean (um)         35.3            3.2
Link registers, worst (um)        86.7            6.4
Cell area (um2)                   9,712           9,737
Cells                             40,942          41,268
================================  ==============  ==============

Other settings were tried on the same netlist. The table below lists them
with their CCLK worst slack.

============================================  ========  ===========  ============
Setting                                       CCLK ps   LCLK ps      Worst reg um
============================================  ========  ===========  ============
Timing repair alone, no bands                 +40.0     +251.2       152.0
One band a side, no slices (run 7)            +19.3     +180.9       53.2
16 slices, no timing repair                   +39.6     +189.3       15.5
32 slices, no timing repair                   -4.2      +179.6       12.1
16 slices, timing repair                      +35.7     +226.0       15.5
16 slices, repair, 60 ps output slew limit    +40.3     +223.7       15.6
============================================  ========  ===========  ============

Timing repair alone met the target but left the registers where they
were, with the long pin wires that the top would inherit. With 32 slices
the bands were too tight for the logic around them. A slew limit on the
outputs made ``repair_design`` add 809 buffers behind the inverters
instead of sizing them, so it was dropped. The slack of each setting
varies by a few picoseconds from one placement to the next, and only the
default seed was run. The final run (run 8) repeated the chosen setting
after a change to the scripts' error checks alone and reached +38.1 ps on
CCLK and +247.7 ps on LCLK, against +35.7 and +226.0 before. The
partition's SDC was under revision in the working tree at the time, and
the two builds may have read different versions of it, so whether
placement repeats exactly was not checked.

The worst CCLK path now runs inside the credit converter, from
``u_credit_dat.u_count_sync.stage_out[7]`` to
``u_credit_dat.g_split.dst_count_new[7]``, and the worst LCLK path from
``u_tx_fifo.rd_ptr_gray[2]`` to ``u_link_tx.link_tx_data[16]``. Hold got
worse by 9.6 ps because the input registers now sit at their pins. The
worst hold path runs from ``csr_wd_credits[0]``, whose minimum input delay
is -30 ps, to ``wd_config[0]``, and is repaired after the clock tree.

Eight ports have no register of their own behind their pin and are listed
as unregistered: ``cpl_valid``, ``preq_crd``, ``wline_crd``,
``link_rx_valid`` and the four bits of ``link_tx_crd_hdr`` and
``link_tx_crd_dat``. The router has not run, so wire lengths are
estimates.
