.. ------------------------------------------------------------------
.. qcab_top_branches_2.rst   South-strip window of u_port3 on release 1.1
.. ------------------------------------------------------------------

===================================================
qcab_top_branches_2: u_port3's south-strip window
===================================================

The first ``make signoff`` of the release 1.1 layout (commit c547545,
stopped after its own scripts) failed the clock check on one item. The
south-strip registers over ``u_port3`` stood up to 53.6 ps early against
the partition registers that they face, where the window is 50 ps::

    FAIL clock_offset 53.6 ps (south strip against u_port3, 1159 register pairs,
         top less partition -53.6 to -9.4 ps, mean -30.1 ps, limit 50 ps)

Every other item passed, among them the other three partitions (means
+14.9, -1.3 and -18.7 ps) and all 24 SRAM clock pins (43.9 to 69.8 ps
early). The new placement moved the strip's registers and the tree that
the clock stage built on them, while the branch aims stayed those of
release 1.0.

1. Fixes tried
==============

Moving ``u_port3``'s branch aim by the routed miss (30.1 ps divided by the
2.45 ps of routed offset that each picosecond of aim gave in the last
round) changed the tree that the clock stage builds for every branch. Its
routed top missed setup by 16.1 ps and hold by 12.6 ps at FF before the
ECO, whose rounds were all undone, and the run was stopped.

The branch buffer ``partition_clock_3`` (BUFx12, LVT) drives only the
partition's clock pin. Its SLVT twin keeps the footprint and pin shapes,
so the routing stands. The output window stage (``9_window``) now makes
that swap after its own, from the list ``WINDOW_FAST_BRANCHES`` in the
Makefile.

2. Result
=========

The clock check on the layout with the swap (the trial 11 layout of
``qcab_top_area_1`` with it) gave the following line, and every other
item passed as before::

    PASS clock_offset 45.6 ps (south strip against u_port3, 1159 register pairs,
         top less partition -45.6 to -1.3 ps, mean -22.0 ps, limit 50 ps)

The partition's registers came 8.1 ps earlier at SS. The window stage's
worst hold at FF stayed +6.3 ps (``mesh_wdat_tag[7]``).
