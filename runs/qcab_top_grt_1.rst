.. ------------------------------------------------------------------
.. qcab_top_grt_1.rst        Top congestion at global routing
.. ------------------------------------------------------------------

======================================
qcab_top_grt_1: congestion of the band
======================================

Global routing of the placed top is the flow's stage 5_grt. With the
floorplan of qcab_top_place_1 and the netlist that halves the write-line
wiring, 7.0% of the die was above what detailed routing can fill, and
57,445 tracks were over the adjusted capacity, almost all of them on the
horizontal layers M2, M4 and M6. Over the partitions the top has M7
alone, so every east-west wire runs in the north band. At the middle of
the band the band carries about 1,150 write-line wires into the MBB,
the two ROB banks' reads through the centre register and the write data
from the response path to bank 1, about 2,700 long wires in all, beside
the ordering table's own wiring.

The congestion map showed three causes. The worst place was a column
under the MBB's west pair, where the write lines from the west ports,
the completion data for ports 0 and 1 and the bank 1 write data meet
the ordering table. The MBB blocks M1 to M4 over its height, and the
bank 1 write data ran along the north edge over the MBB on M6 alone.
Second, the placer put about 4,000 cells, many of them line and
completion registers, into the channels between the partitions, whose
mouths then overflowed. Third, the ROB banks' read and write buses
cross the inner macros of each bank on M6.

Three changes in the floorplan took the overflow down by a factor of
six:

- The north band is 120 um in place of 108 um (die 505.9 x 270.5 um),
  which adds about 11% of horizontal tracks. The die stays under the
  planned 530 x 265 um in area.
- The MBB stands 20 um east of the centre, which gives the west half,
  with the ordering table and the response path, more room.
- The channels between the partitions have no rows and no taps, so no
  top cell is placed there.

Holding registers in place made it worse in every form tried: the
strip registers at the partition pins, the ROB's centre and side
registers at the places the architecture names, the MBB line registers
under the MBB, and the ROB bank registers under their banks. Each drew
its buses into one band of rows. Routability-driven placement, a lower
target density, a lower MBB and wider SRAM channels changed little
beyond the spread between placement seeds, which is large at this
density (up to a factor of four in overflow). Lower layer adjustments
remove overflow only on paper: at 0.10 the overflow fell to 65 tracks,
but 12.2% of the die was above what detailed routing can fill, so the
adjustment stays at the platform's 0.25 on M2 to M7.

The table below gives the deciding runs on one netlist. Overflow is
in tracks over the adjusted capacity, and "die over" is the router's
share of the die above what detailed routing can fill. The variants
ran on the placement views of the partition, and the before and final
rows on its routed views.

===================================  ==========  =========  =========  =========
Variant                              CCLK WNS    overflow   die over   worst
                                     placed                            cell
===================================  ==========  =========  =========  =========
before: band 108 um, MBB centred     +25.9 ps    57,445     7.0%       120%
strip registers held at the pins     +22.0 ps    71,131     7.6%       123%
strip and ROB side registers held    +23.9 ps    66,497     10.1%      137%
no rows in partition channels        +19.0 ps    54,523     6.3%       123%
and MBB line registers held          +26.0 ps    99,461     11.2%      136%
and band 114.5 um                    +22.3 ps    21,633     2.5%       117%
and MBB 20 um east, seed 1           +23.8 ps    5,957      0.2%       105%
and MBB 20 um east, seed 2           +22.6 ps    19,886     2.1%       122%
band 120 um, MBB 20 um east, seed 1  +5.0 ps     3,843      0.2%       105%
band 120 um, MBB 20 um east, seed 2  +27.8 ps    4,627      0.3%       109%
as above, density 0.4, seed 2        +20.1 ps    10,754     0.7%       108%
as above, ROB registers under banks  +29.2 ps    82,100     11.4%      115%
MBB pairs moved onto M5 strap grid   +27.5 ps    4,017      0.2%       106%
final                                +48.9 ps    8,981      0.8%       115%
===================================  ==========  =========  =========  =========

The last row is the flow's final run (make stages 1_floorplan to
5_grt, with the partition's routed views). Two runs of it gave the same
figures. The row above it moved the MBB's pairs by a fraction of a
micron for detailed routing (qcab_top_route_1), and shows how much the
overflow moves with the placement alone. The final run placed with CCLK
at +48.9 ps and no failing endpoint, PCLK +136.4 ps and LCLK +106.6 ps,
99,322 cells, 54,731 of them buffers, and every data port register
within 4.24 um of its pin. Its global routes read:

::

    M2   1572313   670120   42.62%   2 / 0 / 1693
    M4   1517783   831678   54.80%   3 / 0 / 3642
    M6   1178420   664421   56.38%   2 / 0 / 3629
    [INFO GRT-9010] 8812 gcell edges exceed the adjusted capacity by 8981 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (223.4, 257.6) (225.7, 259.9) um: 115% of what detailed routing can fill; 0.8% of the die is above 100%.

On global routes CCLK was at -42.2 ps (TNS -675 ps, 49 endpoints), PCLK
at +98.6 ps. The stage ran in about 30 s and placement in about a
minute, on 4 threads.

The aim of no overflow is not met. The router stops only where
an edge has more wires than tracks, which none has, so the stage
passes. What is left lies along the north edge over the MBB's west
regfile, where the bank 1 write data still crosses on M6, in the
column over u_port1's pins, and over the inner macro of each ROB bank.
The pictures qcab_top_grt_before.png and qcab_top_grt.png show the
congestion over the cells before and after, drawn from the router's
report, whose entries stop at 10,000 a direction. The new floorplan and
placement are in qcab_top_floorplan.png and qcab_top_place.png.

The floorplan check passes on the final placement, all fourteen items.
The grid's static drop was not analysed again on the taller die.
