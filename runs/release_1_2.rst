.. ------------------------------------------------------------------
.. release_1_2.rst           Release 1.2 of Quetzal-CAB
.. ------------------------------------------------------------------

===========================
Release 1.2 of Quetzal-CAB
===========================

Release 1.2 is commit be392e1, whose build inputs are those of commit
2c72444. It keeps the outline, clocks, budgets,
pins and floorplan of release 1.1 (commit e250a8f) and gates every SRAM
macro clock pin by its own enable, an RTL change after freeze (commit
5cf9f7e, review rows G1 to G4), with the clock branches that feed the
gates from buffers at their taps (``runs/qcab_top_gating_1.rst``). The
north band's arrangement was studied (``runs/qcab_top_band_1.rst``) and
the chosen arrangement laid out three times without routing as well as
the banks at the ends (``runs/qcab_top_band_2.rst``). The partition's
layout is byte-identical to release 1.0. ``make signoff
SIGNOFF_RECORD=1`` built and signed off its layouts from a clean clone of
that commit placed beside the locked limits, so that sign-off's lock check
was judged (run ``signoff_run_4``). The partition's and the top's sign-off were then run again on the same build after two fixes to the run's inputs (section 1). Release 1.2 is commit be392e1, whose build inputs are those of 2c72444.

1. make signoff
===============

