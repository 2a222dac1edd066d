.. ------------------------------------------------------------------
.. ci_trial_2.rst      CI from a clean checkout with both levels routed
.. ------------------------------------------------------------------

================================================
ci_trial_2: CI from a clean checkout, ae9b3c2
================================================

The landing checks ran from a fresh clone of commit ae9b3c2 with an empty
home folder and an empty build folder, as ``.ci/run`` does, and passed in
15 minutes 33 seconds::

    PASS function-qcab_port
    PASS flow
    PASS function-qcab_top
    PASS floorplan
    PASS early-qcab_port
    PASS early-qcab_top
    PASS bench
    PASS four-state
    PASS scan-shift
    9 passed, 0 failed

Between this run and ci_trial_1 the partition's own mutant draw gained the
bench checks that catch six more mutants, the early checks lost three
pending rows and two exceptions that matched nothing, the partition's
layer-map rule learned to make its folder, and the flow went on through
detailed routing and GDS at both levels.

The top's function checks read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        19 of 19 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 636 s

The routed figures of this build equal those of qcab_port_route_1 and
qcab_top_route_2 to the last digit (top: CCLK -46.2 ps, TNS -843.1 ps, 58
endpoints, hold +5.5 ps at FF, no router violation), so the flow repeats
exactly at four threads. Stage times were 2 minutes for the partition
through routing and 6.5 minutes for the top, of which detailed routing
took 203 seconds.
