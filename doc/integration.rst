.. ------------------------------------------------------------------
.. integration.rst      Chip integration notes
.. ------------------------------------------------------------------

===========================================================
Quetzal-CAB Packed-Beat Repacker and Reorder Bridge
===========================================================

-----------------------------------------------------------
Integration Notes
-----------------------------------------------------------

1. Block
========

``qcab_top`` is a hardened ASAP7 block that bridges one x16 coherent link,
split into four x4 ports, to the processor's mesh. It runs its core at
1.35 GHz on ``cclk``, its register port on PCLK (``cclk`` divided by two
inside the block) and each link port on its own ``lclkN`` of at most
1.0 GHz. Four copies of the hardened partition ``qcab_port`` stand in a row
along the south edge, one for each link port, and the top holds the
ordering table, the reorder buffer in eight ``fakeram_256x128`` macros, the
mesh-bound buffer in eight ``fakeregfile_128x64`` macros, the crossbar to
the mesh's 512-bit channels and the AXI4-Lite register port. Each macro
clock pin is driven through a clock gate of its own, enabled by that
pin's own enable, so in functional operation a macro is clocked only in
the cycles that access it, and a gated macro keeps its last read data.
The mesh ports face the mesh stop on the north edge, the link ports face
the link layer on the south edge and the register port faces the
configuration network on the west edge. The processor places two copies,
one for each x16 link.

The ports, formats and protocol rules are given in the Quetzal-CAB
Interface Specification, and the design in the Quetzal-CAB Block
Specification. These notes give what the chip needs to place, clock, power,
test and time the block.

Many figures below are measured on a layout. Each such figure stands in a
table whose source column names the build that gave it, as follows.

======================  ===========================================================================
Source                  Build
======================  ===========================================================================
release build           the layouts that ``make signoff`` built from a clean checkout of commit
                        342b54a (run ``signoff_run_6``, release 1.3): flow reports, own checks
                        and hand-off views of both levels. The partition's layout is that of
                        release 1.0, byte for byte, and the floorplan, pins and outline of the
                        top are those of release 1.1.
sign-off                the whole sign-off command on both levels in the same run
                        (``signoff_run_6``)
release 1.1 build       the layouts and sign-off of run ``signoff_run_3`` at commit e250a8f
                        (release 1.1), which has the same floorplan, pins and partition as the
                        release build but neither the SRAM clock gates nor the tag hold. Its
                        figures are given where the release build has none of its own.
specification           a target or budget of the block specification, not a measurement
======================  ===========================================================================

These are the figures of release 1.3.

2. Outline and placement
========================

2.1 Outline
-----------

The outline and the placement of the main contents are given in the
following table, in um, with the origin at the block's south-west corner.

================================  ===============================================  ==================
Item                              Value                                            Source
================================  ===============================================  ==================
Block outline                     505.872 x 270.54                                 release build
Core (standard-cell rows)         (1.08, 1.08) to (504.792, 269.46)                release build
Partition outline                 113.886 x 133.92                                 release build
``u_port0`` to ``u_port3``        south-west corners at x = 9.936, 133.92,         release build
                                  257.904, 381.888 and y = 6.48, orientation N
Link port buffer rows             16 rows from y = 1.08 to 5.40, under the         release build
                                  partitions
ROB macros, bank 0 / bank 1       x 1.08 to 89.56 / 416.312 to 504.792,            release build
                                  y 185.424 to 269.424
MBB macros, four mirrored pairs   x 217.86 to 327.876, y 227.76 to 261.36          release build
================================  ===============================================  ==================

The block is built and timed in orientation N, in which its mesh pins
face north and its link pins south.

2.2 Layers over the block
-------------------------

The top routes signals on M2 to M7 and carries its supply grid on M1, M2
and M5 to M9. The hand-off abstract therefore blocks every signal layer up
to M7 over the whole outline, and above M7 shows only the supply grid, as
the following table gives.

=========  ======================================================  ======================================
Layer      In the abstract                                         Free for the chip
=========  ======================================================  ======================================
M1 to M7   one obstruction over the whole outline                  nothing
M8         49 horizontal supply straps, 1.6 um wide, every         horizontal tracks in the 3.8 um
           5.4 um from y = 5.68 to 264.88, as obstructions         between straps
M9         93 vertical supply straps (46 VDD, 47 VSS),             vertical tracks in the 3.8 um between
           1.6 um wide, every 5.4 um, from y = 1.071 to            straps, once the chip's grid has
           269.469, as pins                                        joined them
Above M9   nothing                                                 everything
=========  ======================================================  ======================================

The M8 and M9 straps carry no signal of the block. The abstract carries no
halo. Every signal pin is a small shape on the outline (section 3), so
the chip must leave room outside each edge to reach the pins on their own
layers.

3. Pins
=======

3.1 Pins by edge
----------------

The block has 2,598 signal pins and the two supply pins. Their groups lie
on the edges and layers in the following table, with their span along the
edge in um (x on the north and south edges, y on the west and east).

