.. ------------------------------------------------------------------
.. release_1_1.rst           Release 1.1 of Quetzal-CAB
.. ------------------------------------------------------------------

===========================
Release 1.1 of Quetzal-CAB
===========================

Release 1.1 is commit e250a8f. It keeps the outline, clocks, budgets and
RTL of release 1.0 (commit f0d88ef) and changes the top's placement and
ECO stages to remove repeaters (``runs/qcab_top_area_1.rst``) and its
window stage to keep ``u_port3``'s south-strip window
(``runs/qcab_top_branches_2.rst``). ``make signoff SIGNOFF_RECORD=1``
built and signed off its layouts from a clean clone of that commit placed
beside the locked limits, so that sign-off's lock check was judged (run
``signoff_run_3``). The release bars were then applied at commit
3c8b704, which adds that run's record (``runs/signoff.csv``), on the same build,
one run a level. The commits between add the run records, the documents
and the ``handoff-margins`` target and change no input of a build step.

1. make signoff
===============

``signoff_run_3`` took 7,036 s (1 h 57 min) and ended with the following lines::

    PASS build (1167 s)
    PASS signoff-qcab_port (2658 s)
    FAIL signoff-qcab_top (exit 1 after 3210 s, log build/signoff_run/signoff-qcab_top.log)
    PASS handoff (115 s)
    PASS flat-timing (125 s)
    PASS clock-skew (21 s)
    PASS hold-report (44 s)
    PASS slvt-share (1 s)
    OPEN buffer-census (1 items of signoff/pending, 150 s)
    PASS scan-shift (16 s)
    PASS four-state (0 s)
    PASS shift-paths (2 s)
    PASS equiv-qcab_port (13 s)
    PASS equiv-qcab_top (15 s)
    make signoff: 12 of 14 passed

The sign-off command ended on both levels with::

    SIGNOFF PASS qcab_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN qcab_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's line reads FAIL because ``make signoff`` takes only SIGNOFF
PASS as a pass, and the command ended SIGNOFF OPEN. The lock check was
judged and passed at both levels, the clone standing
beside the locked limits. The top's goals check passed its three goals of
release 1.0 (die area, slot rate, write latency) and failed the two of
release 1.1, both listed in ``signoff/pending``::

    fail cell_area_um2: 16760 (at most 15900)
    fail power_mw: 280.67 (at most 262)

The census line is ``LISTED repeaters 59462 (qcab_top, final, limit
50000)``. The three misses are the only open items, and every other check
and script of release 1.0 passed. The top's mutant draws gave 29 of 30 and
19 of 20 in control logic, with the survivors 19 and 98 of release 1.0.
The run took 7,036 s (1 h 57 min), the top's sign-off on 8 threads in
3,210 s. An earlier run of release 1.1 at commit c547545 was stopped
after its own scripts, because the clock check failed ``u_port3``'s
south-strip window (``runs/qcab_top_branches_2.rst``).

2. Before and after
===================

The figures of the top in release 1.0 (``signoff_run_2``) and release 1.1
(``signoff_run_3``) are given in the following table. The partition's
layout is that of release 1.0, byte for byte, and its figures are
unchanged.

====================================  ==================  ==================
Figure (top)                          Release 1.0         Release 1.1
====================================  ==================  ==================
Repeaters (``make buffer-census``)    66,908              59,462
Placed cells                          111,606             104,697
Standard-cell area (sign-off)         16,986 um2          16,760 um2
Power at TT (sign-off)                279.7 mW            280.7 mW
Setup, func SS (sign-off)             +5.2 ps             +8.5 ps
Output setup, func SS (sign-off)      +50.7 ps            +54.5 ps
Hold, func SS / TT / FF (sign-off)    +17.5 / +11.2 /     +13.9 / +8.1 /
                                      +5.5 ps             +6.6 ps
