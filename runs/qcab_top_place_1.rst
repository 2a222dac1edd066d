.. ------------------------------------------------------------------
.. qcab_top_place_1.rst      Top registers held at their pins
.. ------------------------------------------------------------------

=========================================
qcab_top_place_1: registers at their pins
=========================================

The top's first placements held every register that faces a pin at
that pin during global placement: the registers of the data ports on
the north and west edges, the read and write registers of the SRAM
pins in the SRAM channels, and the registers that face the partitions'
north edges in a strip above them, as the floorplan's south strip
intends. Placed timing was close to the target, but global routing
found a quarter of the die over its capacity, with the worst cells at
2,163% where the strip meets the partitions.

The strip holds each port's two write-line registers
(``u_mbb.g_port[k].in_data_0`` and ``in_data_1``), its completion
registers and its request registers. Both line registers of a port take
the same 576 partition pins and both feed the eight-way select at the
MBB, so held at the partition, each port sent 1,152 wires to the
centre. The completion registers drew another 512 wires each from the
centre register. All of these ran horizontally through the strip
between the partitions and the macros, which hold only about 20 um of
M2, M4 and M6 tracks. Sparser stacks, a fence 20 um tall, an
incremental placement from the held places and a band 32 um taller
all left over 18% of the die above capacity.

The registers that face the partitions are now left to the placer. It
puts the line registers near the MBB, so that only the 576 partition
pins of a port cross the band. The port and SRAM registers stay held,
and the target density is 0.5. The table below compares the variants
on one netlist and one view of the partition.

============================  =========  ==========  =======  ============  =========  =========
Variant                       CCLK WNS   CCLK TNS    failing  die over      worst      overflow
                              (ps)       (ns)                 capacity      cell
============================  =========  ==========  =======  ============  =========  =========
strip held, density 0.6       -268.1     -1.4        8        25.3%         2,163%     614,709
strip held 15% full           -344.0     -1.8        13       23.7%         874%       505,725
strip in a 20 um fence        -345.0     -4.1        43       21.4%         1,630%     427,205
strip held, then incremental  -308.5     -1.6        10       18.8%         881%       390,737
strip held, band 140 um       -423.8     -2.3        11       18.2%         1,238%     460,812
strip free, density 0.6       -253.6     -10.8       168      7.3%          140%       50,288
strip free, density 0.5       -254.5     -18.7       258      2.9%          119%       27,110
============================  =========  ==========  =======  ============  =========  =========

The worst slack of every variant is that of ``test_mode`` and
``scan_en`` at the partitions' pins. The partition's timing view asks
512 ps of setup there for its own buffer tree, and the top's wire from
the west edge to ``u_port3`` takes about 390 ps, against the single
cycle that the constraints give these static controls. That budget
between the levels stays open. With the strip free, the line and
completion registers settle a median 29 um from their pins, and the
response-tag, ordering and MBB write paths lose 100 to 150 ps to the
spread logic.

The figures are at placement, with the platform's wire estimate and
the flow's constraints. Global routing ran in a separate session with
the platform's 0.25 adjustment on M2 to M7, and the overflow is the sum
over its congested cells. Clock tree, detailed routing and timing on
extracted wires were not run. With the later netlist of the final run,
the chosen variant gave CCLK -279.2 ps (TNS -15.3 ns, 234 endpoints,
16 of them the test controls), PCLK +104.4 ps, and 10.8% of the die over
capacity at global routing, the worst cell at 142% under the MBB's
west end.

The pictures qcab_top_floorplan.png and qcab_top_place.png show the
final run's floorplan and placement. They were drawn by the flow's
picture script from the 1_floorplan and 4_place DEFs, with the
partitions, ROB, MBB, ordering table and request arbiter in colour.
Both have since been drawn again from the taller floorplan of
qcab_top_grt_1.