==========  ===============================================  =====  ======  ==================  ==============
Edge        Group                                            Pins   Layer   Span                Source
==========  ===============================================  =====  ======  ==================  ==============
north       ``mesh_rsp_rd_*`` (``mesh_rsp_rd_crd`` out)      525    M5      91.692 to 205.164   release build
north       ``mesh_rsp_wr_*`` (``mesh_rsp_wr_crd`` out)      12     M5      205.356 to 207.756  release build
north       ``mesh_wdat_*`` (``mesh_wdat_crd`` in)           587    M5      207.948 to 337.788  release build
north       ``mesh_req_rd_*`` (``mesh_req_rd_crd`` in)       55     M5      338.220 to 375.756  release build
north       ``mesh_req_wr_*`` (``mesh_req_wr_crd`` in)       55     M5      376.428 to 413.964  release build
north       ``cclk``                                         1      M7      252.944             release build
south       ``link0_*``, ``lclk0``, ``lclk0_rst_n``          305    M3, M5  10.956 to 119.637   release build
south       ``link1_*``, ``lclk1``, ``lclk1_rst_n``          305    M3, M5  134.940 to 243.621  release build
south       ``link2_*``, ``lclk2``, ``lclk2_rst_n``          305    M3, M5  258.924 to 367.605  release build
south       ``link3_*``, ``lclk3``, ``lclk3_rst_n``          305    M3, M5  382.908 to 491.589  release build
west        ``axi_*``                                        106    M4, M6  130.620 to 174.416  release build
west        ``cclk_rst_n``, ``pclk_phase``, ``pclk_rst_n``,  5      M4, M6  174.876 to 176.556  release build
            ``scan_en``, ``test_mode``
west        ``scan_in[15:0]``                                16     M4, M6  176.976 to 183.228  release build
east        ``scan_out[15:0]``                               16     M4      14.412 to 132.444   release build
==========  ===============================================  =====  ======  ==================  ==============

Each link group has 178 pins on M3 and 125 on M5, and its clock
(x = 66.876 + 123.984N) and reset (x = 10.956 + 123.984N) on M5. The west
edge alternates M4 and M6. By layer the pins count 1,234 on M5 and 1 on M7
(north), 712 on M3 and 508 on M5 (south), 64 on M4 and 63 on M6 (west) and
16 on M4 (east).

Sixteen outputs are constant and carry no arc in the Liberty views:
``mesh_req_rd_op`` (always 1), ``mesh_req_wr_op`` (always 2),
``axi_bresp`` and ``axi_rresp``. The inputs ``axi_araddr[1:0]`` and
``axi_awaddr[1:0]`` reach nothing, because the register port reads whole
words.

3.2 Partition pins
------------------

The partition is delivered inside the block's GDS and netlist. Its
abstract is handed over as well, and its pins lie as in the following
table.

=======  ==========================================================  =====  ======  ==============
Edge     Group                                                       Pins   Layer   Source
=======  ==========================================================  =====  ======  ==============
north    ``preq_*``, ``wline_*``, ``cpl_*``, ``csr_*``               1,192  M3, M5  release build
north    ``cclk`` at x = 56.940                                      1      M5      release build
south    ``link_*``                                                  303    M3, M5  release build
south    ``lclk`` at x = 56.940                                      1      M5      release build
west     ``cclk_rst_n``, ``lclk_rst_n``, ``test_mode``,              20     M4      release build
         ``scan_en``, ``scan_in[15:0]``
east     ``scan_out[15:0]``                                          16     M4      release build
=======  ==========================================================  =====  ======  ==============

The partition routes to M6 and has its supply pins on M6, 25 horizontal
straps of each net, which the top joins from M7.

4. Clocks
=========

4.1 Clock pins
--------------

The block takes the clocks in the following table. Insertion delays are
measured from the block pin at SS without derates, flat across the
hierarchy, over the clock pins of the edge-triggered registers.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 30 30

   * - Pin
     - Source
     - Period
     - Insertion at SS
     - Latency the chip's tree must match
   * - ``cclk``
     - mesh PLL
     - 740.7 ps (1.35 GHz)
     - 375.0 to 448.9 ps over 92,493 registers, mean 418.9 ps
     - 430.5 ps at SS, 252.9 ps at FF, the late arrival with the SDC's
       derates at the reference register of the mesh budgets
   * - ``lclk0`` to ``lclk3``
     - link layer of port N
     - 1000.0 ps (1.0 GHz at most)
     - 248.2 to 255.0 ps over 2,895 registers each, all inside the
       partition
     - 0 ps, because the link budgets count from the ``lclkN`` pin
   * - PCLK (internal)
     - ``cclk`` divided by two
     - 1481.4 ps
     - 399.5 to 414.3 ps from the ``cclk`` pin over 142 registers
     - 425.6 ps at SS, 248.6 ps at FF, late with derates, at the reference register of the
       AXI budgets, to be met by the AXI master's ``cclk`` registers
   * - every clock pin, ``shift`` only
     - tester
     - 5000.0 ps (200 MHz)
     - as above
     - none

The insertion and latency figures of the table come from the release 1.1
build. The release build's largest insertions are given in section 4.3,
and its hand-off SDCs name their own reference registers. The port
budgets of section 9 count from the named reference, so the chip's tree
must clock the mesh stop's registers later than the block's ``cclk`` pin
by the reference latency, and must clock the link layer's registers at
the same time as the block's ``lclkN`` pin.

The Liberty views give the clock pins the clock-tree paths in the
following table, for the smallest input slew.

==============  ==================  ==================  ==================  =================
Pin             SS                  TT                  FF                  Source
==============  ==================  ==================  ==================  =================
``cclk``        132.9 to 438.7 ps   108.3 to 335.5 ps   93.8 to 276.8 ps    release 1.1 build
``lclkN``       228.6 to 246.7 ps   169.9 to 184.1 ps   135.4 to 148.3 ps   release 1.1 build
==============  ==================  ==================  ==================  =================

The low end on ``cclk`` is the PCLK divider register, which is clocked
early, off the balance. A chip tree builder that balances to the middle of
that range would clock the mesh stop about 120 ps early at SS. Balance to
the reference latency of the clock table instead.

