.. ------------------------------------------------------------------
.. release_1_3.rst           Release 1.3 of Quetzal-CAB
.. ------------------------------------------------------------------

===========================
Release 1.3 of Quetzal-CAB
===========================

Release 1.3 is commit 342b54a (run ``signoff_run_6``). It adds the tag
hold at the top's request arbiter (commit 7016c49, review rows T1 and T2,
``runs/qcab_top_taghold_1.rst``), an RTL change after freeze that mends
a two-line READ whose tag was reused after its response word, and the
tag-reuse bench ``qcab_tb_reuse`` (commit 87faafd). Its documents give
the ``cclk_rst_n`` pulse rule for slow link clocks and the reset and
start-up edges (commit 342b54a), and the reset-crossing waivers of both
levels name that rule (commit 0efd10a). The outline, clocks, budgets,
pins, floorplan and layout scripts are those of release 1.2, and the
partition's layout is that of release 1.2 (its final DEF the same). No
ECO script or metal patch belongs to the release 1.2 layout, since the
ECO stage ``8_eco`` is part of the flow and runs on every build.
``make signoff SIGNOFF_RECORD=1`` built and signed off both levels from a
clean clone of that commit placed beside the locked limits, and the
release bars were then run on the same build, each level alone.

1. make signoff
===============

``signoff_run_6`` ran ``make signoff SIGNOFF_RECORD=1`` at commit 342b54a
from 22:00 UTC and took 7,791 s (2 h 10 min), with nothing else heavy on
the machine beside the top's sign-off. It ended with the following
lines::

    PASS build (1605 s)
    PASS signoff-qcab_port (2665 s)
    OPEN signoff-qcab_top (SIGNOFF OPEN qcab_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record, exit 0 after 3521 s, log build/signoff_run/signoff-qcab_top.log)
    PASS handoff (155 s)
    PASS flat-timing (130 s)
    PASS clock-skew (27 s)
    PASS hold-report (56 s)
    PASS slvt-share (1 s)
    OPEN buffer-census (1 items of signoff/pending, 135 s)
    PASS scan-shift (16 s)
    PASS four-state (0 s)
    PASS sram-gates (4 s)
    PASS shift-paths (1 s)
    PASS equiv-qcab_port (14 s)
    PASS equiv-qcab_top (17 s)
    make signoff: 13 of 15 passed

The partition ended ``SIGNOFF PASS qcab_port: 27 passed; not applicable:
frozen, macros, antenna, rebuilt, levels, faults, record``. The top
failed its goals check on the listed area goal alone::

    fail cell_area_um2: 16269 (at most 15900) [open: ...]

Its goals check passed the power goal at 239.72 mW against 262, the slot
rate at 100 and the write latency at 15. Its lock, levels, bench (19
items, the twelve runs of ``qcab_tb``), coverage (100% of lines and
branches), mutants (29 of 30, 19 of 20 in control logic, survivors 19 and
98 as before, none drawn in the tag hold), gatesim (24 of 24), DRC, LVS,
clocks, crossings, power and IR checks passed. The coverage and mutant
checks also ran the three runs of the tag-reuse bench, listed as an extra
bench; by the locked bench alone, which binds at a release, they read
100% and 100% of lines and branches and 96.7% and 95.0% of mutants. The
census line is ``LISTED repeaters 57069 (qcab_top, final, limit 50000)``.
The record rows of both levels are in ``runs/signoff.csv``.

The build's top matched the layout built with the tag hold in
``runs/qcab_top_taghold_1.rst`` byte for byte (final DEF), and that
record's sign-off figures are this run's.

2. Release bars
===============

The release bars were run on the same build, each level in a run of its
own (``signoff run signoff/qcab_port.toml --release -j 4`` beside the
partition's sign-off of ``make signoff``, and ``signoff run
signoff/qcab_top.toml --release -j 10`` alone, after ``make signoff``
had ended). They ended with::

    SIGNOFF PASS qcab_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL qcab_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The partition passed every bar. The top's bar run took 2,721 s and failed
its goals check on the area goal alone, which the bars take no pending
item for::

    fail cell_area_um2: 16269 (at most 15900) [open: ...]

Every other check of the top passed under the bars, its record check (19
items against the figures that ``make signoff`` had just written) among
them. The pending row quoted in that line still gave release 1.2's
figure, since the clone carried the committed list; the row gives this
run's figure from the commit after it, which touches no build input.

3. Against release 1.2
======================

The top's main figures are given against release 1.2 in the following
table, both from their ``make signoff`` runs.

====================================  ====================  ====================
Figure (top)                          Release 1.2           Release 1.3
====================================  ====================  ====================
Run, commit                           signoff_run_5,        signoff_run_6,
                                      b75d023               342b54a
