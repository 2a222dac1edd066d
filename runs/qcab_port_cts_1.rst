.. ------------------------------------------------------------------
.. qcab_port_cts_1.rst       Scan order and hold padding at the tree
.. ------------------------------------------------------------------

========================================================
qcab_port_cts_1: scan order and hold padding at the tree
========================================================

The partition's 20,230 scan flops were first stitched by location after
placement, in 16 chains of 1,264 or 1,265 flops with a ``DLLx1`` lockup
latch after each change of tree and at the end of each segment (21
latches). The tree was then built with a skew bound of 40 ps, and hold was
repaired at the SS and FF corners with an 8 ps margin and ``BUFx2`` as
the only padding cell. Repair added 6,618 cells (517.8 um2, 4.9% of the
standard-cell area), ran out of room in the rows (RSZ-9913) and left the
link inputs 196 ps short at SS.

Two causes were found. Most cells (5,424) padded shift paths between
neighbouring flops in a chain, whose clocks came from different leaves of
the tree. At FF a flop's clock to ``QN`` is about 30 ps, against 8 ps of
uncertainty, 7 ps of hold and up to 38 ps of skew between leaves, for
example::

    u_merge.g_context[9].g_chunk[2].chunk_data[33] -> ...g_context[11]...chunk_data[33]/SI
    clock network delay 118.6 launch, 156.4 capture     slack -14.8 (VIOLATED)

The link inputs carry a minimum input delay of 0 at the ``lclk`` pin, so
each needs padding equal to the LCLK insertion, 182 ps at SS, about ten
``BUFx2`` in series.

The fixes were a skew bound of 30 ps, the delay cells ``HB1xp67`` to
``HB4xp67`` freed for hold repair alone (50 ps at SS for 0.10 um2, against
19 ps for 0.07 um2 in ``BUFx2``), and a second stitch after the tree that
keeps each chain's flops and latches but takes the flops of one leaf one
after another. The table below compares the orders, each after the tree,
setup repair and hold repair at both corners, on placement estimates.

==================================  ============  ============  ============  ============
Figure                              Location      Location      Leaf, snake   Leaf, nearest
==================================  ============  ============  ============  ============
Skew bound (ps)                     40            30            30            30
Delay cells for hold                no            yes           yes           yes
Hold cells                          6,618         8,902         3,796         3,046
Hold cell area (um2)                517.8         581.7         274.5         230.4
Share of cell area (%)              4.94          5.51          2.69          2.26
Of which scan segment               5,424         6,489         1,307         550
Of which port                       525           1,735         1,800         1,805
Of which register to register       669           678           669           691
Chain wire, estimated (mm)          23.1          23.1          94.7          75.2
CCLK worst slack, SS (ps)           --            +2.2          +1.3          +2.2
Worst hold, either corner (ps)      -196.2        -0.4          +2.3          +1.6
Utilization (%)                     71.6          72            70            70
==================================  ============  ============  ============  ============

The first column stopped with an error in the report script after the
hold repair, so its setup slack is missing and its utilization is the
legalizer's. The others are from the stage summary, in whole percent. In the leaf orders the flops
of a leaf are taken either in a snake of 2 um columns or nearest first,
and the leaves of a band from west to east. The nearest-first order was
kept. It costs about 52 mm of chain wire over the location order, which
global routing took without overflow (``qcab_port_route_1``), and saves
5,900 padding cells. The bands of the final order are cut on the height of
each leaf's centre, so only a band's ends split a leaf.

The trees came out as below, on placement estimates at SS, from the tree
builder's report. The extracted values of the routed partition are in
``qcab_port_route_1``::

    cclk  Sinks 17363  Leaf buffers 816  Latency 228.2 - 249.5 ps, skew 21.3 ps
    lclk  Sinks 2900   Leaf buffers 152  Latency 164.7 - 175.0 ps, skew 10.2 ps

The final tree stage also buffers 26 ports at their pins
(``qcab_port_route_1``), and gives 3,020 hold cells (228.8 um2, 2.25%)
with CCLK at +0.4 ps and hold at +1.0 ps on placement estimates.

LCLK insertion stays below the 250 ps that the link budgets allow for,
which leaves the outputs more time and the inputs less padding. Only the
default placement seed was run.