The mesh stop must be clocked by the same ``cclk`` as the block, because
the mesh ports are timed as synchronous to it. LCLK0 to LCLK3 are
asynchronous to ``cclk`` and to one another. A link clock may run slower
than 1.0 GHz, but ``cclk`` must never be slower than any ``lclkN``,
because the block does not hold its inbound link FIFOs.

4.2 PCLK and pclk_phase
-----------------------

PCLK is made in ``u_clkrst`` by a ``cclk`` register that divides by two and
the clock mux ``u_pclk_mux``, which selects ``cclk`` instead when
``test_mode`` is 1. PCLK never leaves the block. The divider is never
stopped by a reset. It is aligned once, in the cycle after the CCLK reset
synchronizer releases, which stretches one low phase of PCLK, and the
register block is held in reset for 6 CCLK cycles after that release.

The AXI master outside the block runs on ``cclk`` and uses ``pclk_phase``
as a clock enable. ``pclk_phase`` is a ``cclk`` register that is 1 in the
CCLK cycle that ends on a PCLK rising edge, so the master updates its
outputs and samples the block's outputs only on the ``cclk`` edges that
end such a cycle. It carries no meaning while ``cclk_rst_n`` is asserted.
``pclk_phase`` has an output delay of 370 ps, which leaves the master
370 ps from the pin to the registers that it enables. The AXI signals have
half a PCLK period, 740 ps, on each side of the block.

4.3 Clock tree figures
----------------------

The block's own trees are balanced flat across the hierarchy. Each SRAM
pair's branch buffer stands at its tap on the CCLK tree and drives the
wire to the clock gates of its macros, and the branch is timed at the
macro clock pins, after the gates. The PCLK divider is fed from the
tree's root through a buffer at its tap and a relay. The trees' figures
are given in the following table, at SS without derates.

=====================================================  ====================  ==================  ==============
Item                                                   Measured              Target              Source
=====================================================  ====================  ==================  ==============
CCLK skew across the hierarchy                         46.8 ps               at most 120 ps      release build
CCLK skew within each partition                        26.5 ps               at most 60 ps       release build
LCLK skew within each partition                        6.6 ps                at most 60 ps       release build
CCLK / LCLK / PCLK insertion                           439.1 / 255.0 /       650 / 650 /         release build
                                                       415.6 ps              450 ps
South-strip registers less partition registers         -37.9 to +6.2 ps      within 50 ps        release build
SRAM clock pins against the mean CCLK register         47.5 to 72.1 ps       25 to 75 ps early   release build
                                                       early
PCLK registers less the CCLK registers they meet       -4.8 to +17.1 ps      within about 50 ps  release build
=====================================================  ====================  ==================  ==============

5. Resets
=========

5.1 Reset pins
--------------

Each reset pin is asynchronous and active low, and is synchronized inside
the block by a synchronizer of two asynchronously cleared stages followed
by two plain stages. Every register except those first two stages resets
synchronously. A reset pulse must be given while the clocks of the
synchronizers that it feeds are running, because the plain stages need
clock edges to pass the assertion. The following table gives each reset's
source and its shortest pulse, the limit of the Quetzal-CAB Interface
Specification, section 6.

==================================  ==================================  ===========================================
Pin                                 Source                              Shortest pulse
==================================  ==================================  ===========================================
``cclk_rst_n``                      the mesh stop's reset, one net      4 PCLK cycles (8 CCLK cycles, 5.9 ns)
                                                                        and 4 cycles of every running ``lclkN``
``pclk_rst_n``                      configuration network reset         4 PCLK cycles (5.9 ns)
``lclk0_rst_n`` to ``lclk3_rst_n``  link layer of port N                4 LCLK cycles (4 ns at 1.0 GHz)
==================================  ==================================  ===========================================

A CCLK reset also resets the AXI4-Lite interface, and an access in flight
is lost. The AXI master's ARESETn must be asserted while ``cclk_rst_n`` or
``pclk_rst_n`` is low.

5.2 Order
---------

The block needs no sequencing between its reset pins. At power-up the
chip must keep the following order:

#. Hold ``test_mode`` and ``scan_en`` at 0.
#. Start ``cclk`` and every ``lclkN`` while every reset pin is low.
#. Keep each reset low for at least its shortest pulse with its clocks
   running.
#. Release the resets in any order. ``cclk_rst_n`` releases the mesh stop
   with the block.

Each synchronizer releases on the fourth rising edge of its clock after
its reset pin rises. The edge at which the AXI port takes its first access
after a CCLK reset is given in the Quetzal-CAB Interface Specification,
section 6.1. The block's first mesh response credit, and the earliest edge
at which the mesh stop may return its own credits, are given in section 4.4
of that specification, and credits returned earlier are lost. ``linkN_ready``
rises once both the CCLK and the LCLKN synchronizers of port N have
released and port N has no request outstanding, and port N then
advertises its initial credits.

5.3 Assertion at the outputs
----------------------------

An assertion reaches the block's control outputs (valids, readies,
credits and ``linkN_ready``) within a fixed number of edges. Each holds its
reset value from the third rising edge of its domain's clock after a reset
pin that resets the domain falls. The pin clears the two asynchronous
stages at once, the plain stages pass the assertion on the next two edges,
and the output registers take their reset values on the third. The AXI
outputs are PCLK registers, so a CCLK reset reaches them on the first PCLK
edge after the CCLK synchronizer asserts. The latest edge for each reset
pin is given in the following table.

=================  ===============================================  =========================================
Reset pin          Control outputs                                  At reset value from
=================  ===============================================  =========================================
``cclk_rst_n``     ``mesh_req_rd_valid``, ``mesh_req_wr_valid``,    third CCLK edge
                   ``mesh_wdat_valid``, ``mesh_rsp_rd_crd``,
                   ``mesh_rsp_wr_crd``
