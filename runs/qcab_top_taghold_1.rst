.. ------------------------------------------------------------------
.. qcab_top_taghold_1.rst    Tag hold at the request arbiter, laid out
.. ------------------------------------------------------------------

==============================================================
qcab_top_taghold_1: the tag hold and the top laid out with it
==============================================================

A link tag may be reused in the cycle after its response word, and the
response word of a two-line READ leaves the partition with its first
line. With the partition's three completion line entries full, the top
could schedule half 0 of such a read and keep half 1 in the ROB while the
link layer sent a new request of the same tag. The request arbiter issued
it, the ordering table allocated the entry {port, tag} again and the new
line overwrote the ROB line of the waiting half, so half 1 left with the
new request's data, or the tag stood twice in the stream queue and the
port stopped with OUTSTANDING_k at 3. The mend holds a port's head request
at the arbiter while the port's stream head is a two-line read of the
same tag with half 1 still to schedule (Quetzal-CAB Block Specification,
section 5.2; Design Review, rows T1 and T2).

1. Bench
========

The tag-reuse bench ``qcab_tb_reuse`` (Verification Plan, section 2.1)
was committed ahead of the mend at 87faafd. Its three runs fail there and
pass at 7016c49, in the project's simulator and in Verilator::

    87faafd  reuse_one_port   MISMATCH port 0 tx data of port 0 READ tag 33 len 1
                              addr 0000007022 half 1 chunk 0: 8c5d0b39..., expected 0ebc1835...
                              MISMATCH stall: port 0 owed the link a slot and sent
                              none for 800 link cycles, OUTSTANDING_0 reads 3
    7016c49  make bench       15 runs PASS (12 of qcab_tb, 3 of qcab_tb_reuse),
                              slot_rate_pct 100.0, write_latency_cycles 15

Sign-off's design and bench checks (``--only design,bench``) passed at
7016c49 with 14 and 19 items. Its bench check runs the twelve runs of
``qcab_tb`` alone, which is what design.json's bench allows, so the
tag-reuse runs reach sign-off only through its coverage and mutant checks
as an extra bench.

2. Layout
=========

The top was built with the mend from empty folders on the scripts of
0efd10a, and beside it the same scripts with the RTL of release 1.2. The
second build reproduced release 1.2 (``signoff_run_5``) to the picosecond
in sign-off's slack, electrical and power checks, so the table compares
the mend alone. Sign-off figures are from ``signoff run --only
slack,electrical,power``; the rest from ``make buffer-census hold-share
flat-timing clock-skew``.

=====================================  ====================  ====================
Figure (top)                           RTL of release 1.2    With the tag hold
=====================================  ====================  ====================
Synthesized cells / repeaters          63,083 / 18,518       62,973 / 18,258
Placement: long wires, buffers added   5,196 / 14,328        5,673 / 15,841
Repeaters added by placement           29,568                31,303
Hold cells (route stage)               6,072 (202)           6,059 (1,079)
Repeaters, final                       55,548                57,069
Standard-cell area (hold-share)        16,054.9 um2          16,246.5 um2
Setup SS func, sign-off                +6.3 ps               +5.8 ps
Hold SS / TT / FF func, sign-off       +14.6 / +11.1 / +4.5  +17.9 / +10.6 / +5.5
Hold FF shift, sign-off                +4.5 ps               +0.8 ps
Power, sign-off's power check          155.03 mW             156.15 mW
Flat setup SS func / hold FF func      +3.1 / +3.0 ps        +3.3 / +5.1 ps
CCLK skew across the hierarchy         51.4 ps               46.8 ps
South strip against the partitions     -35.1 to +12.4 ps     -37.9 to +6.2 ps
SRAM clock pins, early                 52.9 to 69.3 ps       47.5 to 72.1 ps
=====================================  ====================  ====================

The mend adds 28 flip-flops and a 6-bit compare a port, and the
synthesized netlist came out 110 cells smaller. The layout moved more
than that. Global placement of the new netlist left 477 more long wires
for placement's repair, whose buffers on the partitions' nets rose from
3,738 to 5,638, and the route stage found 1,082 hold ends within its
margin where the other build found 121. The hold cells in all stay at
6,059, as the clock stage added 812 fewer repeaters. Repeaters rose by
1,521 and area by about 190 um2, so both listed misses widened. The new
compare sits in the arbiter's loop from a head register through the
grant back to the head registers, which the global-route stage's report
times at +15.0 ps with ideal clocks (``u_req_arb.g_port[0].head[41]`` to
``head[47]``, 667.0 ps of arrival against 682.0 required), and no path of
the arbiter is among the worst at the final stage.

Sign-off's worst hold in scan shift at FF is now +0.8 ps, on the input
``axi_awvalid`` to ``u_csr.address_held`` (+4.5 ps in release 1.2, on a
register pair of the MBB). Flat timing, which times register pairs, reads
+4.9 ps in shift at FF.

3. Not done
===========

No layout attempt was made to take the 1,521 repeaters back: the cause
is where global placement put the cells of an almost unchanged netlist,
and no setting was found that addresses it rather than moving it. The
release run of this layout is recorded in ``runs/release_1_3.rst``.
