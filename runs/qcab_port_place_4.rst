.. ------------------------------------------------------------------
.. qcab_port_place_4.rst     Partition grid strap pitch
.. ------------------------------------------------------------------

=====================================
qcab_port_place_4: partition grid
=====================================

The partition's share of the static drop is 1.0% of the supply on each
rail. With the M5 straps every 5.4 um, as in the platform's grid, the
placed partition dropped 0.82% on VDD and 0.95% on VSS, fed on its M6
pins at the default activity (31.9 mW at the slow corner). Most of that
drop lies in the M1 and M2 rails between the M5 vias. With the M5 pairs
every 2.7 um the drop halved, for 12% of the M5 tracks in place of 6%.
Placement and timing did not change beyond the noise of a new placement.

The table below compares the two grids on the same netlist.

==================================  =========  =========
Figure                              5.4 um     2.7 um
==================================  =========  =========
Static drop on VDD                  0.82%      0.49%
Static drop on VSS                  0.95%      0.52%
CCLK worst slack (ps)               -28.4      -29.5
CCLK total negative (ps)            -53.1      -61.6
CCLK failing endpoints              2          3
LCLK worst slack (ps)               +119.0     +114.9
==================================  =========  =========

Drop and power rest on the default activity and are estimates. The
placed timing of this grid, after the pins were moved clear of its
straps, is given in qcab_port_place_5.