``cclk_rst_n``     ``linkN_ready``, ``linkN_rx_crd_req``,           third LCLKN edge
                   ``linkN_rx_crd_wd``, ``linkN_tx_valid``
``cclk_rst_n``     AXI ready and valid outputs                      fourth CCLK edge
``lclkN_rst_n``    ``linkN_ready``, ``linkN_rx_crd_req``,           third LCLKN edge
                   ``linkN_rx_crd_wd``, ``linkN_tx_valid``
``pclk_rst_n``     AXI ready and valid outputs                      third PCLK edge (sixth CCLK edge)
=================  ===============================================  =========================================

5.4 Each reset alone
--------------------

The effect of each reset given alone is listed in the following table.

==================  ==========================================================================================
Reset               Effect
==================  ==========================================================================================
``cclk_rst_n``      Resets the top, the core side of every port and both halves of every port's FIFOs and
                    credit converters, and holds the AXI port in reset. Every ``linkN_ready`` falls and stays
                    low until the CCLK and LCLKN synchronizers have both released. The mesh stop is reset with
                    the block, and both sides restart their mesh credits from zero. The drop counters
                    (DROPS_k, RSP_DROPS) are cleared only by this reset.
``lclkN_rst_n``     Resets port N's link side and both halves of its FIFOs and credit converters, and flushes
                    its core side. ``linkN_ready`` stays low until the reset is released and port N has no
                    request outstanding at the top or the mesh. Requests already issued still reach the mesh
                    and their responses are discarded. The other ports, the mesh credits and the AXI port
                    are not affected.
``pclk_rst_n``      Returns the AXI slave and its read-write registers (CREDIT_CFG, SCRATCH) to their
                    defaults. The AXI port accepts nothing while it is asserted. Link and mesh traffic
                    continue, and the status registers keep their values.
==================  ==========================================================================================

5.5 cclk_rst_n and the mesh stop
--------------------------------

``cclk_rst_n`` must also be the mesh stop's reset. In the same reset the
mesh stop drops every request and response of this block and restarts its
credits, so no mesh response from before the reset can reach the block.
After a CCLK reset alone, a mesh stop that kept its state could hand an
old response to a reused tag, lose a write's line, or restart its credits
while its buffers still held the block's traffic. A mesh stop that can be
reset apart from the block, or not reset with it, therefore breaks the tag
and credit rules of the Quetzal-CAB Interface Specification, section 6.1.
The link layer treats every outstanding request of a port as lost when
``linkN_ready`` falls.

6. Link layer
=============

Each link layer drives ``lclkN`` and ``lclkN_rst_n`` and exchanges slots
with port N over credits. It must keep the link layer rules of the
Quetzal-CAB Interface Specification, section 3.8. For integration the
following points matter most:

* write-data credits are taken line by line in the order of the write
  headers, so that the oldest write can always complete
* when ``linkN_ready`` falls, the link layer zeroes its request and
  write-data credits and treats every outstanding request of the port as
  lost
* after every fall of ``linkN_ready`` the link layer advertises its
  transmit credits again, once the port's link side is out of reset, and
  after a CCLK reset alone it returns no credit for slots received before
  that reset

The link layer must return at least 16 header-slot and 16 data-slot
credits for a port to send one slot per link cycle, and the block counts
at most 255 of each.

7. Power
========

7.1 Grid
--------

The block has one supply pair, VDD and VSS, at 0.70 V typical (0.63 V at
the SS corner). Its grids are given in the following table.

=============  ==========================================================================================
Level          Grid
=============  ==========================================================================================
``qcab_top``   rails on M1 and M2, straps on M5 every 2.7 um, M6 every 5.4 um, M7, M8 and M9 every
               10.8 um for each net (the two nets alternate 5.4 um apart), supply pins on M9. The top's
               M7 straps join the partitions' M6 pins, and M5 straps join the SRAMs' M4 supply bars.
``qcab_port``  rails on M1 and M2, M5 strap pairs every 2.7 um, M6 straps every 5.4 um, supply pins on M6
=============  ==========================================================================================

7.2 Power and IR drop
---------------------

The power and static IR drop of each level and macro are given in the
following table, at TT on the testbench's sustained workload. The drops
of the two levels add, and the block's budget is 3% of the supply on each
rail (21 mV at 0.70 V), shared as 1.0% to the partitions and 2.0% to the
top.

=================================  =====  ============  ==================  =================  ==============
Item                               Count  Power         IR drop VDD / VSS   Budget             Source
=================================  =====  ============  ==================  =================  ==============
``qcab_port``, from its M6 pins    4      20.89 mW      0.238% / 0.246%     1.0%               sign-off
                                          each
``qcab_top``, from its M9 pins     1      239.7 mW in   0.899% / 1.031%     2.0%               sign-off
                                          all
``qcab_top`` less the partitions   1      156.15 mW                                            sign-off
Block, worst partition cell        1                    the two levels'     3.0%               sign-off
                                                        drops added
``fakeram_256x128``                8      18.57 mW in   not reported        in the top's 2.0%  sign-off
                                          all
``fakeregfile_128x64``             8      34.36 mW in   not reported        in the top's 2.0%  sign-off
                                          all
``qcab_sram_clk_gate``             24     0.34 mW in                        in the top's 2.0%  sign-off
                                          all
Block supply current at 0.70 V     1      about 0.34 A                                         sign-off
=================================  =====  ============  ==================  =================  ==============

The top's 239.7 mW include its own 156.15 mW, macros and clock gates
among them, and the four partitions at their own 20.89 mW, which meets
the block's goal of at most 262 mW. The macros' power is sign-off's on
their Liberty views, with each clock pin running only in the cycles that
use it. Ungated, in release 1.1, they took 30.24 mW (ROB) and
59.65 mW (MBB). The block's drop is the sum of the two levels' worst
drops, and its current is the top's power divided by the typical supply.