Hold, shift FF (sign-off)             +1.2 ps             +2.8 ps
IR drop VDD / VSS (sign-off)          1.380% / 1.580%     1.385% / 1.578%
Flat timing, func setup SS / hold FF  +3.0 / +2.8 ps      +3.4 / +6.3 ps
CCLK skew across the hierarchy        68.5 ps             73.9 ps
South strip against partitions        -44.3 to +31.7 ps   -45.6 to +36.6 ps
SRAM clock pins, early                29.8 to 61.3 ps     42.4 to 68.3 ps
Hold-repair cells                     7,951, 3.54%        9,431, 4.27%
SLVT share                            21.3%               16.9%
Slot rate / write latency             100% / 15 cycles    100% / 15 cycles
====================================  ==================  ==================

The targets of release 1.1 were 50,000 repeaters, 15,900 um2 and 262 mW,
and all three stand in the pending list with these figures and their
causes (``runs/qcab_top_area_1.rst``). The ROB's repeaters fell from
22,537 to 16,394, the MBB's from 11,019 to 8,143 and ``u_order``'s from
7,966 to 6,685, while hold cells rose from 7,951 to 9,431.

3. Release runs
===============

The partition's release run read the build of ``signoff_run_3`` at commit
3c8b704, which adds that run's record (``runs/signoff.csv``), with 4
cores, beside the top's sign-off. The partition's record rows were
unchanged, its layout being that of release 1.0. It ended with::

    SIGNOFF PASS qcab_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

in 2,626 s, the record check comparing its figures with the committed
record.

The top's first release run, with 8 cores at 3c8b704, stopped after
290 s when the disk filled with the build folders of the trials; its
mutant and equivalence checks ended in errors for want of space. It was
run again on the same build after those folders were removed.

The second run took 3,162 s and ended with::

    FAIL  goals        3 of 5 items passed, 0 s
            fail cell_area_um2: 16760 (at most 15900)
            fail power_mw: 280.67 (at most 262)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL qcab_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars take no pending item, so the two open goals fail them,
and every other check passed, the record check among them. The top of
release 1.1 is therefore not released under the bars. Its layout passes
every check that release 1.0 passed.

4. Hand-off views
=================

``make handoff`` in ``signoff_run_3`` wrote the views below, each read
back, all from commit e250a8f. The manifest (``build/handoff/manifest.csv``)
also gives the whole checksum and a note on each file.

================================  ===========  ================
File                                    Bytes  SHA-256 prefix
================================  ===========  ================
qcab_port/qcab_port.gds            82,048,192  90d2f9ac3d772e47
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
qcab_top/qcab_top.gds             288,705,634  b69bf07128ee4e4f
qcab_top/qcab_top.lef                 437,728  917b9cd32b2cf5bd
qcab_top/qcab_top.v                24,319,599  aa7d9c681187aeb3
qcab_top/qcab_top.spef            241,832,009  2ee319ce103fef6e
qcab_top/qcab_top_ss.lib            7,146,141  9d18ea10fc548705
qcab_top/qcab_top_tt.lib            7,055,395  376a270ba1faeddb
qcab_top/qcab_top_ff.lib            6,991,951  4dc04d69cd805b46
qcab_top/qcab_top_func_ss.sdc         987,732  c9e1349a1aec1c22
qcab_top/qcab_top_func_tt.sdc         970,442  566bfccb6833e234
qcab_top/qcab_top_func_ff.sdc         969,032  e5de11dfa9eb331c
qcab_top/qcab_top_shift_ss.sdc      6,770,483  8deb0fe5a7e6ae12
qcab_top/qcab_top_shift_tt.sdc      6,773,229  5eec3b242390ded3
qcab_top/qcab_top_shift_ff.sdc      6,789,705  38a450997d1dab1f
reports/flat_timing.rpt                 1,492  f7da0020b8b1baf6
reports/hold_report.rpt                 2,610  0aee03630f22fa0c
================================  ===========  ================

5. Not run
==========

The DRC deck ran on a sample of windows, as the sign-off command draws
them, and took the SRAMs, which have no layout in the kit, as their LEF
pins. The top's IR drop is judged with its supplies fed over every M9
pin, not from bumps. The power of the SRAMs and the partitions is what
their Liberty views state. ``make signoff`` was not repeated at the
record's commit, whose build inputs are those of e250a8f.
