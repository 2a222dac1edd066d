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

``qcab_top`` is a hardened block of about 530 x 265 um that bridges one x16
coherent link, split into four x4 ports, to the mesh. Its mesh ports face the
mesh stop on the north edge, its four link port groups face the link layer on
the south edge in port order, and its AXI4-Lite register port faces the
configuration network on the west edge. The processor places two copies, one
for each x16 link. The ports, formats and rules are given in the Quetzal-CAB
Interface Specification, and the design in the Quetzal-CAB Block
Specification.

2. Views
========

The views handed over for each level are listed in the following table.
Timing that rests on the SRAM macros uses a typical-only view derated by 10%,
so every figure that depends on it is an estimate.

=================  ================================  ==================================================
View               Level                             Contents
=================  ================================  ==================================================
GDS                ``qcab_top``                      full layout with the partitions and SRAMs merged
LEF                ``qcab_top``                      abstract: outline, pins, routing obstructions
                                                     to M7, power pins
Liberty            ``qcab_top``                      timing model at SS, TT and FF, one corner per file
Netlist            ``qcab_top``, ``qcab_port``       Verilog after scan stitching and hold repair
SPEF               ``qcab_top``, ``qcab_port``       extracted parasitics
SDC                ``qcab_top``                      one file for each mode, ``func`` and ``shift``
Abstract           ``qcab_port``                     LEF and Liberty of the partition, as the top
                                                     places and times it
=================  ================================  ==================================================

The Liberty model of each level is written from a constraint set without
driving cells, so that the chip's own drivers are timed in their place.

3. Clock sources
================

The block takes the clocks in the following table.

======================  ==========================  ===========  =============================================
Pin                     Source                      Frequency    Relation
======================  ==========================  ===========  =============================================
``cclk``                mesh PLL                    1.35 GHz     the mesh stop's clock
``lclk0`` to ``lclk3``  link layer of port N        1.0 GHz at   asynchronous to ``cclk`` and to one another
                                                    most
every clock pin         tester clock, ``shift``     200 MHz      one clock on all five pins
                        mode only
======================  ==========================  ===========  =============================================

PCLK is made inside the block by dividing CCLK by two, and it never leaves
the block. Its phase leaves on ``pclk_phase`` (section 6). The mesh stop
must be clocked by the same ``cclk`` as the block, because the mesh ports are
timed as synchronous to it. Each link port's signals are timed against its
own ``lclkN``, which the link layer must drive from the clock that launches
and captures them. A link clock may run slower than 1.0 GHz, but ``cclk``
must never be slower than any ``lclkN``, because the block does not hold
its inbound link FIFOs.

4. Resets
=========

Each reset pin is asynchronous and active low, and is synchronized inside the
block, so the chip needs no reset sequencing between them. The following
table gives the source of each reset and the shortest pulse that reaches
every synchronizer it feeds. A reset pulse must be given while the clocks of
those synchronizers are running, because the last two stages of each synchronizer need
clock edges to pass the assertion.

==================================  ==================================  ===========================================
Pin                                 Source                              Shortest pulse
==================================  ==================================  ===========================================
``cclk_rst_n``                      the mesh stop's reset, one net      4 PCLK cycles (8 CCLK cycles, 5.9 ns),
                                                                        which also covers 4 LCLK cycles
``pclk_rst_n``                      configuration network reset         4 PCLK cycles (5.9 ns)
``lclk0_rst_n`` to ``lclk3_rst_n``  link layer of port N                4 LCLK cycles (4 ns)
==================================  ==================================  ===========================================

``cclk_rst_n`` must be the mesh stop's reset as well. In the same reset the
mesh stop drops every request and response of this block and restarts its
credits, so no mesh response from before the reset can reach the block. A
mesh stop that could be reset apart from the block, or not reset with it,
would break the tag and credit rules of the interface specification,
section 6.1. The mesh stop must return its first credit no earlier than the
fifth ``cclk`` rising edge after ``cclk_rst_n`` rises, because the block
loses credits returned earlier.

5. Link layer
=============

Each link layer drives ``lclkN`` and ``lclkN_rst_n`` and exchanges slots with
port N over credits. It must keep the link layer rules of the interface
specification, section 3.8. For integration the following points matter
most:

* write-data credits are taken line by line in the order of the write
  headers, so that the oldest write can always complete