The top's drop is computed with its supplies fed over every M9 pin of its
grid, not from a bump map. The partition's drop is computed on the
partition alone. The drop of the chip's grid up to the block's M9 pins is
outside the block's 3%.

7.3 What the chip must provide
------------------------------

The chip's grid must join every one of the 93 M9 supply straps (46 VDD,
47 VSS) from above, along their full length, and must deliver the current
of the table. Where the chip feeds the
block over fewer points, or from bumps that are not over the pins, the
top's drop must be computed again on the chip's own feed, because the
figure above holds only for a feed at every M9 pin.

8. Scan and test
================

8.1 Chains
----------

The block has 16 scan chains. Chain j runs from ``scan_in[j]`` on the west
edge through a top segment and segment j of each partition, west to east,
to ``scan_out[j]`` on the east edge. A lockup latch follows every change of
clock tree in a chain, including every partition boundary, so the chip
needs none at the block's scan pins. The reset synchronizers are not in
the chains. The chains are given in the following table.

==========  ==========  ==============  ===========  ===================  =============
Chains      Flip-flops  Lockup latches  Polarity     Last stage           Source
==========  ==========  ==============  ===========  ===================  =============
0 to 4      6,506       10              true         latch on ``lclk3``   release build
5           6,506       5               true         latch on ``cclk``    release build
6 to 15     6,501       5               inverted     latch on ``cclk``    release build
==========  ==========  ==============  ===========  ===================  =============

The segments that make up each chain are given in the following table.

==================================  ====================  ====================  =================
Item                                Top segment           Partition segment     Source
==================================  ====================  ====================  =================
Flip-flops                          1,445 or 1,446        1,264 or 1,265        release build
Lockup latches, chains 0 to 4       2                     2                     release build
Lockup latches, chains 5 to 15      1                     1                     release build
==================================  ====================  ====================  =================

A load at 200 MHz takes as many cycles as the longest chain, 6,506
cycles or 32.5 us. An inverted chain delivers at ``scan_out[j]`` the
complement of what was shifted into ``scan_in[j]``.
The shift of all 16 chains was simulated on the routed netlists.

``scan_out[j]`` is driven by a lockup latch in ``u_port3`` that opens on
the falling edge of the tester clock. For chains 0 to 4 that latch is
clocked from ``lclk3``, and for chains 5 to 15 from ``cclk``, so the
tester clock must reach both pins in shift.

8.2 Test controls
-----------------

The test controls are used as in the following table.

==========================  ===========  ===========  ==============================================================
State                       test_mode    scan_en      Clocks
==========================  ===========  ===========  ==============================================================
Functional operation        0            0            ``cclk`` and ``lclk0`` to ``lclk3`` from their sources
Scan shift                  1            1            one tester clock at 200 MHz on ``cclk`` and every ``lclkN``
Scan capture                1            0            the tester clock on every clock pin
==========================  ===========  ===========  ==============================================================

``test_mode`` = 1 selects ``cclk`` in place of the divided PCLK and holds
every reset synchronizer output inactive, so that the tester controls
every flip-flop through the chains. ``scan_en`` = 1 opens every clock gate,
the SRAM macros' gates among them, so that every macro is clocked at each
tester edge in shift, and makes every scan flip-flop load its scan input.
In capture, with ``scan_en`` at 0, a macro is clocked only when its own
enable is high. Both controls must be held at 0 in functional operation.

The tester sets ``test_mode`` before the first pattern and moves
``scan_en`` only between shift and capture. A change must reach the pin
no later than 2.0 ns after a tester edge. It then has the 2,850 ps that
are left before the next edge (5,000 ps less 150 ps of uncertainty and the
2.0 ns), of which the top takes 1,350 ps from its pin to each partition
and each partition 1,500 ps to its own sinks. Neither control has a hold
check.

9. Port timing
==============

9.1 Budgets
-----------

The budgets at the block's pins are given in the following table, at every
corner, against the clock named. An input delay is the time from the clock
edge to the data at the block's pin, and an output delay is the time that
the receiver needs from the block's pin to its capturing edge. Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The
mesh, AXI and ``pclk_phase`` budgets count from the reference register of
section 4.1. The link budgets count from the ``lclkN`` pin, because the
link registers lie inside the partition, and the partition's LCLK
insertion (about 250 ps) lies inside them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Ports
     - Clock
     - Input delay (max / min)
     - Output delay (max / min)
     - Note
   * - ``mesh_req_*``, ``mesh_wdat_*``, ``mesh_rsp_*``
     - CCLK
     - 480 / 40 ps
     - 480 / -30 ps
     - the mesh stop decodes and arbitrates in its sampling cycle
   * - ``link0_*`` to ``link3_*``
     - LCLKN
     - 450 / 0 ps
     - 450 / 0 ps
     - in port order on the south edge
   * - ``axi_*``
     - PCLK
     - 740 / 0 ps
     - 740 / 0 ps
     - half of the PCLK period
   * - ``pclk_phase``
     - CCLK
     -
     - 370 / 0 ps
     - half of the CCLK period
   * - every data and scan pin, ``shift`` only
     - TCLK
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - the link pins against the tester clock at the ``lclkN`` pins
   * - reset pins
     - none
     - asynchronous
     -
     - bounded to 740.7 ps inside the block

The output delay of -30 ps on the mesh ports means that the block holds
its mesh outputs for at least 30 ps after the ``cclk`` edge at the
reference register, and the mesh stop may count on that hold. The minimum
input delay of 40 ps on the mesh inputs means that the mesh stop must hold
its outputs for 40 ps after that edge. Every data port is registered
within a few microns of its pin, so the mesh stop and the link layer see
one register and a buffer at each pin.

