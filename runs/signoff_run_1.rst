.. ------------------------------------------------------------------
.. signoff_run_1.rst         make signoff from a clean checkout
.. ------------------------------------------------------------------

=============================================
signoff_run_1: make signoff, commit d7a1683
=============================================

``make signoff SIGNOFF_RECORD=1`` ran from a fresh clone of commit d7a1683
with an empty build folder and an empty home folder. It built both levels
from synthesis to GDS with the ECO stage, ran the whole sign-off command on
the partition beside the own scripts, then on the top with the partition's
pass, and wrote the hand-off views. It took 8,823 s (2 h 27 min). The final
DEF and netlist of both levels were byte-identical to those of the build
of commit 33e4c27 on which ``qcab_top_eco_1`` and ``qcab_top_branches_1``
were decided. ``runs/signoff.csv`` holds the figures that this run
recorded.

1. Verdicts
===========

The run ended with the following lines::

    PASS build (715 s)
    PASS signoff-qcab_port (2546 s)
    PASS signoff-qcab_top (5562 s)
    PASS handoff (82 s)
    OPEN flat-timing (1 items of signoff/pending, 110 s)
    PASS clock-skew (30 s)
    PASS hold-report (66 s)
    PASS slvt-share (1 s)
    PASS scan-shift (16 s)
    PASS four-state (1 s)
    PASS shift-paths (1 s)
    PASS equiv-qcab_port (15 s)
    PASS equiv-qcab_top (16 s)
    make signoff: 12 of 13 passed

The sign-off command ended on both levels with::

    SIGNOFF PASS qcab_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qcab_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's goals check passed the new outline goal (``die_area_um2``
136,860 um2, at most 136,860) beside the slot rate and the write latency,
and the partition's passed its own (15,252 um2). ``make signoff`` exits
with 2, because flat timing stands open (section 3).

2. Figures
==========

The main figures of both levels are given in the following table.

===================================  ==============================  ==============================
Figure                               qcab_port                       qcab_top
===================================  ==============================  ==============================
Setup, func SS (sign-off)            +19.2 ps                        +3.5 ps
Output setup, func SS (sign-off)     +34.5 ps                        +34.8 ps (``mesh_wdat_data``)
Hold, func SS / TT / FF (sign-off)   +20.0 / +14.1 / +7.6 ps         +17.5 / +11.2 / +5.5 ps
Hold, shift FF (sign-off)            +7.6 ps, output hold +45.6 ps   +1.2 ps (``axi_bready``)
Setup, shift SS (sign-off)           +322 ps                         +235 ps
Power (sign-off)                     20.89 mW                        279.7 mW
IR drop VDD / VSS (sign-off)         0.238% / 0.246%                 1.380% / 1.580%
Flow's setup after the ECO           +5.8 ps                         +0.2 ps
Flat timing func SS setup            -                               -14.0 ps, 160 outputs
Flat hold SS / TT / FF, func         -                               +12.6 / +11.7 / +2.8 ps
Flat hold SS / TT / FF, shift        -                               +12.6 / +10.0 / +5.7 ps
Hold-repair cells                    3,229, 2.47%                    7,951, 3.54%
SLVT share                           5.9%                            21.1%
Cells placed                         45,544                          111,606 (66,908 buffers)
===================================  ==============================  ==============================

Skew and insertion, flat at SS: CCLK 68.5 ps across the hierarchy, 26.5 ps
inside each partition, LCLK 6.6 ps; insertion CCLK 453.6 ps, LCLK 255.0 ps,
PCLK 408.9 ps. The south-strip pairs sit -44.3 to +31.7 ps apart and the
SRAM clock pins 29.8 to 61.3 ps early, both within the judged windows. The
top's IR drop is taken with the supplies fed over every M9 pin, not from
bumps. The hold report by cause is kept in ``runs/hold_report_1.rst``.

3. Open
=======

Flat timing misses func setup at SS by 14.0 ps at 160 ``mesh_wdat_data``
outputs. Sign-off reads the same output setup at +34.8 ps, the difference
of the two timers' output budgets that ``qcab_top_eco_1`` describes. The
item stands in ``signoff/pending`` with its three attempts. No other check
or script failed.

Later commits write the hand-off SDC of each mode at each corner, which
this run's hand-off wrote once a mode at SS, add the buffer census, and
time the hold share's bad copy of the partition on placement estimates.
None of them changes an input of a layout stage.

4. Not run
==========

``signoff run --release`` was not run, because ``make signoff`` does not
pass while flat timing stands open. The DRC deck ran on a sample of
windows, 36 of the partition's 168 and 286 of the top's 1,428, as the
sign-off command draws them, and on the top it took the SRAMs, which have
no layout in the kit, as their LEF pins.