* when ``linkN_ready`` falls, the link layer zeroes its request and
  write-data credits and treats every outstanding request of the port as
  lost
* after every fall of ``linkN_ready`` the link layer advertises its
  transmit credits again, once the port's link side is out of reset, and
  after a CCLK reset alone it returns no credit for slots received before
  that reset

The link layer must return at least 16 header-slot and 16 data-slot credits
for a port to send one slot per link cycle, and the block counts at most
255 of each. ``linkN_ready`` can stay low
after an LCLKN reset until every request that the port had already issued
has been answered by the mesh.

6. AXI master and pclk_phase
============================

The AXI4-Lite port runs on PCLK, which is internal. The AXI master is clocked
by ``cclk`` and uses ``pclk_phase`` as a clock enable. ``pclk_phase`` is 1 in
the CCLK cycle that ends on a PCLK rising edge, so the master updates its
outputs and samples the block's outputs only on the ``cclk`` edges that end
such a cycle. ``pclk_phase`` carries an output delay of 370 ps, which leaves
the master 370 ps from the pin to the registers that it enables. The AXI
signals have half a PCLK period, 740 ps, on each side of the block.

7. Scan and test
================

The block has 16 scan chains. Chain j runs from ``scan_in[j]`` on the west
edge through a top segment and segment j of each partition, west to east, to
``scan_out[j]`` on the east edge. Lockup latches stand at every change of
clock tree, including every partition boundary, so the chip needs none at the
block's scan pins. The planned chain length is about 5,370 flip-flops.

The test controls are used as in the following table.

==========================  ===========  ===========  ==============================================================
State                       test_mode    scan_en      Clocks
==========================  ===========  ===========  ==============================================================
Functional operation        0            0            ``cclk`` and ``lclk0`` to ``lclk3`` from their sources
Scan shift                  1            1            one tester clock at 200 MHz on ``cclk`` and every ``lclkN``
Scan capture                1            0            the tester clock on every clock pin
==========================  ===========  ===========  ==============================================================

``test_mode`` = 1 selects CCLK in place of the divided PCLK and holds every
reset synchronizer output inactive, so that the tester controls every
flip-flop through the chains. ``scan_en`` = 1 opens every clock gate. The
reset synchronizers are not in the chains. Sign-off times the shift mode with
2.0 ns of input and output delay on the scan ports. In functional operation
both controls must be held at 0.

8. Port timing budgets
======================

The budgets at the block's pins are given in the following table, at the
slow corner, against the clock named. An input delay is the time from the
clock edge to the data at the block's pin, and an output delay is the time
that the receiver needs from the block's pin to its capturing edge. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The mesh, AXI and ``pclk_phase`` budgets count from the mean clock arrival at
the block's port registers. The link budgets count from the partition's
``lclk`` pin, because the link registers lie inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 16 28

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
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - TCLK
     - 2.0 / 0 ns
     - 2.0 / 0 ns
     - ``shift`` mode only
   * - reset pins
     - none
     - asynchronous
     -
     - bounded to 740.7 ps inside the block

The output delay of -30 ps on the mesh ports means that the block holds its
mesh outputs for at least 30 ps after the CCLK edge. Every top-level data
port is registered within a few microns of its pin, so the mesh stop and the
link layer see one register and a buffer at each pin.

9. Pins and power
=================

The pin groups lie on the edges in the following table.

=========  ================================================================================
Edge       Pins
=========  ================================================================================
north      ``mesh_*`` over the centre of the block, ``mesh_wdat_*`` over the MBB, ``cclk``
           at the centre
south      ``link0_*`` to ``link3_*`` in port order, each group below its partition, with
           ``lclkN`` and ``lclkN_rst_n`` inside the group
west       ``axi_*``, ``pclk_phase``, ``cclk_rst_n``, ``pclk_rst_n``, ``test_mode``,
           ``scan_en``, ``scan_in``
east       ``scan_out``
=========  ================================================================================

The block routes signals to M7 and carries its power straps on M7 to M9. The
chip's grid joins those straps from above. The block's static IR drop is
held within 3% of the supply on each rail, measured from its own straps: 1.0%
inside the partitions and 2.0% in the top. The drop of the chip's grid up to
the block's straps is outside that budget. The 16 SRAM macros draw about
32 mW in all.