9.2 Margins at the ports
------------------------

The worst slack left at each port group is given in the following tables,
read by the layout tool on the top of release 1.3 (``signoff_run_6``,
commit 342b54a) with the partition's Liberty views and the hand-off SDC
of each mode and corner (``make handoff-margins``). Setup is read at SS
and hold at SS and FF. The layout tool reads a CCLK output about 30 ps
worse for setup than sign-off (section 11). On the same build, sign-off's
worst output meets setup at SS by +43.4 ps (``u_mbb.mesh_wdat_mask[5]`` to
``mesh_wdat_mask[5]``), and flat timing meets setup at SS by +3.3 ps on
the ``mesh_rsp_rd_data`` inputs.

The functional mode is given in the following table.

=================================================  ===========  ===========  ===========
Port group                                         Setup SS     Hold SS      Hold FF
                                                   (ps)         (ps)         (ps)
=================================================  ===========  ===========  ===========
``mesh_req_rd_*``, ``mesh_req_wr_*`` outputs       +6.6         +57.1        +8.1
Mesh credit inputs (``*_crd``)                     +13.6        +95.1        +58.3
``mesh_wdat_*`` outputs                            +5.2         +51.5        +5.1
``mesh_rsp_*`` inputs                              +3.3         +89.3        +45.6
``mesh_rsp_rd_crd``, ``mesh_rsp_wr_crd``           +32.7        +82.1        +18.0
Link inputs, all four ports                        +139.3       +88.5        +18.6
Link outputs, all four ports                       +113.4       +309.4       +175.2
AXI inputs                                         +217.0       +48.9        +8.9
AXI outputs                                        +475.3       +101.0       +45.2
``pclk_phase``                                     +175.0       +74.6        +36.9
Reset pins (bound of 740.7 ps)                     +529.6       none         none
=================================================  ===========  ===========  ===========

The scan shift mode is given in the following table.

=================================================  ===========  ===========  ===========
Port group                                         Setup SS     Hold SS      Hold FF
                                                   (ps)         (ps)         (ps)
=================================================  ===========  ===========  ===========
Mesh outputs                                       +2,619       +83.5        +34.4
Mesh inputs                                        +2,617       +51.3        +4.9
Link inputs / outputs                              +2,443       +88.3        +18.5
AXI inputs                                         +2,368       +64.7        +5.4
AXI outputs, ``pclk_phase``                        +2,619       +73.9        +33.4
``scan_in``                                        +2,520       +54.9        +14.3
``scan_out``                                       +80.2        +2,428       +2,420
=================================================  ===========  ===========  ===========

The hand-off SDC of each corner names the reference register nearest
that corner's mean, as sign-off and flat timing take it. The flow's
sessions load SS and FF together and take the register nearest both
means, which shares more of the clock path with the mesh registers
(Quetzal-CAB Block Specification, section 9.3). The readings of the worst
mesh output hold at FF are given in the following table.

=========================================================  ==========================  =================
Reading                                                    Worst mesh output hold, FF  Source
=========================================================  ==========================  =================
Layout tool, hand-off ``func`` SDC of FF                   +5.1 ps                     release build
Layout tool, flow constraints, SS and FF in one session    +2.2 ps                     release 1.1 build
Flat timing, reference chosen at FF                        +6.3 ps                     release 1.1 build
Sign-off, ``func`` (``mesh_wdat_data[309]``)               +27.4 ps                    sign-off
Sign-off, ``shift``                                        over +53.2 ps               release 1.1 build
=========================================================  ==========================  =================

The mesh outputs therefore hold for their 30 ps after the reference edge
and little more at FF, and their setup at SS is +5.2 ps in flat timing's
one-corner reading and +43.4 ps in sign-off's. The chip must not take a
budget from either side of the mesh ports. The link and AXI ports
and ``pclk_phase`` leave more than 100 ps of setup in ``func``, and
``scan_out`` leaves less than 100 ps of its 2.0 ns output budget in
``shift``.

9.3 Exceptions
--------------

The sign-off modes, and the hand-off SDCs written from them, carry the
exceptions in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mode
     - Exception
     - Reason
   * - both
     - every reset pin bounded to 740.7 ps without clock latency, no hold
       (removal) check
     - a reset pin reaches only the asynchronous clears of the reset
       synchronizers, and a release that meets a clock edge only unsettles
       a first stage, which the second resolves
   * - ``func``
     - ``test_mode`` and ``scan_en`` held at 0 by case analysis
     - functional operation never sets them
   * - ``func``
     - paths from LCLK0 to LCLK3 into CCLK and PCLK bounded to 740.7 ps
       without clock latency, no hold check
     - the top's own logic never crosses between the core and link
       clocks, and the only such paths are scan hops from the partitions'
       LCLK lockup latches, sampled only in shift
   * - ``func``
     - ``scan_in`` and ``scan_out`` bounded to 740.7 ps, no hold check
     - they carry data only in shift, which times them against the tester
       clock
   * - ``func``
     - every clocked path into a partition's ``scan_in`` cut
     - with ``scan_en`` at 0 the equivalence checker proves that
       ``scan_in`` reaches no register of the partition
   * - ``shift``
     - ``test_mode`` and ``scan_en`` held at 1 by case analysis
     - the tester holds them there for the whole shift
   * - ``shift``
     - functional D paths between the core tree and the PCLK branch, and
       into the partitions' ``csr_*_credits`` inputs, bounded to 740.7 ps,
       no hold check
     - every scan flip-flop loads its scan input while ``scan_en`` is 1,
       which a check on the routed layouts proves, so shift never samples
       these paths, and ``func`` times them as the synchronous pair they
       are
   * - both
     - SRAM cell delays derated by 10% beside the 5% on-chip variation
     - the kit gives the macros a typical view only

