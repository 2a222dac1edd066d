.. ------------------------------------------------------------------
.. ci_trial_1.rst      First full CI run from a clean checkout
.. ------------------------------------------------------------------

===========================================
ci_trial_1: CI from a clean checkout, 1303d1e
===========================================

The landing checks ran from a fresh clone of commit 1303d1e with an empty
home folder and an empty build folder, as ``.ci/run`` does. The whole run
took 16 minutes 11 seconds on the 15-core machine, beside other work. Five
of seven checks passed.

========================  =======  ===================================================
Check                     Result   Figures or cause
========================  =======  ===================================================
flow (both levels)        pass     partition and top synthesized and placed
function, qcab_top        pass     lock, design, bench (19 items), mutants (two bars)
function, qcab_port       fail     mutants 25 of 30 caught (83.3%, bar 85%)
early, qcab_port          pass     open only on the row for the unstitched scan ports
early, qcab_top           fail     three pending rows covered nothing once the
                                   partition's typical and fast views existed
floorplan                 pass     both levels, and both bad cases fail as expected
bench (simulator)         pass     twelve runs
========================  =======  ===================================================

The early run of the top read::

    FAIL  sdc          26 of 27 items passed, 302 s
            fail pending/run: nothing fails under the pending row early/qcab_top:sdc:run: remove the row

The three rows were removed in ef5ca64. The partition's own mutant draw is
answered by new bench checks (see tb/README.rst).

The placed figures of this run, at the slow corner with ideal clocks and
placement parasitics, are given in the next table.

=========  =========  ========  =========  ==========  ===========  ======  ========
Level      CCLK WNS   LCLK WNS  PCLK WNS   Cells       Area (um2)   Util.   SLVT
=========  =========  ========  =========  ==========  ===========  ======  ========
qcab_port  +43.7 ps   +228.2    -          41,352      9,769        66%     8.0%
qcab_top   +12.8 ps   +115.4    +105.5     107,704     91,178       72%     7.5%
=========  =========  ========  =========  ==========  ===========  ======  ========

Synthesis gave 38,127 cells for the partition (33,547 without buffers and
inverters) and 62,185 for the top's own logic (44,570 without buffers and
inverters). The top's placed count holds 63,064 buffers, most of them from
design repair of the long test-control and reset nets and the 512-bit
buses. Hold was not repaired at this stage, so the hold column of
runs.csv is the ideal-clock figure before the tree.
