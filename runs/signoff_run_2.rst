.. ------------------------------------------------------------------
.. signoff_run_2.rst         make signoff from a clean checkout
.. ------------------------------------------------------------------

=============================================
signoff_run_2: make signoff, commit f0d88ef
=============================================

``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of commit f0d88ef
with an empty build folder. It built both levels from synthesis to GDS
with both ECO stages, ran the whole sign-off command on the partition
beside the own scripts and the hand-off, then on the top with the
partition's pass. It took 10,685 s (2 h 58 min), 36 minutes more than
``signoff_run_1``, because a CI trial shared the machine for its first
half hour and the top's mutant runs took 5,288 s. Both levels' final DEFs
were byte-identical to those of the build on which
``qcab_top_window_1`` was decided. ``runs/signoff.csv`` holds the figures
that this run recorded (commit 31ccbd5).

1. Verdicts
===========

The run ended with the following lines::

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

The sign-off command ended on both levels with::

    SIGNOFF PASS qcab_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qcab_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check finds no locked limits beside a clone outside the working
tree and so stands not applicable there. ``signoff lock`` in the working
tree at commit 31ccbd5 passed (``LOCK PASS``). The record check is not
applicable in a run that writes the record. ``signoff/pending`` is empty.

2. Figures
==========

The main figures of both levels are given in the following table.

===================================  ==============================  ==============================
Figure                               qcab_port                       qcab_top
===================================  ==============================  ==============================
Setup, func SS (sign-off)            +19.2 ps                        +5.2 ps (``mesh_req_rd_crd``)
Output setup, func SS (sign-off)     +34.5 ps                        +50.7 ps (``mesh_wdat_data``)
Hold, func SS / TT / FF (sign-off)   +20.0 / +14.1 / +7.6 ps         +17.5 / +11.2 / +5.5 ps
Output hold, func FF (sign-off)      +17.7 ps                        +25.0 ps
Hold, shift FF (sign-off)            +7.6 ps, output hold +45.6 ps   +1.2 ps (``axi_bready``)
Setup, shift SS (sign-off)           +322 ps                         +235 ps
Power (sign-off)                     20.89 mW                        279.7 mW
IR drop VDD / VSS (sign-off)         0.238% / 0.246%                 1.380% / 1.580%
Flow gate, setup                     +5.8 ps                         +2.4 ps
Flat timing, setup SS func / shift   -                               +3.0 / +82.5 ps
Flat hold SS / TT / FF, func         -                               +12.6 / +11.7 / +2.8 ps
Flat hold SS / TT / FF, shift        -                               +12.6 / +10.0 / +5.7 ps
Hold-repair cells                    3,229, 2.47%                    7,951, 3.54%
SLVT share                           5.9%                            21.3%
Cells placed                         45,544                          111,606
===================================  ==============================  ==============================

Skew and insertion, flat at SS, are those of ``signoff_run_1``, since the
clock trees are unchanged: CCLK 68.5 ps across the hierarchy, 26.5 ps
inside each partition, LCLK 6.6 ps; insertion CCLK 453.6 ps, LCLK
255.0 ps, PCLK 408.9 ps; south-strip pairs -44.3 to +31.7 ps and SRAM
clock pins 29.8 to 61.3 ps early, both inside the judged windows. The
top's IR drop is taken with the supplies fed over every M9 pin, not from
bumps.

3. Against signoff_run_1
========================

The layouts up to the top's ``8_eco`` are those of ``signoff_run_1``. The
top's ``9_window`` moved 344 cells to faster threshold voltages, which
took flat setup from -14.0 to +3.0 ps, the top's sign-off setup from
+3.5 to +5.2 ps and its output setup from +34.8 to +50.7 ps, and the SLVT
share from 21.1% to 21.3%. Output hold at FF fell from +25.9 to +25.0 ps,
and the top's power rose from 279.682 to 279.695 mW. The partition is
unchanged.

A CI trial at the same commit (``ci_trial_7``) passed 25 of 25 in
1,587 s beside this run.

4. Not run
==========

The DRC deck ran on a sample of windows, 36 of the partition's 168 and
286 of the top's 1,428, as the sign-off command draws them, and on the
top it took the SRAMs, which have no layout in the kit, as their LEF pins.
The release bars are applied in a run of their own, because the sign-off
command refuses to write the record in a release run
(``runs/release_1_0.rst``). A first try at commit 71f92a3 asked for both
and ended after its build (918 s) with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It was stopped there, and ``make signoff`` now refuses the two together
(commit f0d88ef).