Inside the partition the crossings between CCLK and LCLK are bounded to
740.7 ps without a hold check, because they carry only Gray pointers,
Gray credit counts and the ready flag into two-flop synchronizers, and
FIFO rows that a synchronized pointer guards. In ``shift`` the functional
D paths between the partition's two trees are bounded and lose their hold
checks for the same reason as at the top. These exceptions lie inside the
signed-off block and need nothing from the chip.

10. Views
=========

10.1 Files
----------

``make handoff`` writes the files in the following table, with a manifest
(``manifest.csv``) that gives each file's size, SHA-256, commit and note.
It fails if a file is missing, if a check report is missing or failed, or
if a read-back of the views fails.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``qcab_top/qcab_top.gds``
     - full layout with the four partitions merged, the SRAM cells
       empty because the kit has no layout for them
   * - ``qcab_top/qcab_top.lef``
     - abstract: outline, signal pins, M1 to M7 blocked, M8 supply straps
       as obstructions, M9 supply pins
   * - ``qcab_top/qcab_top.v``
     - final netlist, scan-stitched and hold-repaired
   * - ``qcab_top/qcab_top.spef``
     - extracted parasitics, one extraction for SS, TT and FF, because the
       platform has one set of extraction rules
   * - ``qcab_top/qcab_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of each corner, written with that corner alone loaded
   * - ``qcab_top/qcab_top_func_ss.sdc`` to ``_shift_ff.sdc``
     - each sign-off mode's constraints at each corner, self-contained,
       with every port budget resolved to the register nearest the mean
       clock arrival at that corner
   * - ``qcab_port/qcab_port.gds``, ``.v``, ``.spef``
     - the partition's layout, netlist and parasitics
   * - ``qcab_port/qcab_port.lef``, ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the partition's abstract and timing models, exactly those the top
       was built with
   * - ``qcab_port/qcab_port_func_ss.sdc`` to ``_shift_ff.sdc``
     - the partition's sign-off modes, resolved as the top's are
   * - ``reports/flat_timing.rpt``
     - flat timing across the hierarchy in both modes at SS, TT and FF
   * - ``reports/hold_report.rpt``
     - hold-repair cells by cause and their worst hold slack in every mode
       and corner

Every SRAM figure rests on the kit's typical-only view derated by 10%, so
it is an estimate.

10.2 Liberty models and modes
-----------------------------

The partition's Liberty views are written from its flow constraints, not
from either sign-off mode, one corner a session and without driving
cells. Those constraints define only the functional clocks on ``cclk`` and
``lclk`` and leave ``scan_en`` and ``test_mode`` free, without case
analysis. Each view therefore holds the arcs of both modes together:

* setup and hold of ``scan_in`` against ``cclk``
* a falling-edge clock-to-output of ``scan_out`` from the lockup latches,
  against ``cclk`` for chains 5 to 15 and ``lclk`` for chains 0 to 4
* setup checks alone on ``scan_en``, ``test_mode`` and the resets

An arc carries no mode condition. Each mode must therefore be timed with
its own hand-off SDC, and every partition arc taken as present in both
modes. A shift miss at a partition data pin is pessimistic and should be
confirmed flat before it is repaired. Exact models of each mode need the
partition to be characterized again from its ``func`` and ``shift``
sign-off constraints, one corner a session and without driving cells.

The top's Liberty views are written the same way from the top's flow
constraints, so they too hold both modes' arcs. Those constraints also
disable the test route through the PCLK mux, bound the test controls to
1,350 ps to the top's own sinks (2,850 ps to the partitions' pins), cut
setup into the partitions' ``scan_in`` pins, time the mesh inputs with no
minimum delay (the shift value) and take the input delay off
``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``. The top's views carry no arc
on the 16 constant outputs and the four unused address inputs of
section 3.1.

10.3 Read-back
--------------

Before it writes the manifest, ``make handoff`` reads the views back. The
abstract and the three models of each level are linked through a wrapper
that instantiates the block, and their pin sets must agree (2,598 pins at
the top and 1,533 at the partition, none missing on either side in the
release build). Each SDC is read on the hand-off netlist with the models
of its corner, and any warning or unfound object fails. The GDS must have the
level as its single top cell.

11. Known weaknesses
====================

