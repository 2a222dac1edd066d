.. ------------------------------------------------------------------
.. qcab_port_place_1.rst     Partition core sized with its scan flops
.. ------------------------------------------------------------------

===================================================
qcab_port_place_1: core sized with the scan flops
===================================================

The first floorplan sized the core as the synthesized cell area over the
starting utilization of 64%. The scan swap follows at once, and each
``SDFHx1`` is larger than the ``DFFHQNx1`` that it replaces. With 18,986
flip-flops swapped, the cell area grew by 18.5%, and placement started at
78.4%, far from the specification's start and with little room left for
the clock tree, hold repair and routing.

The floorplan script now counts every plain flip-flop at the area of its
scan twin before it sizes the core, so the placed netlist starts at 64%.
Both runs below placed the same netlist with the same constraints and
scripts but the core size.

===========================  ================  ==============
Figure                       Synthesized area  With scan area
===========================  ================  ==============
Cell area for sizing (um2)   7,477.4           8,862.0
Core (um)                    99.7 x 117.2      108.6 x 128.0
Die (um)                     101.9 x 119.3     110.8 x 130.1
Utilization after placement  78.4%             66.1%
CCLK worst slack (ps)        -13.9             -28.4
CCLK total negative (ps)     -52.8             -53.1
LCLK worst slack (ps)        +120.3            +119.0
===========================  ================  ==============

The lines below are from ``4_place_summary.rpt`` of the second run::

    Design area 9185 um^2 66% utilization.
    cells 39257 buffers 7304 without_buffers 31953 taps_and_physical 1922

Placed timing is close in both runs. The worst CCLK paths run from the
request queue's registers to the ``preq`` outputs at the west end of the
north edge, and they are longer in the larger core. The decision rests on
utilization, and the partition stays well within the 122 um width that
four partitions in a row allow. The second run kept the grid's M5 straps
every 5.4 um.