Power (sign-off)                      238.6 mW              239.7 mW
Standard-cell area (sign-off)         16,078 um2            16,269 um2
Repeaters (``make buffer-census``)    55,548                57,069
Placed cells                          100,165               102,353
Setup, func SS (sign-off)             +6.3 ps               +5.8 ps
Output setup, func SS (sign-off)      +48.5 ps              +43.4 ps
Setup, shift SS (sign-off)            +129.4 ps             +121.9 ps
Hold, func SS / TT / FF (sign-off)    +14.6 / +11.1 / +4.5  +17.9 / +10.6 / +5.5
Hold, shift FF (sign-off)             +4.5 ps               +0.8 ps
Output hold, func FF (sign-off)       +24.4 ps              +27.4 ps
IR drop VDD / VSS (sign-off)          0.898% / 1.030%       0.899% / 1.031%
Flat func setup SS / hold FF          +3.1 / +3.0 ps        +3.3 / +5.1 ps
Flat shift hold FF                    +5.5 ps               +4.9 ps
CCLK skew across the hierarchy        51.4 ps               46.8 ps
CCLK / LCLK / PCLK insertion          426.4 / 255.0 /       439.1 / 255.0 /
                                      412.7 ps              415.6 ps
South strip against partitions        -35.1 to +12.4 ps     -37.9 to +6.2 ps
SRAM clock pins, early                52.9 to 69.3 ps       47.5 to 72.1 ps
PCLK against its CCLK registers       -2.7 to +34.3 ps      -4.8 to +17.1 ps
Hold-repair cells                     6,072, 2.94%          6,059, 2.68%
SLVT share                            10.9%                 11.0%
Worst slew, SS                        260.6 ps              278.8 ps
Slot rate / write latency             100% / 15 cycles      100% / 15 cycles
====================================  ====================  ====================

The partition's figures are those of release 1.2: setup +19.2 ps, hold
+20.0 / +14.1 / +7.6 ps at SS, TT and FF, 20.89 mW and 0.246% of IR drop.

The tag hold adds 28 flip-flops and a compare to the top, and its netlist
came out 110 cells smaller than release 1.2's. Global placement of the new
netlist left 477 more long wires for placement's repair, which put 1,900
more repeaters on the partitions' nets, so the repeaters rose by 1,521
and the area by 191 um2, and both listed misses widened
(``runs/qcab_top_taghold_1.rst``). Hold at FF widened in ``func`` and
narrowed in scan shift, where sign-off's worst is the input
``axi_awvalid`` into ``u_csr.address_held`` at +0.8 ps; flat timing, which
reads register pairs, has +4.9 ps in scan shift at FF. The worst slew at
SS is on the enable of an MBB mask clock gate, 278.8 ps against 320.

4. Hand-off views
=================

``make handoff`` in ``signoff_run_6`` wrote the views below, each read
back, all from commit 342b54a (``build/handoff/manifest.csv`` gives the
whole checksums). The partition's views other than its GDS stream are
byte-identical to release 1.2's. ``make handoff-margins`` was run on the
same build afterwards, and the integration notes give its port margins
(section 9.2).

================================  ===========  ================
File                                    Bytes  SHA-256 prefix
================================  ===========  ================
qcab_port/qcab_port.gds            82,048,192  f03e6d5e7141e7fd
qcab_port/qcab_port.lef               246,700  c8f006f33e5907c2
qcab_port/qcab_port.v              10,363,861  6b60c82921c16d97
qcab_port/qcab_port.spef           71,822,607  4c2038d39edb0797
qcab_port/qcab_port_ss.lib          4,133,298  2a3f77923fe78616
qcab_port/qcab_port_tt.lib          4,388,043  6df1eb431dbb75fa
qcab_port/qcab_port_ff.lib          4,391,868  a5b5fb6ddd469683
qcab_top/qcab_top.gds             289,161,718  923b2c9c3a2be9de
qcab_top/qcab_top.lef                 437,728  917b9cd32b2cf5bd
qcab_top/qcab_top.v                24,154,146  7fd394114f3d3850
qcab_top/qcab_top.spef            244,704,180  d854f3738a39c5ab
qcab_top/qcab_top_ss.lib            6,807,186  1ca25ae720b7f821
qcab_top/qcab_top_tt.lib            6,923,617  b1a49da1240caf67
qcab_top/qcab_top_ff.lib            6,824,475  5f73de590d05a94e
reports/flat_timing.rpt                 1,494  95b7bc50b2648aca
reports/hold_report.rpt                 2,610  3e682d6750026a83
================================  ===========  ================

The hand-off SDC files of both levels (func and shift at SS, TT and FF)
are listed in the manifest with their checksums.

5. Not run
==========

Sign-off's bench check runs design.json's bench alone, whose twelve runs
are the locked bench's, so the tag-reuse runs were judged by ``make
bench`` and by sign-off's coverage and mutant checks, not by its bench or
gatesim checks (listed in ``signoff/pending`` with a 'tool:' reason). The
protocol models were not run again and do not model the tag hold. The
DRC deck ran on a sample of windows, as the sign-off command draws them.
The top's IR drop is judged with its supplies fed over every M9 pin, not
from bumps. The power of the SRAMs and the partitions is what their
Liberty views state. No CI trial was run from a clean clone before the
landing.
