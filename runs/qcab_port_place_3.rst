.. ------------------------------------------------------------------
.. qcab_port_place_3.rst     Scan swap left supply pins open
.. ------------------------------------------------------------------

=================================================
qcab_port_place_3: scan flops without supplies
=================================================

The scan swap destroys each plain flip-flop and creates its scan twin under
the same name. The power grid and its global connections are made in the
stage before, so the new instances had their signal pins but no supply
pins connected. Nothing in placement or timing shows that. The static
drop analysis of the placed partition did: it found 18,986 instances
that drew no current from VDD or VSS, the first of them a register of
the partition's top module.

The swap now copies every supply connection of the old instance to the
new one. The table below compares the two runs, both with M5 straps every
2.7 um. Without the flip-flops' current the drop was understated, and the
database would have failed the grid check at sign-off.

==================================  =========  =========
Figure                              Open       Connected
==================================  =========  =========
Instances drawing no current        18,986     0
Static drop on VDD                  0.47%      0.49%
Static drop on VSS                  0.49%      0.52%
==================================  =========  =========

The drop comes from the default activity of the timing libraries, not from
the testbench's workload, so it is an estimate.
