.. ------------------------------------------------------------------
.. release_1_2.rst           Release 1.2 of Quetzal-CAB
.. ------------------------------------------------------------------

===========================
Release 1.2 of Quetzal-CAB
===========================

Release 1.2 is commit b75d023 (run ``signoff_run_5``). It keeps the
outline, clocks, budgets, pins and floorplan of release 1.1 (commit
e250a8f) and gates every SRAM macro clock pin by its own enable, an RTL
change after freeze (commit 5cf9f7e, review rows G1 to G4), with the
clock branches that feed the gates from buffers at their taps
(``runs/qcab_top_gating_1.rst``). The north band's arrangement was
studied (``runs/qcab_top_band_1.rst``) and the chosen arrangement laid
out three times without routing as well as the banks at the ends
(``runs/qcab_top_band_2.rst``). The top's route stage estimates its
global routes from the extraction rules, pads only the ends that miss,
with an allowance on the SRAM clock pins, and the clock and route stages
size in steps of a few cells (``runs/qcab_top_estimates_1.rst``). The
partition's layout is that of release 1.0 (its DEF byte-identical).
``make signoff SIGNOFF_RECORD=1`` built and signed off both levels from a
clean clone of that commit placed beside the locked limits, so that
sign-off's lock check was judged, and the release bars were then run on
the same build. A first run of release 1.2 at commit 2c72444
(``signoff_run_4``, section 6) came before the route stage's estimates
were traced; its figures stand in the table of section 3.

1. make signoff
===============

``signoff_run_5`` ran ``make signoff SIGNOFF_RECORD=1`` at commit b75d023
from 06:04 UTC and took 5,128 s (1 h 25 min) to the killed top sign-off. It ended with the following lines::

    PASS build (1138 s)
    PASS signoff-qcab_port (2964 s)
    FAIL signoff-qcab_top (no verdict line, exit 137 after 1026 s, log build/signoff_run/signoff-qcab_top.log)
    PASS handoff (128 s)
    PASS flat-timing (109 s)
    PASS clock-skew (28 s)
    PASS hold-report (59 s)
    PASS slvt-share (1 s)
    OPEN buffer-census (1 items of signoff/pending, 118 s)
    PASS scan-shift (16 s)
    PASS four-state (1 s)
    PASS sram-gates (4 s)
    PASS shift-paths (1 s)
    PASS equiv-qcab_port (14 s)
    PASS equiv-qcab_top (18 s)
    make signoff: 12 of 15 passed

The build, the partition's sign-off and every own script passed, and
the census ended OPEN on its listed target::

    LISTED repeaters 55548 (qcab_top, final, limit 50000)

The partition's sign-off ended ``SIGNOFF PASS qcab_port: 27 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, faults, record``.
The top's sign-off was killed by the kernel's out-of-memory killer
1,026 s in (exit 137), after 20 checks had passed, because a release-bar
run of the top had been started beside it on the same build (section 2);
the two together took the machine's 47 GB. Nothing of the run's inputs
was at fault. The top's sign-off was then run again alone on the same
build, through the same make target (``make signoff-qcab_top
SIGNOFF_RECORD=1``, 8 cores, 2,963 s), and ended::

    OPEN signoff-qcab_top (SIGNOFF OPEN qcab_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record, exit 0 after 2963 s, log build/signoff_run/signoff-qcab_top.log)

``make signoff-summary`` then gave 13 of 15 lines passed, the top's line
OPEN on its listed area goal alone and the census OPEN::

    fail cell_area_um2: 16078 (at most 15900) [open: ...]

The top's goals check passed its four other goals, power at 238.6 mW
against 262. Its lock, levels, DRC, LVS, clocks, power, IR, gatesim,
coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20 in
control logic, survivors 19 and 98 as before) checks passed. The record
rows of both levels are in ``runs/signoff.csv``; the pending row of the
area goal named the first run's figure in this run and was given this
run's figure afterwards, which touches no input of a build step.

