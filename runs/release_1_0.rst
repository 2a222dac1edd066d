.. ------------------------------------------------------------------
.. release_1_0.rst           Release 1.0 of Quetzal-CAB
.. ------------------------------------------------------------------

===========================
Release 1.0 of Quetzal-CAB
===========================

Release 1.0 is commit f0d88ef. ``make signoff
SIGNOFF_RECORD=1`` built and signed off its layouts from a clean checkout
of that commit (run ``signoff_run_2``). The release bars compare the
figures with the committed record, and the sign-off command refuses to
write the record in a release run, so they were applied at commit
31ccbd5, which adds that run's record (``runs/signoff.csv``), the run
records and the layout scripts' README and no input of a build step, on
the same build, one run a level.

1. make signoff
===============

``signoff_run_2`` took 10,685 s (2 h 58 min) and ended with the following
lines::

    PASS build (847 s)
    PASS signoff-qcab_port (3094 s)
    PASS signoff-qcab_top (6743 s)
    PASS handoff (172 s)
    PASS flat-timing (124 s)
    PASS clock-skew (25 s)
    PASS hold-report (55 s)
    PASS slvt-share (2 s)
    PASS scan-shift (23 s)
    PASS four-state (1 s)
    PASS shift-paths (3 s)
    PASS equiv-qcab_port (23 s)
    PASS equiv-qcab_top (22 s)
    make signoff: 13 of 13 passed

2. Release runs
===============

Both runs read the build of ``signoff_run_2`` at commit 31ccbd5, the
partition with 4 cores and the top with 8, side by side. The top's levels
check took the partition's pass from ``signoff_run_2``, on the same GDS
and RTL. The runs ended with::

    SIGNOFF PASS qcab_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS qcab_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The checks of the top's release run, in the order they ended, are given
below; the lock check's line, not applicable for the reason given after
it, is left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  bench        19 of 19 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 128 s
    PASS  grid         7 of 7 items passed, 140 s
    PASS  crossings    6 of 6 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 385 s
    PASS  rtl          6 of 6 items passed, 632 s
    PASS  parasitics   3 of 3 items passed, 656 s
    PASS  electrical   13 of 13 items passed, 656 s
    PASS  slack        42 of 42 items passed, 661 s
    PASS  corners      11 of 11 items passed, 662 s
    PASS  macros       15 of 15 items passed, 840 s
    PASS  power        7 of 7 items passed, 936 s
    PASS  lvs          7 of 7 items passed, 1155 s
    PASS  gatesim      24 of 24 items passed, 1319 s
    PASS  ir           2 of 2 items passed, 1632 s
    PASS  routing      5 of 5 items passed, 2174 s
    PASS  mutants      2 of 2 items passed, 2703 s
    PASS  clocks       13 of 13 items passed, 2926 s
    PASS  exceptions   3 of 3 items passed, 2926 s
    PASS  constrained  19 of 19 items passed, 2927 s
    PASS  sdc          26 of 26 items passed, 2929 s
    PASS  drc          3 of 3 items passed, 3489 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

The partition's run took 2,951 s and the top's 3,486 s. The record
check, which a release adds, compared every main figure with
``runs/signoff.csv`` and passed (19 of 19 items at each level). The lock
check stands not applicable in the clone, which has no locked limits
beside it; ``signoff lock`` in the working tree at 31ccbd5 passed.
``signoff/pending`` is empty, and the project has no ``tb/pending``.

3. Figures
==========

The main figures of both levels are given in the following table, from
``signoff_run_2``; the release runs gave the same.

===================================  ==============================  ==============================
Figure                               qcab_port                       qcab_top
===================================  ==============================  ==============================
Outline                              113.886 x 133.92 um             505.872 x 270.54 um
Setup, func SS (sign-off)            +19.2 ps                        +5.2 ps
Output setup, func SS (sign-off)     +34.5 ps                        +50.7 ps
Hold, func SS / TT / FF (sign-off)   +20.0 / +14.1 / +7.6 ps         +17.5 / +11.2 / +5.5 ps
Hold, shift FF (sign-off)            +7.6 ps                         +1.2 ps
Power at TT (sign-off)               20.89 mW                        279.7 mW
IR drop VDD / VSS (sign-off)         0.238% / 0.246%                 1.380% / 1.580%
Flat timing, setup / hold, func      -                               +3.0 ps SS / +2.8 ps FF
Hold-repair cells                    3,229, 2.47%                    7,951, 3.54%
SLVT share                           5.9%                            21.3%
Cells placed                         45,544                          111,606
Slot rate / write latency            100% / 15 cycles                100% / 15 cycles
===================================  ==============================  ==============================

4. Hand-off views
=================

``make handoff`` in ``signoff_run_2`` wrote the views below, each read
back, all from commit f0d88ef. The manifest (``build/handoff/manifest.csv``)
also gives the whole checksum and a note on each file.

================================  ===========  ================
File                                    Bytes  SHA-256 prefix
================================  ===========  ================
qcab_port/qcab_port.gds            82,048,192  026585231530eb19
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
qcab_top/qcab_top.gds             284,420,422  ae4497b0f001ce57
qcab_top/qcab_top.lef                 437,728  917b9cd32b2cf5bd
qcab_top/qcab_top.v                25,299,648  734d70007f46165d
qcab_top/qcab_top.spef            243,408,157  0f836892bfb445d8
qcab_top/qcab_top_ss.lib            6,822,759  95f85a62812c8a9a
qcab_top/qcab_top_tt.lib            6,951,263  638249e17b3395e3
qcab_top/qcab_top_ff.lib            6,893,267  af5cdcc4bf1b9227
qcab_top/qcab_top_func_ss.sdc         971,502  a1b833e0aa3d7167
qcab_top/qcab_top_func_tt.sdc         971,714  b18c23aa4de8c269
qcab_top/qcab_top_func_ff.sdc         960,562  bb7186bc9dca1cb5
qcab_top/qcab_top_shift_ss.sdc      6,775,677  7ae64649112dfdc6
qcab_top/qcab_top_shift_tt.sdc      6,775,677  aacc805b62181575
qcab_top/qcab_top_shift_ff.sdc      6,761,947  19acf760cd649a4c
reports/flat_timing.rpt                 1,494  27c2cc440cf8be0d
reports/hold_report.rpt                 2,610  d0e481026961453b
================================  ===========  ================

5. Not run
==========

The DRC deck ran on a sample of windows, as the sign-off command draws
them, and took the SRAMs, which have no layout in the kit, as their LEF
pins. The top's IR drop is judged with its supplies fed over every M9
pin, not from bumps. ``make signoff`` was not repeated at commit 31ccbd5,
whose build inputs are those of f0d88ef, and the release bars were not
applied at f0d88ef, whose record holds the figures of ``signoff_run_1``.
