.. ------------------------------------------------------------------
.. qcab_top_pdn_1.rst        Top grid strap pitch
.. ------------------------------------------------------------------

=============================
qcab_top_pdn_1: top grid
=============================

The top's share of the static drop is 2.0% of the supply on each rail,
14 mV at the typical corner. Its grid also feeds the four partitions
through their M6 pins. The first grid had its M5, M6 and M7 straps
every 10.8 um and its M8 and M9 straps every 21.6 um, from a drop
worked out for an even load over the die. On the placed top it dropped
45 mV on VDD (6.5%), the worst under the dense logic between the
partitions and the MBB. The top's own cells there draw many times the
assumed density, and most of the drop lies in the rails and the M5
straps that feed them.

The grid was rebuilt on the same placement with closer straps, layer by
layer, as the table below shows. M7 keeps its pitch because it carries
the top's long signals, while M8 and M9 carry none.

==========  ==========  ==========  ==========  ===============
M5 pitch    M6 pitch    M7 pitch    M8, M9      worst drop VDD
==========  ==========  ==========  ==========  ===============
10.8 um     10.8 um     10.8 um     21.6 um     45.3 mV (6.5%)
5.4 um      5.4 um      10.8 um     21.6 um     19.0 mV (2.7%)
5.4 um      5.4 um      5.4 um      21.6 um     16.2 mV (2.3%)
2.7 um      5.4 um      10.8 um     21.6 um     10.4 mV (1.5%)
2.7 um      5.4 um      10.8 um     10.8 um     7.8 mV (1.1%)
2.7 um      5.4 um      5.4 um      10.8 um     7.4 mV (1.1%)
==========  ==========  ==========  ==========  ===============

The fifth row is the grid of the flow. On the final placement it
dropped 6.9 mV on VDD (0.98%) and 10.3 mV on VSS (1.47%). Its straps
take about 14% of the tracks of M5 and of M6 and 12% of M7.

The analysis ran in a separate session with the typical libraries, the
cells at the analysis' default activity (224 mW), 2.5 mW for each
fakeram_256x128 and 1.5 mW for each fakeregfile_128x64, and 22.7 mW for
each partition (1.6 W/mm2 over its outline), fed on all M9 straps. The
figures are estimates, since the workload's activity, the partitions'
own power and the bumps were not known.