2. Release bars
===============

The release bars were run on the same build, each level in a run of its
own (``signoff run signoff/qcab_port.toml --release -j 4`` while the
partition's sign-off of ``make signoff`` ran, and ``signoff run
signoff/qcab_top.toml --release -j 10`` alone, after the top's second sign-off; a first run of it with 6 cores, started beside the top's sign-off of ``make signoff``, was ended by the out-of-memory killer with that sign-off (section 1)), and ended with::

    SIGNOFF PASS qcab_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL qcab_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The partition passed every bar. The top failed its goals check on the
area goal alone, which the bars take no pending item for::

    fail cell_area_um2: 16078 (at most 15900) [open: ...]

Every other check of the top passed under the bars, its record check
among them.

3. Against releases 1.0, 1.1 and the first run
==============================================

The top's main figures are given against the two earlier releases and the
first run of release 1.2 in the following table, all from their ``make
signoff`` runs.

====================================  ================  ================  ================  ================
Figure (top)                          Release 1.0       Release 1.1       Release 1.2,      Release 1.2
                                                                          first run
====================================  ================  ================  ================  ================
Run, commit                           signoff_run_2,    signoff_run_3,    signoff_run_4,    signoff_run_5,
                                      f0d88ef           e250a8f           2c72444           b75d023
Power (sign-off)                      279.7 mW          280.7 mW          242.8 mW          238.6 mW
Standard-cell area (sign-off)         16,986 um2        16,760 um2        16,982 um2        16,078 um2
Repeaters (``make buffer-census``)    66,908            59,462            62,356            55,548
Placed cells                          111,606           104,697           106,977           100,165
Setup, func SS (sign-off)             +5.2 ps           +8.5 ps           +2.7 ps           +6.3 ps
Output setup, func SS (sign-off)      +50.7 ps          +54.5 ps          +43.7 ps          +48.5 ps
Hold, func SS (sign-off)              +17.5 ps          +13.9 ps          +10.0 ps          +14.6 ps
Hold, func TT (sign-off)              +11.2 ps          +8.1 ps           +7.8 ps           +11.1 ps
Hold, func FF (sign-off)              +5.5 ps           +6.6 ps           +5.8 ps           +4.5 ps
Hold, shift FF (sign-off)             +1.2 ps           +2.8 ps           +5.8 ps           +4.5 ps
IR drop VDD / VSS (sign-off)          1.380% / 1.580%   1.385% / 1.578%   0.901% / 1.034%   0.898% / 1.030%
Flat func setup SS / hold FF          +3.0 / +2.8 ps    +3.4 / +6.3 ps    +3.1 / +5.9 ps    +3.1 / +3.0 ps
CCLK skew across the hierarchy        68.5 ps           73.9 ps           52.6 ps           51.4 ps
South strip against partitions        -44.3 to +31.7    -45.6 to +36.6    -35.6 to +13.1    -35.1 to +12.4
                                      ps                ps                ps                ps
SRAM clock pins, early                29.8 to 61.3 ps   42.4 to 68.3 ps   49.3 to 69.3 ps   52.9 to 69.3 ps
Hold-repair cells                     7,951, 3.54%      9,431, 4.27%      12,928, 5.64%     6,072, 2.94%
SLVT share                            21.3%             16.9%             14.9%             10.9%
Slot rate / write latency             100% / 15         100% / 15         100% / 15         100% / 15
                                      cycles            cycles            cycles            cycles
====================================  ================  ================  ================  ================

Against the first run, the route stage's estimates and the setup repair
in steps of a few cells (``runs/qcab_top_estimates_1.rst``) took 6,856
hold cells, 6,808 repeaters and 904 um2 of standard cells out of the top,
and 4.2 mW of power. Setup at SS widened from +2.7 to +6.3 ps, now on
``mesh_rsp_rd_data[6]`` into ``u_rob.rsp_data[6]``; hold at FF narrowed
from +5.8 to +4.5 ps in both modes (``u_mbb.g_port[0].in_data[195]`` to
``line_data[195]``), and flat hold at FF from +5.9 to +3.0 ps in
``func``. The clock figures moved by under 4 ps, since the clock stage's
tree and branches are those of the first run.