``signoff_run_4`` ran ``make signoff SIGNOFF_RECORD=1`` at commit 2c72444
and took 5,535 s (1 h 32 min). It ended with the following lines::

    PASS build (1102 s)
    FAIL signoff-qcab_port (SIGNOFF FAIL qcab_port (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record, exit 1 after 1220 s, log build/signoff_run/signoff-qcab_port.log)
    FAIL signoff-qcab_top (SIGNOFF FAIL qcab_top (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record, exit 1 after 3213 s, log build/signoff_run/signoff-qcab_top.log)
    PASS handoff (110 s)
    PASS flat-timing (90 s)
    PASS clock-skew (18 s)
    PASS hold-report (38 s)
    PASS slvt-share (0 s)
    OPEN buffer-census (1 items of signoff/pending, 86 s)
    PASS scan-shift (12 s)
    PASS four-state (0 s)
    PASS sram-gates (3 s)
    PASS shift-paths (1 s)
    PASS equiv-qcab_port (11 s)
    PASS equiv-qcab_top (14 s)
    make signoff: 12 of 15 passed

Both levels' lines read FAIL, each for a fault of the run's inputs, not of
the layouts. The partition's sign-off could not build its bench, which
instantiates the whole block and so the new SRAM clock gate wrapper,
because ``designs/qcab_port.json`` did not list that wrapper::

    ERROR bench        0 of 1 items passed, 176 s
            error run: the bench does not build: %Error-MODMISSING: rtl/sram/qcab_sram_clk_gate.v:15:5:
            Cannot find file containing module: 'ICGx8DC_ASAP7_75t_R'

Its coverage, mutants, gatesim, power and IR checks failed the same way,
and every other check passed. The top's levels check then failed on the
partition's verdict, and its goals check failed on the pending row of the
power goal, which the run had met, and on the area goal, listed::

    fail pending/power_mw: nothing fails under the pending row qcab_top:goals:power_mw: remove the row
    fail cell_area_um2: 16982 (at most 15900) [open: ...]

Without the partition's power, the top's ``power_mw`` read 159.27 mW, its
own power alone. Commit 781e73e adds the wrapper to the partition's
bench list, and commit be392e1 removes the power row and gives the area
row its release 1.2 figure; neither touches an input of a build step.
The sign-off command was then run again on the same build, the partition
at 781e73e with 4 cores and the top at be392e1 with 8, each with
``--record``, and ended with::

    SIGNOFF PASS qcab_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN qcab_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partition passed every check, its figures those of release 1.1. The
top's goals check passed its four other goals, the power goal at
242.84 mW against 262, and failed the area goal alone, listed::

    fail cell_area_um2: 16982 (at most 15900) [open: ...]

Its lock, levels, DRC, LVS, clocks, power, IR, gatesim, coverage (100% of
lines and branches) and mutants (29 of 30, 19 of 20 in control logic,
survivors 19 and 98 as before) checks passed. The census line is
``LISTED repeaters 62356 (qcab_top, final, limit 50000)``. The record
rows of both levels were written by the two runs again
(``runs/signoff.csv``).

2. Against releases 1.0 and 1.1
===============================

The top's main figures are given against the two earlier releases in the
following table, all from their ``make signoff`` runs.

====================================  ==================  ==================  ==================
Figure (top)                          Release 1.0         Release 1.1         Release 1.2
====================================  ==================  ==================  ==================
Run, commit                           signoff_run_2,      signoff_run_3,      signoff_run_4,
                                      f0d88ef             e250a8f             2c72444
Power (sign-off)                      279.7 mW            280.7 mW            242.8 mW
Standard-cell area (sign-off)         16,986 um2          16,760 um2          16,982 um2
Repeaters (``make buffer-census``)    66,908              59,462              62,356
Placed cells                          111,606             104,697             106,977
Setup, func SS (sign-off)             +5.2 ps             +8.5 ps             +2.7 ps
Output setup, func SS (sign-off)      +50.7 ps            +54.5 ps            +43.7 ps
Hold, func SS / TT / FF (sign-off)    +17.5 / +11.2 /     +13.9 / +8.1 /      +10.0 / +7.8 /
                                      +5.5 ps             +6.6 ps             +5.8 ps
Hold, shift FF (sign-off)             +1.2 ps             +2.8 ps             +5.8 ps
IR drop VDD / VSS (sign-off)          1.380% / 1.580%     1.385% / 1.578%     0.901% / 1.034%
Flat timing, func setup SS / hold FF  +3.0 / +2.8 ps      +3.4 / +6.3 ps      +3.1 / +5.9 ps
CCLK skew across the hierarchy        68.5 ps             73.9 ps             52.6 ps
South strip against partitions        -44.3 to +31.7 ps   -45.6 to +36.6 ps   -35.6 to +13.1 ps
SRAM clock pins, early                29.8 to 61.3 ps     42.4 to 68.3 ps     49.3 to 69.3 ps
Hold-repair cells                     7,951, 3.54%        9,431, 4.27%        12,928, 5.64%
SLVT share                            21.3%               16.9%               14.9%
Slot rate / write latency             100% / 15 cycles    100% / 15 cycles    100% / 15 cycles
====================================  ==================  ==================  ==================

The SRAM clock gates took the macros from 89.9 to 52.9 mW, and the top's
own logic, clock tree and SRAMs came to 159.27 mW against 197.1 mW.
Setup at SS narrowed from +8.5 to +2.7 ps, now on ``mesh_req_rd_crd``
into ``u_req_arb.read_credit_in``, and shift hold at FF widened from
+2.8 to +5.8 ps. The south strip came within -35.6 to +13.1 ps, after
the branch aims were written again from the routed top with the gates,
and ``u_port3``'s pairs now reach 24.7 ps against the 50 ps window
(45.6 ps in release 1.1).

3. Hold cells
=============

Hold cells rose from 9,431 to 12,928, which also raised the repeaters
and the area. The clock stage added 5,844 and the route stage 7,084,
2,382 of them on paths across the partition boundary, against 216 in
release 1.1. The chains sit mostly on the partitions' write lines into
the MBB's port registers (``u_mbb.g_port[k].in_data``, ``line_mask``)
and within ``u_mbb``. On the final layout at FF, with sign-off's
extraction, two such paths read as follows::

    u_port1/wline_data[284] to u_mbb.g_port[1].in_data[284], five hold cells, slack +117.6 ps
    u_port2/wline_data[59]  to u_mbb.g_port[2].in_data[59],  three hold cells, slack +82.9 ps

At the clock stage, on placement estimates, the first path had +11.5 ps
with no hold cell. So the route stage's repair, on global-route
parasitics, pads these paths by about 100 ps more than the final layout
needs. The route stage of release 1.2 also began with 822 failing hold
endpoints and 670 failing setup endpoints, and its setup repair resized
16,198 instances; why its view of these paths differs by that much from
the final one was not traced in this release.

4. Release runs
===============

The release bars were not run for release 1.2: the session ended its
runs after the second top run. With the area goal open, the top's bars
cannot pass, since they take no pending item, as in release 1.1. The
partition's bars stay to be run on this build.

5. Hand-off views
=================

``make handoff`` in ``signoff_run_4`` wrote the views below, each read
back, all from commit 2c72444. The manifest (``build/handoff/manifest.csv``)
also gives the whole checksum and a note on each file. The partition's
files equal those of release 1.1 but for its GDS. Its final DEF has the
same checksum as a build of release 1.1's inputs, while the two GDS
streams differ in 1,004 bytes, which were not traced record by record.

================================  ===========  ================
File                                    Bytes  SHA-256 prefix
================================  ===========  ================
qcab_port/qcab_port.gds            82,048,192  925678b5db6e0db7
qcab_port/qcab_port.lef               246,700  c8f006f33e5907c2
qcab_port/qcab_port.v              10,363,861  6b60c82921c16d97
qcab_port/qcab_port.spef           71,822,607  4c2038d39edb0797
qcab_port/qcab_port_ss.lib          4,133,298  2a3f77923fe78616
qcab_port/qcab_port_tt.lib          4,388,043  6df1eb431dbb75fa
qcab_port/qcab_port_ff.lib          4,391,868  a5b5fb6ddd469683
qcab_port/qcab_port_func_ss.sdc       652,418  09b8bd498b7926f6
qcab_port/qcab_port_func_tt.sdc       616,658  4e45523236af312c
qcab_port/qcab_port_func_ff.sdc       654,802  e3acc1c93fa463dd
qcab_port/qcab_port_shift_ss.sdc    6,710,639  d2ca1999102a9540
qcab_port/qcab_port_shift_tt.sdc    6,716,747  891f528da452c0a1
qcab_port/qcab_port_shift_ff.sdc    6,680,099  a22eedc055bc80e8
qcab_top/qcab_top.gds             286,360,570  a0cecdb5d7819f65
qcab_top/qcab_top.lef                 437,728  917b9cd32b2cf5bd
qcab_top/qcab_top.v                24,517,615  8cdb2ad5364e9ecd
qcab_top/qcab_top.spef            236,347,600  c903849221930967
qcab_top/qcab_top_ss.lib            6,905,369  82c160af70fb4023
qcab_top/qcab_top_tt.lib            7,011,552  50cf3d013d4ba07e
qcab_top/qcab_top_ff.lib            6,942,747  52a6f3a21d4649d2
qcab_top/qcab_top_func_ss.sdc         961,198  375fde8c596b08e3
qcab_top/qcab_top_func_tt.sdc         976,018  1aebe77fae6757cc
qcab_top/qcab_top_func_ff.sdc         976,230  26dbe091e0e3cbca
qcab_top/qcab_top_shift_ss.sdc      6,778,429  3708489732ed6a9d
qcab_top/qcab_top_shift_tt.sdc      6,792,159  6ab9cf3845c23369
qcab_top/qcab_top_shift_ff.sdc      6,770,191  f33c11bd694420f7
reports/flat_timing.rpt                 1,494  b4d8a68326feb12e
reports/hold_report.rpt                 2,611  70710f6d7f1735ab
================================  ===========  ================

6. Not run
==========

The DRC deck ran on a sample of windows, as the sign-off command draws
them, and took the SRAMs, which have no layout in the kit, as their LEF
pins. The top's IR drop is judged with its supplies fed over every M9
pin, not from bumps. The power of the SRAMs and the partitions is what
their Liberty views state. No CI trial was run from a clean clone before
the landing.
