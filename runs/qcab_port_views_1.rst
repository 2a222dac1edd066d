.. ------------------------------------------------------------------
.. qcab_port_views_1.rst     Partition views at three corners
.. ------------------------------------------------------------------

==============================================
qcab_port_views_1: views at three corners
==============================================

The top reads the partition as an abstract LEF and a timing model at each
of the SS, TT and FF corners. The first flow wrote the SS model alone.
``make views`` now writes each model in a session of its own, with only
that corner's Liberty loaded, because with several corners loaded the
fast model takes the slow clock to output and hides hold misses at the
top. The abstract is written with the SS model. Every session reads the
copies of the partition's SDC files without ``set_driving_cell`` lines,
so the driver of the clock port does not count into every arc.

The models were written from the placement of ``qcab_port_place_8``,
with parasitics estimated from the placement. The table below gives the
first entry of the rising clock-to-output table of ``preq_tag[2]`` in each
model, which falls with the corner as it should.

==========  ==================  =================
Corner      File                preq_tag[2] (ps)
==========  ==================  =================
SS          qcab_port_ss.lib    65.8
TT          qcab_port_tt.lib    45.4
FF          qcab_port_ff.lib    33.6
==========  ==================  =================

Each session warned that path exceptions with ``-to`` are left out of
the model. The clock-to-clock bounds and hold exceptions of the SDC are
therefore missing, which may make the models tighter than the partition
is.

The models hold ideal clocks, because the partition has no clock tree
yet. The GDS of the partition comes only after routing, so the top's
sign-off configuration cannot find ``qcab_port.gds`` until then.