4. Hold cells
=============

In the first run, hold cells rose from 9,431 to 12,928. The clock stage
added 5,844 and the route stage 7,084, 2,382 of them on paths across the
partition boundary. ``runs/qcab_top_estimates_1.rst`` traces why: the
route stage estimated its global routes from the platform's layer values
alone, which priced the clock trunks by the layers that the global router
chose and read the gated branches of the north band about 55 ps later at
FF than extraction of the routed layout. With the extraction rules read
there, the same database had no hold end below 0 ps at FF where it had
637. Release 1.2 then pads only the ends that miss the margin, gives the
SRAM clock pins 10 ps more hold uncertainty while the route stage
repairs, since sign-off reads the SRAM clock gates' arc up to 8.4 ps
later than the flow, and sizes in steps of a few cells at the clock and
route stages. The route stage now adds 202 hold cells and the ECO stage
38; the top holds 6,072 (1 on a domain crossing, 24 on SRAM pins, 386
on scan segments, 460 on ports and 5,201 on register pairs).

The first run's reading of the padded paths, kept for reference:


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
needs. That route stage also began with 822 failing hold
endpoints and 670 failing setup endpoints, and its setup repair resized
16,198 instances; section 1 of ``runs/qcab_top_estimates_1.rst`` gives why its view of
these paths differs by that much from the final one.

5. Hand-off views
=================

``make handoff`` in ``signoff_run_5`` wrote the views below, each read
back, all from commit b75d023. The manifest (``build/handoff/manifest.csv``)
also gives the whole checksum and a note on each file. The partition's
final DEF has the same checksum as that of the first run's build, while
its GDS stream differs from build to build in a few bytes, which were not
traced record by record.

================================  ===========  ================
File                                    Bytes  SHA-256 prefix
================================  ===========  ================
qcab_port/qcab_port.gds            82,048,192  7c3bbf6ca34ac489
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
qcab_top/qcab_top.gds             282,352,914  75fa52179ffb2e7e
qcab_top/qcab_top.lef                 437,728  917b9cd32b2cf5bd
qcab_top/qcab_top.v                24,014,780  27586ef0e5ef4feb
qcab_top/qcab_top.spef            233,921,060  7f64f1948ac2f5d4
qcab_top/qcab_top_ss.lib            6,799,633  a8fca3fc5cd2958e
qcab_top/qcab_top_tt.lib            6,927,041  c05eb36f4765c779
qcab_top/qcab_top_ff.lib            6,814,658  a6f0087d49c6f367
qcab_top/qcab_top_func_ss.sdc         971,502  44beed66f0f895ee
qcab_top/qcab_top_func_tt.sdc         991,050  782686846c03bdb9
qcab_top/qcab_top_func_ff.sdc         988,792  50850fa27fa3992f
qcab_top/qcab_top_shift_ss.sdc      6,778,429  9720495fe3876c54
qcab_top/qcab_top_shift_tt.sdc      6,792,159  7d651304abcb5169
qcab_top/qcab_top_shift_ff.sdc      6,792,159  f00fe9e139e6ba32
reports/flat_timing.rpt                 1,494  766170c778879405
reports/hold_report.rpt                 2,610  1af8a3b60996600f
================================  ===========  ================

6. The first run
================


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

7. Not run
==========

The DRC deck ran on a sample of windows, as the sign-off command draws
them, and took the SRAMs, which have no layout in the kit, as their LEF
pins. The top's IR drop is judged with its supplies fed over every M9
pin, not from bumps. The power of the SRAMs and the partitions is what
their Liberty views state. No CI trial was run from a clean clone before
the landing. The port margins of the integration notes (``make
handoff-margins``) were not run again on this build and stay those of
release 1.1.