In release 1.3, as in release 1.2, the top meets its power goal, which
release 1.1 missed, and misses its goal of standard-cell area and its
repeater target, both in the pending list. Several margins are thin and
several figures rest on assumptions. They are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 14

   * - Item
     - Figure and cause
     - What the chip should do
     - Source
   * - Top setup and hold
     - Sign-off met setup at SS by +5.8 ps (``mesh_rsp_rd_data[112]`` into
       ``u_rob.rsp_data[112]``), against +6.3 ps in release 1.2 and +8.5 ps
       in release 1.1. In ``func`` it met hold at FF by +5.5 ps, on the path
       from ``u_mbb.g_port[2].in_data[352]`` to
       ``u_mbb.g_port[2].line_data[352]``, against +4.5 ps in release 1.2,
       at TT by +10.6 ps from ``u_mbb.g_port[0].in_data[141]`` to
       ``u_mbb.g_port[0].line_data[141]``, and at SS by +17.9 ps from
       ``u_order.entry_valid[33]`` to the SI pin of
       ``u_order.entry_valid[38]``. Flat timing meets hold at FF in
       ``func`` by +5.1 ps.
     - take no margin from the mesh budgets
     - sign-off, release build
   * - Scan shift hold at FF
     - Sign-off met hold in ``shift`` at FF by +0.8 ps, the thinnest margin
       of the top, on the path from the input ``axi_awvalid`` to
       ``u_csr.address_held``. In release 1.2 the worst was +4.5 ps, on a
       register pair of the MBB. Flat timing, which reads register pairs,
       meets hold in ``shift`` at FF by +4.9 ps.
     - take no hold margin from the AXI inputs in ``shift``
     - sign-off, release build
   * - Mesh outputs in one-corner timing
     - Timed one corner a session, as sign-off and flat timing time them,
       the ``mesh_wdat_*`` outputs meet setup at SS by a few picoseconds
       in flat timing (section 9.2), after the top's output window ECO.
       The flow's two-corner session takes a reference register that
       shares more of their clock path, so the two readings differ by
       several picoseconds.
     - time the mesh ports one corner a session
     - release build
   * - Two timers on CCLK outputs
     - For a setup check of an output the layout tool takes the early
       arrival at the budget's reference register and credits the common
       clock path, while sign-off takes the late arrival. Under the 5%
       derates the layout tool reads a CCLK output about 30 ps worse
       (34 ps at ``mesh_rsp_rd_crd``, 29 ps at the partition's
       ``csr_outstanding[0]``).
     - expect misses of this size on the mesh outputs in a timer that
       reads outputs the same way
     - layouts of commit 180b50f
   * - Write latency
     - 15 core cycles from the last data slot at the link pins to the line
       on ``mesh_wdat``, exactly the limit.
     - none, inside the block
     - sign-off
   * - South strip and SRAM clock offsets
     - The south-strip registers sit -37.9 to +6.2 ps from the partition
       registers that they face. The pairs of ``u_port0`` to ``u_port3``
       centre at -8.0, -18.3, -16.6 and -21.1 ps and reach 22.3, 32.7,
       30.2 and 37.9 ps at worst. The branch aims were written from a
       routed top with the SRAM clock gates and from what its tree stage
       reached, and the release build was built from them. The window
       stage still moves ``u_port3``'s branch buffer to SLVT. Against the
       plan's 30 ps the offsets are open. Against the 50 ps derived in the
       block specification, section 7, they pass, with the bus hold met.
       The SRAM clock pins, after their gates, are 47.5 to 72.1 ps early,
       inside the 25 to 75 ps window.
     - none, inside the block
     - release build
   * - SRAM gate clock-pin slew
     - The worst slew of the block at TT and FF, 236.1 and 243.2 ps
       against the limit of 320 ps, is at the clock pin of the SRAM clock
       gate ``u_mbb.u_mbb_sram0.u_read_gate.u_icg``, because each SRAM
       branch buffer stands at its tap and drives the long wire to its
       gates. At SS the worst is 278.8 ps, at the enable pin of the MBB
       mask clock gate ``u_mbb.g_mask[0].u_mask_gate.u_icg``. No pin is
       over its limit, and the clock slew at register pins is 32.4 ps at
       TT against 60 ps.
     - none, inside the block
     - sign-off
   * - Top hold cells
     - The top carries 6,059 hold-repair cells, 2.68% of the 16,246.5 um2
       that the flow counts, against 6,072 (2.94%) in release 1.2 (12,928
       in its first run) and 9,431 (4.27%) in release 1.1. By cause they
       are 37 on SRAM pins, 446 on scan segments, 535 on ports and 5,041
       on register pairs, and none on a domain crossing. The route stage
       pads only the ends that miss, on estimates that follow the
       extraction rules, and gives the SRAM clock pins 10 ps more hold
       uncertainty while it repairs, because sign-off reads the SRAM clock
       gates' arc up to 8.4 ps later than the flow on one layout
       (``runs/qcab_top_estimates_1.rst``). Hold at FF is therefore the
       thinnest margin (the first two rows).
     - none, inside the block
     - release build, sign-off
   * - Surviving mutants
     - The top's draws 19 and 98 survive and neither changes a pin of the
       top. Draw 19 makes port 0's count of write-data credits 31 too high
       for one cycle while its ``link_ready`` is low. Draw 98 delays port 0's core-side
       reset by one CCLK edge. The argument, in the Quetzal-CAB
       Verification Plan, section 5, holds while ``test_mode`` is 0.
     - keep ``test_mode`` at 0 in functional operation
     - sign-off
   * - IR drop feed
     - The top's drop (0.899% / 1.031%) is judged with every M9 pin fed as
       an ideal source, not from bumps.
     - compute the drop again on the chip's feed
     - sign-off
   * - ``scan_out`` setup
     - At SS sign-off leaves 121.9 ps of the tester's 2.0 ns output budget
       (``scan_out[14]``), and the layout tool less than 100 ps
       (section 9.2).
     - keep the tester's strobe at 2.0 ns or later before the edge
     - sign-off, release build
   * - Top area and repeaters
     - 16,269 um2 of standard cells against the goal of 15,900 um2, and
       57,069 repeaters against the target of 50,000, most of them delay
       buffers on the north band's long ROB and MBB buses. Both rose with
       the layout of the tag hold, from 16,078 um2 and 55,548 in release
       1.2, although its netlist is 110 cells smaller. Global placement put
       the cells of the changed netlist where placement's repair needed
       about 1,900 more buffers on the partitions' nets
       (``runs/qcab_top_taghold_1.rst``). The power goal is met at about
       239.7 mW against 262 mW, because the SRAM clock gates took the
       macros from 89.9 to 52.9 mW.
     - budget about 239.7 mW for the block
     - sign-off, release build

Only the last row stands in the sign-off list of pending items.
