.. ------------------------------------------------------------------
.. qcab_port_synth_1.rst     First synthesis of the port partition
.. ------------------------------------------------------------------

=====================================
qcab_port_synth_1: first synthesis
=====================================

The partition was synthesized at its default of 16 merge contexts, at the
slow corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, registers
held to LVT and every register kept with its polarity. The plan's size of
70,000 cells was an estimate to be replaced by this run.

The netlist holds 36,453 cells, about half of the estimate. Of the 19,018
register bits of the RTL, 18,998 have a flip-flop and 20 constant or unread
bits were removed. The merge contexts are written through one clock gate a
chunk, so their 512 data and 64 mask bits need no hold multiplexers, and a
context costs about 740 cells, almost all of them flip-flops. The core of
the partition is therefore sized from this run, not from the plan.

The table below gives the cells of the main units (``cells_by_unit.rpt``).

==============  ======  ========  =========  ===========
Unit            Cells   Buffers   Registers  Area (um2)
==============  ======  ========  =========  ===========
u_merge         16,031       802      9,986     3,686.7
u_request        5,560       705      1,670       900.7
u_complete       3,091       598      2,159       696.0
u_rx_fifo        2,736       165      2,494       745.0
u_unpack         2,356       225        433       364.2
u_pack           1,897       467        562       311.5
u_tx_fifo        1,361       147      1,144       348.7
others           3,421     1,400        550       424.7
total           36,453     4,509     18,998     7,477.4
==============  ======  ========  =========  ===========

Without buffers and inverters the netlist has 31,944 cells. The shares of
the threshold voltages are 59.1% LVT, 36.1% RVT and 4.8% SLVT, within the
specification's 35% for SLVT. There are 108 clock gates.

The last lines of ``cells_by_unit.rpt`` give the totals::

    total                           36453     4509     18998    108      0   21536   13170    1747     7477.44
    share                                                                    59.1%   36.1%    4.8%
    cells without buffers and inverters: 31944

Synthesis estimated that the layout would miss the 740.7 ps clock by
20 ps (2.7%), on the partition's output ports. That miss was left to
placement, which reads it against the placed wires. Equivalence of the
netlist with the RTL was not checked in this run.
