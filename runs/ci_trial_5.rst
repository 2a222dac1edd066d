.. ------------------------------------------------------------------
.. ci_trial_5.rst      CI from a clean checkout after the closure work
.. ------------------------------------------------------------------

====================================================
ci_trial_5: CI from a clean checkout, 879fb66 and dc97cde
====================================================

The landing checks ran twice from a fresh clone with an empty home folder
and an empty build folder, as ``.ci/run`` does, beside the partition's
whole sign-off run of ``signoff_run_1``.

The first trial, at commit 879fb66, passed 23 of 24 checks in 1,180 s.
The bad case of the hold share failed: its copy of the partition, with
11,440 more hold cells, was timed against the SPEF of the final
partition, which stopped the new slack sessions with a missing pin
(``STA-1647``), so the check ended as 'cannot judge' instead of failing on
the share. The bad copy is now timed on placement estimates (commit
dc97cde), and it then fails as it should::

    FAIL hold_repair_share 8.46% (qcab_port, 14669 cells of 10866.4 um2, limit under 7%)

The second trial, at commit dc97cde, with the hand-off and the
shift-path proof added to CI, passed every check in 1,260 s (21 minutes)::

    PASS function-qcab_port
    PASS function-qcab_top
    PASS flow
    PASS floorplan
    PASS gate-qcab_port
    PASS gate-qcab_top
    PASS gate-cases
    PASS early-qcab_port
    PASS early-qcab_top
    PASS equiv-qcab_port
    PASS equiv-qcab_top
    PASS equiv-fault
    PASS clock-skew
    PASS flat-timing
    LISTED flat_timing -14.0 ps (setup, func, SS) (flat-timing)
    PASS flat-timing-fault
    PASS clock-skew-fault
    PASS slvt-share
    PASS slvt-share-fault
    PASS hold-share
    PASS hold-share-fault
    PASS bench
    PASS four-state
    PASS scan-shift
    PASS shift-paths
    PASS handoff
    25 passed, 0 failed

The flow gates no longer list the setup misses of either level, which the
ECO stage closed. The one listed miss is flat timing, whose row in
``signoff/pending`` gives its cause and the three attempts. Later commits
touch documents and run records only.
