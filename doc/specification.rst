.. ------------------------------------------------------------------
.. specification.rst    Quetzal-CAB block specification
.. ------------------------------------------------------------------

===========================================================
Quetzal-CAB Packed-Beat Repacker and Reorder Bridge
===========================================================

-----------------------------------------------------------
Block Specification
-----------------------------------------------------------

1. Design
=========

Quetzal-CAB is the packed-beat repacker and reorder bridge between one x16
coherent link of a server processor and the processor's mesh. It is built in
ASAP7 for a core clock of 1.35 GHz. The processor holds two bridges, one for
each x16 link. Each link is split into four x4 ports, and each port is served
by one copy of the hardened partition ``qcab_port``. The four copies sit in a
row along the south edge of the top level ``qcab_top``, which holds the
ordering table, the reorder buffer (ROB), the mesh-bound buffer (MBB), the
crossbar to the mesh's 512-bit channels and the AXI4-Lite register port.

The ports, registers and rules seen from outside the block are specified in
the Quetzal-CAB Interface Specification. Cell counts and timing are
figures of synthesis and placement at the slow corner (section 2.4), which
the routed figures will replace.

1.1 Inbound data flow
---------------------

A port receives one 128-bit slot per link cycle from the link layer. A header
slot carries up to two requests, each a READ or a WRITE of one or two 64-byte
lines. A data slot carries the 16 bytes of one chunk of one line of a write,
with byte enables. The link layer sends against credits kept per message
class. Request credits reserve entries of the port's request queue, and
write-data credits reserve merge contexts, one per line. The receive FIFO is
therefore never held by the core side, and its depth only has to cover the
pointer synchronization. The core side takes one slot a core cycle and
cannot hold the FIFO, so CCLK must not be slower than LCLK. A slower CCLK
lies outside this specification.

In the partition the slots cross from LCLK to CCLK through a 16-slot
Gray-pointer FIFO. The unpacker sends every request to the stream-order
request queue, which also keeps the chunk mask of every waiting write, and
every data slot to the merge engine. A data slot whose tag and half match no
context opens a free one. The merge engine matches the tag, writes the chunk,
updates the context's count and frees a context in one core cycle. A context
freed in a cycle can be opened again from the next cycle. When every chunk
named in the request has arrived, the line is marked complete, and it can
issue from the next cycle at the earliest, because there is no bypass from
the merge stage to issue.

The head of the request queue issues on ``preq`` when it holds a ``preq``
credit. A WRITE issues only when all its lines are complete and a ``wline``
credit is held for each line. Line 0 leaves on ``wline`` in the same cycle as
the request and line 1 of a two-line write in the next cycle. Issue frees the
queue entry, which returns a request credit. Each line frees its context and
returns its write-data credit as it leaves, line 0 at issue and line 1 one
cycle later. A READ may issue in the cycle in which the second line of a
write leaves, because ``preq`` is free then, but a WRITE may not.

At the top the request arbiter keeps a queue of four requests for each port.
It sends reads on the read lane and writes on the write lane of ``mesh_req``,
at most one request of a port per cycle and in that port's stream order. A
write's lines pass a register at the partition's pins and a second one near
the MBB, and are committed to the MBB before its request is sent.
``mesh_wdat`` carries the lines in the order of the write requests. The
top's units and their rules towards the partitions are given in sections
2.3 and 2.5.

1.2 Outbound data flow
----------------------

The mesh answers each line of a READ on the read-data lane of ``mesh_rsp``
and each WRITE on the acknowledgement lane, in any order. The top registers
each response and checks it against the ordering table in the next cycle,
with a bypass for the response accepted in the cycle before. Acknowledgements
take the same check stage. Read lines are written into the ROB and
acknowledgements are marked in the table. Each table entry keeps a flag for
a complete read and one for an acknowledged write, so the ready state of a
port's stream head is one bit. A dropped response is counted in RSP_DROPS
one cycle after its check.

The ROB scheduler returns the completions of each port in stream order. A
read line passes three register stages after the bank's read register: the
centre register, a side register (one for ports 0 and 1, one for ports 2
and 3) and the port's completion register above its partition, from which
it leaves on ``cpl``. A two-line read is returned only when both its lines
are in the ROB. A write acknowledgement takes a scheduler slot and an
acknowledgement credit but no ROB bank. It is delayed by five register
stages to match the read path, so that the completions of a port keep
stream order.

The partition's completion buffer holds three lines and eight
acknowledgements. The packer puts the response words that are complete into
a header slot, up to four a slot, and read lines into data slots, four a
line. The response word of a two-line read leaves the partition with its
first line, while the second line may still wait in the ROB. A request that
reuses its tag waits at the top until that second line is scheduled
(section 5.2). The first data slot of a line waits until the line is in the
completion buffer. The packer keeps chunks 1 to 3 of the line being sent in
a copy register, so the line's entry and its credit are returned three
slots before its last chunk leaves. The slots cross back to LCLK through an
8-slot Gray-pointer FIFO and leave against the link layer's header-slot and
data-slot credits.

1.3 Order
---------

Every request of a port leaves ``port_request`` in stream order, and the top
keeps that order on ``mesh_req``. The mesh applies the requests of one port
to one line in the order in which they arrive on ``mesh_req``, across both
lanes and even while a write's data is still pending on ``mesh_wdat``. A
request of a port therefore never passes an earlier request of the same port
to the same line. Requests of different ports, and requests of one port to
different lines, may be applied in any order. Responses return to the link
in stream order through the ROB. The interface specification gives the
outcome of every case in which two requests meet on one line or resource.

1.4 Rates at full load
----------------------

A port moves one slot per link cycle (1 ns) in each direction. With one-line
requests and a mix of ``w`` writes and ``r`` reads per nanosecond per port,
the inbound link carries ``4w + (w + r)/2`` slots per nanosecond and the
outbound link ``4r + (w + r)/4``, because a header slot holds two requests or
four response words. Both equal one at ``w`` = 0.197 and ``r`` = 0.224 lines
per nanosecond. The loads of the mesh channels at that point are given in the
following table, in beats per core cycle (1.35 cycles per nanosecond).

=============================  =====================  ==============
Channel or resource            Load at full mix       Capacity
=============================  =====================  ==============
``mesh_req`` read lane         0.663                  1
``mesh_req`` write lane        0.585                  1
``mesh_wdat``                  0.585                  1
``mesh_rsp`` read-data lane    0.663                  1
``mesh_rsp`` acknowledgements  0.585                  1
ROB accesses, both banks       1.326                  2
=============================  =====================  ==============

The two-way mix gives 1.25 requests and 1.25 responses per core cycle over
four ports, which a single lane each way cannot carry. With writes only, each
line takes four data slots and half a header slot, so the write lane and
``mesh_wdat`` carry 0.658 lines per core cycle. With reads only, each line
takes four data slots and a quarter of a header slot, so the read-data lane
carries 0.697 lines per core cycle. A ROB bank is single-ported, so the
1.326 accesses per cycle fit only when they are shared between the banks.
Section 5.2 gives the rule that shares them.

2. Levels and units
===================

2.1 Names
---------

The names in the following table are used by the sign-off limits and the
floorplan scripts and must be kept.

=======================  ====================================================
Item                     Name
=======================  ====================================================
Top level                ``qcab_top``
Partition                ``qcab_port``, instances ``u_port0`` to ``u_port3``,
                         west to east, no parameter override
Sizing parameter         ``MERGE_CONTEXTS`` of ``qcab_port``, default 18,
                         accepted 6 to 18
Top units                ``u_req_arb``, ``u_mbb``, ``u_order``, ``u_rob``,
                         ``u_csr``, ``u_clkrst``
ROB macro wrappers       ``u_rob/u_rob_bank0_sram0`` to ``sram3``,
                         ``u_rob/u_rob_bank1_sram0`` to ``sram3``
MBB macro wrappers       ``u_mbb/u_mbb_sram0`` to ``u_mbb_sram7``
Macro inside a wrapper   ``u_macro``
PCLK clock mux           ``u_clkrst/u_pclk_mux``
Functional mode          ``func``
Scan shift mode          ``shift``
=======================  ====================================================

2.2 Partition units
-------------------

The partition contains the units in the following table. The planned cells
are the plan's estimates, which added up to 71,300 against the level's
planned 70,000. The synthesized cells and flip-flops are those of the
design at 18 merge contexts, from the synthesis of revision 1303d1e at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 10 10 10

   * - Unit
     - Clock
     - Function
     - Planned cells
     - Synthesized cells
     - Flip-flops
   * - ``port_slot_fifo`` (two)
     - both
     - Gray-pointer FIFOs with sideband, 16 slots inbound and 8 outbound
     - 11,000
     - 4,098
     - 3,638
   * - ``port_unpack``
     - CCLK
     - header slot into up to two requests, data slot to the merge engine
     - 3,500
     - 2,377
     - 433
   * - ``port_request``
     - CCLK
     - stream-order request queue of 16, chunk masks per tag
     - 4,500
     - 5,787
     - 1,704
   * - ``port_merge``
     - CCLK
     - merge contexts of 512 data bits, 64 mask bits, tag, half and count,
       tag match
     - 37,300
     - 17,299
     - 11,160
   * - ``port_complete``, ``port_pack``
     - CCLK
     - completion buffer of three lines and eight acknowledgements, response
       and data slot packing
     - 9,500
     - 5,186
     - 2,757
   * - ``port_link_rx``, ``port_link_tx``, ``port_credit`` (four), control,
       resets, clock gates
     - both
     - link registers, credit return and count, credit converters, one per
       message class
     - 5,500
     - 3,380
     - 550
   * - Total
     -
     -
     - 71,300
     - 38,127
     - 20,242

The merge contexts hold about half of the partition's flip-flops. Each
context's 512 data and 64 mask bits are written through one clock gate a
chunk, so they need no hold multiplexers. A context costs about 970 cells
in the study of section 2.4, not the planned 2,330, so the sizing parameter
moves the partition far less than the plan expected.

2.3 Top units
-------------

The top contains the units in the following table. The plan's unit
estimates added up to 39,000 cells against the level's planned 38,000. The
synthesized cells and flip-flops are from the synthesis of revision 1303d1e
at the slow corner. Another 3,228 cells, almost all buffers, stand at the
top level outside the units.

.. list-table::
   :header-rows: 1
   :widths: 14 7 43 12 12 12

   * - Unit
     - Clock
     - Function
     - Planned cells
     - Synthesized cells
     - Flip-flops
   * - ``top_req_arb``
     - CCLK
     - request queues of four per port, read and write lanes of ``mesh_req``,
       mesh request credits, tag hold of a port's head request (section 5.2)
     - 4,000
     - 3,557
     - 1,338
   * - ``top_mbb``
     - CCLK
     - two write-line registers per port, MBB free list, line tags,
       partial-mask table of 16 x 64 bits, regfile write registers,
       ``mesh_wdat`` queue of eight writes
     - 13,000
     - 16,178
     - 7,721
   * - ``top_order``
     - CCLK
     - ordering table of four banks of 64 tags with a bank bit and two ready
       flags each, stream queue per port, head state for the tag hold
     - 8,000
     - 21,716
     - 4,532
   * - ``top_rob``
     - CCLK
     - response and check registers, ROB write queue of four lines with its
       head in registers, bank scheduler, centre and side registers,
       acknowledgement delay, completion registers, response credits
     - 11,000
     - 16,812
     - 9,235
   * - ``top_csr``
     - PCLK
     - AXI4-Lite slave and registers
     - 2,500
     - 648
     - 260
   * - ``top_clkrst``
     - CCLK
     - divider, clock mux, reset synchronizers, ``pclk_phase``, start of
       the credit advertisement
     - 500
     - 46
     - 20
   * - Total, with the top-level buffers
     -
     -
     - 39,000
     - 62,185
     - 23,106

The ordering table exceeds its estimate the most, at 21,716 cells against
8,000.

Mesh responses and data slots that the block does not expect are dropped and
counted in status registers. The interface specification lists the cases.

2.4 Sizes
---------

The plan sized the partition at 70,000 cells and the top's own logic at
38,000. Synthesis at the slow corner measured both, and the figures are
given in the following table. The first synthesis of the partition, at 16
contexts, is flow run ``qcab_port_synth_1``. The 18-context figures are
those of the design at revision 1303d1e, from run ``ci_trial_1`` of the
CI flow on a clean checkout.

==========================  =========  ========  ===============  ===============  ===============
Level                       Instances  Planned   First synthesis  Synthesis, 18    Without buffers
                                                 (16 contexts)    contexts         and inverters
==========================  =========  ========  ===============  ===============  ===============
``qcab_port``               4          70,000    36,453           38,127           33,547
``qcab_top``, own logic     1          38,000    about 52,300     62,185           44,570
Block                                  318,000   about 198,100    214,693          178,758
==========================  =========  ========  ===============  ===============  ===============

The 18-context column includes the changes made with the default of 18
contexts, among them the eight acknowledgement entries of the completion
buffer, and the top's shorter paths and registered write lines. The
partition comes to about 54% of its planned size because the merge
contexts' data flip-flops are clock-gated and need no hold multiplexers.
Nothing was padded to approach the planned size. The top's own logic comes
to about 64% more than planned, and 17,615 of its cells are buffers and
inverters.

``MERGE_CONTEXTS`` was set from the study in the following table, which
synthesized the partition at each even value of the accepted range. The
default of 18 is the value nearest the planned 70,000 cells, and the top
passes no override.

==================  ========
MERGE_CONTEXTS      Cells
==================  ========
6                   26,133
8                   28,013
10                  30,598
12                  31,991
14                  33,769
16                  36,453
18                  37,804
==================  ========

The planned flip-flops and areas in the following table were the basis of
the floorplan. Areas count every flip-flop at the area of its scan twin,
because the scan swap follows the floorplan (section 6.1). The measured
column is the synthesis of revision 1303d1e, and the measured partition's
outline is derived from it (section 6.1).

========================  =========  ==========  ===============  ==========  ===============
Level                     Instances  Planned     Planned cell     Measured    Measured cell
                                     flip-flops  area (um2)       flip-flops  area (um2)
========================  =========  ==========  ===============  ==========  ===============
``qcab_port``             4          17,800      10,850           20,242      9,385.5
``qcab_top``, own logic   1          14,700       7,300           23,106
SRAM macros               16                     13,480                       13,480
========================  =========  ==========  ===============  ==========  ===============

The placed figures of both levels at revision 1303d1e are given in the
following table. They are placement figures at the slow corner, with ideal
clocks and parasitics estimated from the placement, so the clock trees,
hold repair and routing will change them. The top's area counts the
placed partitions and SRAM macros.

=================================  ==============  ==============================
Figure                             ``qcab_port``   ``qcab_top``
=================================  ==============  ==============================
Cells                              41,352          107,704, of which 63,064
                                                   buffers
Area (um2)                         9,769           91,178
Utilization                        66%             72%
CCLK worst setup slack             +43.7 ps        +12.8 ps
LCLK worst setup slack             +228.2 ps       +115.4 ps, the worst of four
PCLK worst setup slack                             +105.5 ps
SLVT cells                         8.0%            7.5%
=================================  ==============  ==============================

Most of the top's buffers come from the repair of the long test-control and
reset nets and of the 512-bit buses.

2.5 Partition and top
---------------------

Besides the partition rules of the interface specification, the partition
and the top keep the following rules:

#. The partition's and the top's reset synchronizers can release one cycle
   apart. The partition holds back its first completion credits for two
   cycles. The top starts its own initial credits 8 CCLK cycles after its
   reset synchronizer releases, one credit a cycle on each credit port,
   4 on ``preq_crd`` and 2 on ``wline_crd`` of every port, and the mesh
   response credits that the interface specification gives.
#. The completion buffer has 3 line entries and 8 acknowledgement entries,
   advertised on ``cpl_crd_line`` and ``cpl_crd_ack``. The protocol models
   require at least two line entries (section 12).
#. A two-line read is delivered to the port only after both of its lines
   are in the ROB, half 0 then half 1, and both beats carry the OR of the
   two lines' status. An acknowledgement carries ``cpl_half`` = 0 and
   ``cpl_len`` equal to the write's length.
#. A request with ``preq_op`` other than 2 is sent on the read lane. The
   read lane always carries opcode 1 and the write lane opcode 2.
#. ``wline_data`` and ``wline_mask`` are qualified by ``wline_valid``, and
   the bytes of ``wline_data`` whose mask bit is 0 are driven as 0.
   ``wline_half`` travels with the line to ``mesh_wdat_half``.
#. ``csr_outstanding`` counts a request from the cycle after it issues. It
   counts the request down on its last completion beat (the acknowledgement,
   the beat of a one-line read or the half 1 beat of a two-line read), and
   no longer counts it from the second cycle after that beat.

2.6 Latencies
-------------

The latencies through the top are given in the following table in CCLK
cycles, without credit stalls or the tag hold of section 5.2. A port can
take a completion every core cycle.

=====================================================  ===============
Path                                                   Cycles
=====================================================  ===============
``preq`` to ``mesh_req``, READ                         3
``preq`` to ``mesh_req``, one-line WRITE               4
``preq`` to ``mesh_req``, two-line WRITE               5
Line 0 on ``wline`` to ``mesh_wdat``, one-line WRITE   6
Line 0 on ``wline`` to the two lines on ``mesh_wdat``  7 and 8
of a two-line WRITE
``mesh_rsp`` to ``cpl_valid``                          11
=====================================================  ===============

The second write-line register on the way to the MBB costs one cycle on
every write path. The testbench measures 15 core cycles from the last data
slot at the link pins to the line on ``mesh_wdat``, which is the limit of
section 11 and leaves no margin.

3. Clocks and modes
===================

3.1 Clocks
----------

Clocks are created under the SDC names in the following table. Setup
uncertainty is 3% of each period and hold uncertainty is 8 ps. The
register-to-register budget is the period less the setup uncertainty, before
the 5% on-chip variation derate.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 10 12 24

   * - SDC clock
     - Source
     - Period (ps)
     - Setup unc. (ps)
     - Hold unc. (ps)
     - Reg-to-reg budget (ps)
     - Domain
   * - ``CCLK``
     - port ``cclk``, mesh PLL, 1.35 GHz
     - 740.7
     - 22.2
     - 8
     - 718.5
     - top and each partition's core side
   * - ``PCLK``
     - CCLK divided by two, created on the output of ``u_pclk_mux``
     - 1481.4
     - 44.4
     - 8
     - 1437.0
     - AXI4-Lite register block
   * - ``LCLK0`` to ``LCLK3``
     - ports ``lclk0`` to ``lclk3``, one per link layer, 1.0 GHz at most
     - 1000.0
     - 30.0
     - 8
     - 970.0
     - link side of port k
   * - ``LCLK``
     - partition port ``lclk``
     - 1000.0
     - 30.0
     - 8
     - 970.0
     - partition level only
   * - ``TCLK``
     - every clock port at once, 200 MHz (at the top, ``cclk``)
     - 5000.0
     - 150.0
     - 8
     - 4850.0
     - ``shift`` mode only
   * - ``TCLK_LINK``
     - the same tester clock on ``lclk0`` to ``lclk3``
     - 5000.0
     - 150.0
     - 8
     - 4850.0
     - ``shift`` mode, top only

LCLK0 to LCLK3 are asynchronous to CCLK and to one another. They are timed
at 1.0 GHz, their highest frequency, and a link layer may run its clock
slower as long as CCLK is not slower (section 1.1). PCLK is synchronous
to CCLK, and its rising edges fall on every second CCLK rising edge.

At the top the tester clock takes the name ``TCLK_LINK`` on the link clock
pins. The waveform is the same, but the link ports then count from the
``lclk`` pins as in ``func``, because LCLKk has no sinks at the top, and
not from the mean arrival of the core registers, about 380 ps later than
the partitions' link registers.

3.2 PCLK and pclk_phase
-----------------------

PCLK is made in ``top_clkrst`` by a CCLK register that divides by two and a
clock mux, ``u_pclk_mux``, built of kit cells so that the generated clock
stands on a fixed pin. The mux selects CCLK when ``test_mode`` is 1. The
divider is never stopped by a reset, so PCLK runs whenever CCLK runs and the
PCLK reset synchronizer can pass an assertion while the CCLK reset is held.
The divider is aligned once, in the cycle after the CCLK reset
synchronizer releases, which stretches one low phase of PCLK. The PCLK
register block is held in reset for 6 CCLK cycles after that release, to
cover the PCLK edges after the alignment. In a four-state simulation PCLK
is unknown during the power-up CCLK reset and known from its release.

A port on a divided clock gets that clock or its phase at the boundary. The
AXI master outside the block runs on CCLK and is told the phase of PCLK by
``pclk_phase``, a CCLK register that is 1 in the CCLK cycle that ends on a
PCLK rising edge. The master uses it as a clock enable, as the integration
notes describe. ``pclk_phase`` carries no meaning while the CCLK reset is
asserted.

3.3 Modes
---------

The sign-off modes hold the test controls by case analysis, as the following
table shows.

==========  =============  ===========  =============================================  ================================
Mode        ``test_mode``  ``scan_en``  Clocks                                         Paths timed
==========  =============  ===========  =============================================  ================================
``func``    0              0            CCLK, PCLK, LCLK0 to LCLK3                     every functional path
``shift``   1              1            TCLK on every clock port, PCLK follows CCLK    shift paths only
                                        through the mux
==========  =============  ===========  =============================================  ================================

The flow's own constraints leave ``test_mode`` and ``scan_en`` free, so that
placement, clock tree synthesis and hold repair see the shift paths through
open clock gates. Every clock gate takes its test enable from ``scan_en``.
The reset synchronizer outputs are held inactive while ``test_mode`` is 1.

3.4 Clock-domain crossings
--------------------------

The crossings of the design are listed in the following table. Each CCLK to
LCLK crossing lies inside a partition and passes through the two-flop
synchronizer ``qcab_sync``, whose first stage feeds only the second.
Crossings and asynchronous reset inputs are bounded by a maximum delay of
740.7 ps, one CCLK period, without clock latency and without a hold check.

==================  ==================  ===================================================  ===========================
From                To                  Signals                                              Scheme
==================  ==================  ===================================================  ===========================
LCLKk               CCLK                inbound FIFO write pointer, outbound credit counts   Gray code, ``qcab_sync``
                                        (header and data slots)
CCLK                LCLKk               inbound FIFO read pointer, outbound FIFO write       Gray code, ``qcab_sync``
                                        pointer, inbound credit counts (requests and write
                                        data), core-side ready
LCLKk               CCLK                outbound FIFO read pointer                           Gray code, ``qcab_sync``
either              FIFO storage        slot storage written in one domain, read in the      qualified by the
                                        other                                                synchronized pointer
CCLK                PCLK, and back      configuration and status registers                   synchronous 2:1, register
                                                                                             to register
reset inputs        every domain        ``cclk_rst_n``, ``pclk_rst_n``,                       ``qcab_reset_sync``
                                        ``lclkN_rst_n``
==================  ==================  ===================================================  ===========================

4. Resets
=========

4.1 Reset synchronizers
-----------------------

Each clock domain has its own active-low asynchronous reset input,
synchronized inside the level that uses it. Every flip-flop except the first
two stages of a reset synchronizer resets synchronously, because ASAP7 has no
scan flip-flop with an asynchronous reset.

The synchronizer ``qcab_reset_sync`` has two flip-flops that the reset input
clears asynchronously, followed by two plain flip-flops. Its active-high
output ``rst`` is taken from the last plain stage and is forced to 0 while
``test_mode`` is 1. Every synchronous reset in the domain, and the start of a
flush, is taken from that output. An asynchronous assertion therefore
reaches the domain's registers only on a clock edge, and never inside the
setup window of a synchronously reset register. ``rst`` is released on the
fourth clock edge after the reset input rises. The synchronizers are left
out of the scan chains.

An assertion reaches the block's outputs within a fixed number of cycles:

#. Every control output (valids, readies, credits and ``linkN_ready``) holds
   its reset value from the third rising edge of its domain's clock after a
   reset input that resets the domain falls. The input clears the two
   asynchronous stages at once, the two plain stages pass the assertion on
   the next two edges, and the output registers, which reset synchronously,
   take their reset values on the third. The AXI4-Lite outputs are PCLK
   registers, so a CCLK reset reaches them on the first PCLK edge after the
   CCLK synchronizer asserts.

The following table gives the latest edge for each reset input.

=================  ===============================================  =========================================
Reset input        Control outputs                                  At reset value from
=================  ===============================================  =========================================
``cclk_rst_n``     ``mesh_req_rd_valid``, ``mesh_req_wr_valid``,    third CCLK edge
                   ``mesh_wdat_valid``, ``mesh_rsp_rd_crd``,
                   ``mesh_rsp_wr_crd``
``cclk_rst_n``     ``linkN_ready``, ``linkN_rx_crd_req``,           third LCLKN edge
                   ``linkN_rx_crd_wd``, ``linkN_tx_valid``
``cclk_rst_n``     AXI4-Lite ready and valid outputs                fourth CCLK edge
``lclkN_rst_n``    ``linkN_ready``, ``linkN_rx_crd_req``,           third LCLKN edge
                   ``linkN_rx_crd_wd``, ``linkN_tx_valid``
``pclk_rst_n``     AXI4-Lite ready and valid outputs                third PCLK edge (sixth CCLK edge)
=================  ===============================================  =========================================

The synchronizers of both levels are listed in the following table.

===========  ===============  ======  ====================================  ==============================================
Level        Synchronizer     Clock   Reset input                           Resets
===========  ===============  ======  ====================================  ==============================================
qcab_port    core             CCLK    ``cclk_rst_n``                        the whole core side: unpacker, request queue,
                                                                            merge engine, completion buffer, packer,
                                                                            drop counter, status
qcab_port    port             CCLK    ``cclk_rst_n`` and ``lclk_rst_n``     CCLK halves of the slot FIFOs and credit
                                                                            converters, and starts a flush while the
                                                                            core side runs
qcab_port    link             LCLK    ``cclk_rst_n`` and ``lclk_rst_n``     link registers, LCLK halves of the slot FIFOs
                                                                            and credit converters, ``link_ready``
qcab_top     core             CCLK    ``cclk_rst_n``                        every top unit except ``top_csr`` and the
                                                                            PCLK divider
qcab_top     register block   PCLK    ``pclk_rst_n`` and ``cclk_rst_n``     AXI4-Lite slave and its registers
===========  ===============  ======  ====================================  ==============================================

4.2 CCLK reset
--------------

A reset of CCLK resets the top and the core side of every port. It also
resets both halves of every port's FIFOs and credit converters, because it
enters the port and link synchronizers of every partition, and it holds the
PCLK register block in reset. Every ``linkN_ready`` is low until both the
CCLK and the LCLK synchronizers of the port have released. Because
``cclk_rst_n`` is also the reset of the mesh stop, the mesh stop drops every
request and response of this block in the same reset and restarts its
credits, so no mesh response from before the reset can reach the block.
After the release the credits between the partitions and the top restart
as section 2.5 gives. DROPS_k and RSP_DROPS are cleared only by a CCLK
reset.

4.3 LCLKk reset alone
---------------------

A reset of LCLKk alone resets port k's link side and both halves of its
FIFOs and credit converters, through the port and link synchronizers. The
core side of port k is not reset but flushed. At the start of the flush the
open merge contexts, the queued requests, the chunk-mask table and the
contents of the completion buffer are dropped. A two-line write whose request
has already left on ``preq`` still sends its second line in the next cycle,
because both its lines were complete before it issued. Completions that arrive
later for requests already at the top or the mesh are discarded by
``port_complete``, which returns their credits to the top. The partition's
credits towards the top are not changed by the flush, and the port's drop
counter keeps its count.

``linkN_ready`` stays low until the port reset has been released and the
port has no request outstanding at the top or the mesh, that is until the count of
issued requests less completed requests is zero. The port then advertises its
initial credits again, so a reused tag can never meet an old response. The
other ports, the top and the AXI port are not affected.

4.4 PCLK reset alone
--------------------

A reset of PCLK alone returns the AXI4-Lite slave and its read-write
registers to their defaults. While it is asserted the AXI port accepts
nothing. Link and mesh traffic continue, and the status registers, which
follow counters in the CCLK domain, keep their values.

5. Memories
===========

5.1 Macros
----------

Every SRAM sits behind a wrapper with its own behavioural model, because the
kit's models of these macros are wrong or missing. The macros are listed in
the following table.

========  ==========================  ========================  =====  ============  ==============================================
Buffer    Wrapper                     Macro                     Count  Size (um)     Organisation
========  ==========================  ========================  =====  ============  ==============================================
ROB       ``qcab_sram_sp256x128``     ``fakeram_256x128``,      8      16.72 x 84.0  two banks of four, each line four 128-bit words
                                      single port                                    at one address of one bank
MBB       ``qcab_sram_tp128x64``      ``fakeregfile_128x64``,   8      8.36 x 33.6   each line eight 64-bit words at one address of
                                      one read, one write port                       all eight
========  ==========================  ========================  =====  ============  ==============================================

Both macros have their pins on the west edge only, on M4. Their views give
218 ps from clock to output and 50 ps of setup and hold, in a typical view
only. Their timing is therefore derated by 10%, to 240 ps and 55 ps, and every
figure that rests on them is an estimate.

Each macro clock pin is driven by an integrated clock gate of its own
inside the wrapper (``qcab_sram_clk_gate``), because a macro draws 2.69 pJ
on its clock pin in every cycle, accessed or not. The pin loads the gate
with 25 fF, so the gate is the kit's largest (``ICGx8DC``), which drives it
in about 65 ps at SS with an output slew inside the clock limits; the
smallest gate takes about 170 ps, with a slew over them. The gates are
listed in the following table. Each gate's test enable is ``scan_en``, so
scan shift clocks every macro as an ungated clock would. A gated macro
keeps its last read data, which no reader uses after the cycle that
follows its read.

==========  ============================  ========================  ================================
Wrapper     Gate                          Enable                    Source of the enable
==========  ============================  ========================  ================================
ROB         ``u_clock_gate`` (``clk``)    the bank's chip enable    ``bank_enable`` register
MBB         ``u_read_gate`` (``rclk``)    the read enable           ``send_go``, from two registers
MBB         ``u_write_gate`` (``wclk``)   the write enable          ``mbb_write_enable`` register
==========  ============================  ========================  ================================

Each enable reaches its gate from registers through a few gates at most,
and the gate's own setup and hold checks time it at every corner in both
modes, with the budget of section 9.1. The clock stage stops unless each
gate's enable is its macro pin's own enable and its test enable is
``scan_en``, since the bench passes with either connection wrong.

5.2 Reorder buffer
------------------

The ROB holds 512 lines. A ROB line address is {port, link tag} within a
bank, so each of the 256 tags owns one line in each bank and no free list is
needed. A bank takes one access per cycle, either a response written or a
line read out for a completion. A two-line read writes half 0 into bank 0
and half 1 into bank 1. The line of a one-line read is written into
whichever bank is not being read in that cycle, and the ordering table keeps
the choice in the tag's bank bit. With one-line reads on even tags only,
this rule keeps both banks in use, where a bank chosen from the tag would
carry every read line.

A half of a two-line read whose bank is being read waits in the ROB write
queue of four lines, as deep as the ``mesh_rsp_rd`` credits. The queue head
is written only in a cycle with no new response, into its bank when that
bank is not being read. A new one-line response therefore always finds the
bank that is not being read free, which answers the protocol models' finding
of section 12. While the queue holds lines, the top holds back the
``mesh_rsp_rd`` credits of the other responses, so that the mesh soon
leaves a cycle free for the queue. A credit is returned once its line is in
a bank or has been dropped. The valid bit, bank and tag of the queue head
are kept in registers, so the bank scheduler starts from flip-flops.

Lines are read out by round robin over the ports whose stream head is
complete and whose completion buffer has room. A read waits while the head
of the write queue is for the bank it needs, unless its port is starving.
A port is starving when all its completion line credits are home, that is
when its completion buffer holds no line and none of its line credits is in
flight. Acknowledgement entries are not counted. The read line passes the
centre register and the side register of its port pair on its way to the
port's completion registers.

The ordering-table entry and the ROB line of a request are both indexed by
{port, link tag}. The entry is freed one cycle after the request's last
completion is scheduled, and a line is read from its bank in the cycle after
it is scheduled. The response word of a one-line read or a write leaves with
the request's last completion. The top schedules that completion before the
partition can send the word, and before a request that reuses the tag can
come back through the partition's clock-crossing synchronizers, so the entry
is free by the time the reused tag arrives.

A two-line read is the exception. Its response word leaves the partition
with the first line, and the completion buffer holds three lines, so the top
may have scheduled the first line and still hold the second in the ROB,
waiting for a completion line credit, when the link layer reuses the tag in
the next cycle. The ordering table therefore gives, for each port, whether
its stream head is a two-line read whose first line is scheduled and whose
second is not, and the tag of that head. Only a stream head can be in that
state. The request arbiter keeps a copy of both in a register, one cycle
late, and offers a port's head request to neither lane while the copy is set
and its tag equals the head request's tag. The held request issues once the
second line is scheduled, so a reused tag, by a READ or a WRITE on any port,
never takes the entry or the ROB line of an earlier request that still has a
completion to schedule. The port's later requests wait behind the held head
in stream order, and a port is held in no other case. The hold adds no
register stage to any path, and a request that is not held issues with the
latencies of section 2.6.

5.3 Mesh-bound buffer
---------------------

Each port's write line passes a register at the partition's ``wline``
pins and a second one near the MBB. The two registers hold the lines of the
port's two ``wline`` credits, so 576 wires of a port cross the north band,
not the 1,152 of two line registers side by side.
The MBB holds 128 lines. Its regfile write inputs are registered at the
regfile pins, which costs no latency, because a line's write request issues
in the cycle after its commit at the earliest and its read follows the
issue. Lines are read towards ``mesh_wdat``, one line per cycle through
each of the two macro ports. A free list hands out line addresses, and the line tags
record the owner and order. The byte mask of a line with every byte enabled
needs no storage. A partial line takes one of the 16 entries of the 64-bit
partial-mask table. While all 16 are in use, the next partial line waits in
its input register and its ``wline`` credit is held. The ``mesh_wdat`` queue
holds eight writes in the order of their requests, and the write lane of
``mesh_req`` stops issuing while it is full.

6. Floorplan
============

6.1 Partition area
------------------

The partition's outline was planned from its planned cell count and a
starting utilization of 64%, and is now derived from the synthesized
netlist at the same utilization. The scan swap replaces every flip-flop
after the floorplan, so the outline is sized for the swapped netlist. The
typical cell areas are taken from the kit's cell library as follows.

====================================================  ===========  ==================
Item                                                  Value        Source
====================================================  ===========  ==================
``DFFHQNx1`` area                                     0.2916 um2   1.08 x 0.27 um
``SDFHx1`` area, its scan twin                        0.3645 um2   1.35 x 0.27 um
``NAND2xp5`` area                                     0.0583 um2   0.216 x 0.27 um
``NAND2x1`` area                                      0.0875 um2   0.324 x 0.27 um
Other cells, typical                                  0.085 um2    see below
====================================================  ===========  ==================

The cells other than flip-flops average about 0.085 um2, a little under a
``NAND2x1``, because inverters (0.044 um2) balance the AO22 multiplexers
(0.131 um2) of the datapath. The plan's derivation is given in the
following table.

====================================================  ======================================
Step                                                  Value
====================================================  ======================================
Flip-flops                                            17,800 of 70,000 cells, 25%
Typical cell area                                     0.25 x 0.3645 + 0.75 x 0.085
                                                      = 0.155 um2
Standard-cell area                                    70,000 x 0.155 = 10,850 um2
Core area at 64%                                      10,850 / 0.64 = 16,950 um2
Outline at a width of 120 um                          16,950 / 120 = 141 um, so 120 x 141 um
====================================================  ======================================

The width of 120 um lets four partitions and three channels fit along the
south edge. Synthesis came to about half the planned cell count (section
2.4), so the floorplan sizes the core from the synthesized cell area, with
every plain flip-flop counted at the area of its scan twin, at 64% and with
the planned aspect ratio of 141:120. The width is capped at 122 um. The
following table derives the outline of the partition from the RTL frozen at
revision eb24bcd, 38,127 cells at 18 merge contexts, with the plan's
figures for comparison. Every later build of that RTL has given the same
synthesized area and outline.

===============================  ===========================  ==========================================
Step                             Plan                         Measured partition
===============================  ===========================  ==========================================
Standard-cell area, scan twins   10,850 um2                   9,385.5 um2
Core area at 64%                 16,950 um2                   9,385.5 / 0.64 = 14,665 um2
Core width                       120 um                       (14,665 / 1.175)\ :sup:`1/2` = 111.72 um,
                                                              111.726 um on the 0.054 um site
Core height                      141 um                       14,665 / 111.726 = 131.26 um, 131.76 um
                                                              in pairs of 0.27 um rows
Outline, 1.08 um margin a side   120 x 141 um                 113.886 x 133.92 um
===============================  ===========================  ==========================================

The partition's abstract carries the measured outline, and the die of
section 6.2 is derived from it.

6.2 Die
-------

The die follows from the partition's abstract. Four partitions and three
channels stand in a row with a 10 um column at each end, and the north band
above them holds the 84 um ROB columns with about 36 um below them for the
registers that face the partitions and the macros' halos. The band is
sized by its horizontal tracks, because over the partitions the top has M7
alone. At 108 um, 7.0% of the die was above what detailed routing can fill
at global routing, and at 120 um, with the MBB moved east of the centre,
0.2 to 0.5%. The following table derives the two sides, with the plan's
figures for comparison. Each side is rounded up, the width to the 0.432 um
grid on which the partitions stand and the height to the 0.27 um row.

==============  ==============================================  ==========  ==============================
Direction       Parts                                           Plan        Measured partition
==============  ==============================================  ==========  ==============================
West to east    10 um column, four partitions, three channels   10 + 4 x    10 + 4 x 113.886 + 3 x 10
                of 10 um, 10 um column                          120 + 3 x   + 10 = 505.544 um,
                                                                10 + 10 =   505.872 um on the grid
                                                                530 um
South to north  gap below the partitions, partitions, a strip   6 + 141 +   6.48 + 133.92 + 10 + 120
                of 10 um, north band of 120 um                  10 + 108 =  = 270.4 um, 270.54 um in
                                                                265 um      rows
==============  ==============================================  ==========  ==============================

The die at the RTL freeze is therefore 505.872 x 270.54 um, with its core
from (1.08, 1.08) to (504.792, 269.46) um. The gap beneath the partitions
holds 16 full-width rows from y = 1.08 to 5.40 um, where the link ports'
buffers stand under their pins, and carries the link wires. Partition
``u_port``\ k has its south-west corner at x = 9.936 + 123.984k um
(9.936, 133.92, 257.904 and 381.888 um) and y = 6.48 um, which leaves
channels of 10.098 um and puts each link group on the south edge directly
below its partition.

6.3 Regions
-----------

The north band is divided as in the following table.

========================================  ====================================================================
Region                                    Contents
========================================  ====================================================================
West end, over ``u_port0``                ROB bank 0, two mirrored pairs of ``fakeram_256x128`` whose pins face
                                          a logic channel of at most 12 um
East end, over ``u_port3``                ROB bank 1, arranged like bank 0
Centre, over ``u_port1`` and ``u_port2``  mesh port registers under their pins along the north edge, MBB
                                          regfiles in mirrored pairs under the ``mesh_wdat`` pins, each
                                          port's second write-line register, ordering table, ROB scheduler,
                                          centre and side registers, request arbiter
South strip                               per-port request, completion and first write-line registers above
                                          each partition's north pins
West end of the south strip               AXI4-Lite block, clock divider, reset synchronizers
========================================  ====================================================================

The ROB's centre register is held in a box midway between the banks' inner
edges, 50 um wide about x = 252.9 um and from y = 152 to 200 um, under the
MBB. The placer otherwise put it beside bank 1, and bank 0's read lines
crossed about 290 um of the band.

The macros stand as in the following table at revision 1303d1e, in um.

==============================  ===================  ==============================
Macros                          x                    y
==============================  ===================  ==============================
ROB bank 0, four macros         1.08 to 89.56        173.568 to 257.568
ROB bank 1, four macros         416.312 to 504.792   173.568 to 257.568
MBB, four pairs, centred        197.91 to 307.99     215.856 to 249.456
==============================  ===================  ==============================

With the banks at the ends, no port bus crosses an SRAM column, whose M1 to
M4 are blocked. A cut through a bank column in the band centre would leave
about 2,525 horizontal tracks for about 2,330 wires. The macros take 13,480
um2 and the top's placed cells about 16,700 um2, buffers included, of the
band's 54,600 um2, so the band is limited by its wiring and macros more
than by cell area. Macros are placed by script from the data flow, in
orientations N and FN only.

Global routing of the top at revision 1303d1e found 7.0% of the die above
what detailed routing can fill, in the band. From revision 383fe8f the
north band is 120 um high, which makes the die 505.9 x 270.5 um, the MBB
stands 20 um east of the centre, and the channels between the partitions
carry no rows, so that no top cell is placed there. From revision 173150f
the regfiles' pin edges stand 0.124 um (N) and 0.140 um (FN) past a
multiple of 0.144 um, the common period of the M3 and M5 tracks, and the
MBB pairs' channel is 10.784 um. The regfile's M4 obstruction leaves a
0.1 um strip open behind its pins, where the router otherwise drops access
vias and area patches onto the supply bars. With both changes the top
routes with no router violation.

6.4 Pins
--------

Pins are placed by edge as in the following table.

===================  ===========  =================================================================
Level                Edge         Pins
===================  ===========  =================================================================
``qcab_top``         north        ``mesh_*``, with the ``mesh_wdat`` pins over the MBB, and ``cclk``
                                  at the centre
``qcab_top``         south        ``link0_*`` to ``link3_*`` in port order, each below its partition,
                                  with ``lclkN`` and ``lclkN_rst_n`` within their port group
``qcab_top``         west         ``axi_*``, ``pclk_phase``, ``cclk_rst_n``, ``pclk_rst_n``,
                                  ``test_mode``, ``scan_en``, ``scan_in``
``qcab_top``         east         ``scan_out``
``qcab_port``        north        ``preq_*``, ``wline_*``, ``cpl_*``, ``csr_*`` on M3 and M5
                                  alternately, and ``cclk`` at the centre
``qcab_port``        south        ``link_*``, and ``lclk`` at the centre
``qcab_port``        west         ``scan_in``, resets, ``test_mode``, ``scan_en``
``qcab_port``        east         ``scan_out``
===================  ===========  =================================================================

The partition's north edge carries about 1,190 pins over about 112 um, or
0.094 um a pin. M5, with a pitch of 0.048 um and two tracks a pin, holds
about 1,170, so the pins alternate between M3 (pitch 0.036 um) and M5, about
600 on each at 0.19 um. The south edge carries about 305 pins. A pin on M5
that stands in line with one of the partition's M5 straps, every 2.7 um,
could reach the core only by a jog in the 1.08 um margin, so it is moved to
M3 at the same place, with 72 nm of clearance. In the placed partition
this moved 134 pins. The top carries 1,235 pins on its north edge, 1,220
on the south, 127 on the west and 16 on the east.

6.5 Routing and power grid
--------------------------

Partitions route to M6 and carry their power pins on M6. The top routes
signals to M7 and carries its power straps on M7 to M9, joining the
partitions' M6 pins from M7. The SRAMs' supply pins on M4 are joined from
straps above them.

7. Clock trees
==============

CCLK enters at the north centre. The top's tree reaches its own registers,
the four partition ``cclk`` pins and the SRAM clock pins. Each partition's
CCLK tree is built first and its insertion delay is given to the top's tree
builder, so that partition and top registers are balanced flat. LCLKk goes
from its south pin straight into partition k and has no top-level sinks, so
the top times the link ports from the partition's clock pin. The targets of
the trees are given in the following table.

===========================================================  ==================================
Item                                                         Target
===========================================================  ==================================
Skew within a partition's domain (CCLK, LCLK)                at most 60 ps
Skew of CCLK across the hierarchy, flat                      at most 120 ps
Insertion delay of CCLK from the block pin                   at most 650 ps
Insertion delay of LCLKk from the block pin                  at most 650 ps, about 250 ps
                                                             inside the partition
Insertion delay of PCLK from the block pin                   at most 450 ps
South-strip registers to the partition registers they face   within 50 ps, centred
SRAM clock pins                                              own branch through each macro's clock
                                                             gate, 25 to 75 ps early, aimed at 50 ps
PCLK registers to the CCLK registers they exchange with      within about 50 ps
===========================================================  ==================================

The south-strip registers are held close to the partition registers
because the 512-bit buses between them cannot afford the hold padding of a
large skew. With 120 ps of skew at those buses, about 69 ps at the fast
corner, each bit would need about 109 ps of hold against 44 ps available.
The plan first asked for 30 ps. A partition's pairs spread over its own
CCLK skew (26.5 ps) plus the spread of the strip registers that face it,
35 to 55 ps in all, so no branch can bring every pair within 30 ps, and the
branch can only centre them. On the routed top the bus paths meet hold at
FF with at least 40 ps of slack at pairs up to 44 ps apart, behind 52 hold
cells (3.3 um2), and their setup has about 590 ps to spare. A pair 50 ps
apart at SS is about 29 ps apart at FF, which leaves at least 11 ps of that
hold slack, so the pairs are held within 50 ps, with each partition's
branch aimed at their mean.

The SRAM clock pins are built early, off the balance, so that the macros'
55 ps of derated hold time is covered by the clock-to-output of the
registers that drive them. The window follows from the two paths at the
SRAM pins. The worst setup path into an SRAM input (a read address) has
35 ps of slack with its clock 55 ps early, so 75 ps early still leaves
about 15 ps. At 25 ps early a driving register's clock-to-output at FF
and its wire still cover most of the hold time, and the padding stays at
about one delay cell on the inputs that need any (35 to 77 SRAM-pin hold
cells over the layouts built). The read path from the SRAM has more than
300 ps to spare and does not bound the window.

Each SRAM pair's branch buffer stands at its tap on the tree and drives
the wire to the clock gates of its two macros (four gates for an MBB pair,
one for each port), which stand beside the macro pins, and the branch is
timed at the macro pins, after the gates. The tree then sees one buffer
input at each such tap. The PCLK divider's branch reaches back to the
root of the tree, about 300 um away, through a buffer at its tap and a
relay midway.

Each branch is aimed on placement estimates, and the routed arrival
differs from the estimate by an amount of its own, from 2 to 14 ps for an
SRAM pair and more for a partition. The aims therefore come from a table
that is written from a routed layout's clock figures and from what the
tree stage of that layout reached (``flow/qcab_top/branch_aims.py``). PCLK is built off the balance as
well, and the CCLK registers that exchange data with it therefore sit at
no more than about 500 ps.

8. Scan
=======

Sixteen chains cross domains and partitions. Chain j runs from
``scan_in[j]`` through a top segment, then through segment j of ``u_port0``
to ``u_port3`` (entering each partition's ``scan_in[j]`` on its west edge and
leaving by ``scan_out[j]`` on its east edge), to ``scan_out[j]``. A lockup
latch (``DLLx1``) follows every change of clock tree in a chain, including
every partition boundary. The reset synchronizers are left out of the chains.

Flip-flops are swapped for their ``SDFHx*`` twins after the floorplan and
stitched by location after the first global placement. Until stitching, the
scan ports stand in the RTL and the outputs are tied low. The top joins the
ports in chain order. ``scan_in`` feeds ``u_port0``, each partition feeds
the next from west to east, and ``scan_out`` is taken from ``u_port3``. The
top's stitch stage then puts the top segment of chain j between
``scan_in[j]`` and ``u_port0/scan_in[j]``. Each band of the top runs out
along one half and back along the other, because both ends of a top
segment lie at the west end of the die. No segment ends on a
synchronizer's first stage, and the PCLK divider feeds its chain through a
buffer of its own, because its output is a clock. The planned and stitched
chain lengths are given in the following table.

===========================================  ===========================  ===========================
Item                                         Planned                      Stitched
===========================================  ===========================  ===========================
Scan flip-flops per partition segment        17,800 / 16, about 1,110     20,230 / 16, 1,264 or 1,265
Scan flip-flops per top segment              14,700 / 16, about 920       23,126 / 16, 1,445 or 1,446
Chain length                                 about 5,370 flip-flops       6,501 to 6,506 flip-flops
Lockup latches per chain                     about 10                     5 or 10
Shift time per load at 200 MHz               about 27 us                  about 32.5 us
===========================================  ===========================  ===========================

In ``shift`` six trees of different insertion delay become one clock. The
lockup latches carry the shift paths across each change of tree, and every
other path between the trees is left out by the mode's case analysis.

9. Timing budgets
=================

9.1 Setup
---------

The main setup budgets at the slow corner, before the 5% on-chip variation
derate, are given in the following table. Port budgets count from the mean
clock arrival at the port registers. At the top, the registers behind the
link ports lie inside the partition, so the link budgets count from the
partition's ``lclk`` pin, and the partition's LCLK insertion (L, about
250 ps) lies inside the budget.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Path
     - Available
     - Expected use
   * - mesh input pin to register
     - 740.7 - 480 - 22.2 = 238.5 ps
     - buffer and register setup, about 60 ps
   * - register to mesh output pin
     - 238.5 ps
     - clock to output and buffer, about 80 ps
   * - link input pin to partition register
     - 1000 - 450 - 30 + L = 770 ps
     - channel wire and partition input, about 100 ps
   * - partition LCLK register to link output pin
     - 1000 - 450 - 30 - L = 270 ps
     - clock to output and wire, about 120 ps
   * - partition register to south-strip register, and back (512-bit buses)
     - 718.5 - 30 (skew) = 688.5 ps
     - about 20 um of wire, about 100 ps
   * - ROB bank's read register to the far port's completion register
     - three stages of 718.5 ps (centre, side, completion)
     - up to 420 um of wire, about 140 um a stage
   * - SRAM clock to read-data register
     - 718.5 - 240 (derated) + 50 (early clock) = 528.5 ps
     - wire and bank mux, about 250 ps
   * - register to SRAM input
     - 718.5 - 50 (early clock) - 55 (derated setup) = 613.5 ps
     - wire and address logic
   * - register to SRAM clock gate enable
     - 718.5 - 50 (early clock) - 65 (gate) - 110 (gate setup) = 493.5 ps
     - clock to output, wire and at most a few gates, about 150 ps
   * - CCLK register to PCLK register
     - 740.7 - 44.4 - 50 (skew) = 646.3 ps
     - register to register
   * - AXI input pin to register, register to AXI output pin
     - 1481.4 - 740 - 44.4 = 697 ps
     - buffer and register, about 80 ps
   * - register to ``pclk_phase``
     - 740.7 - 370 - 22.2 = 348.5 ps
     - clock to output and buffer
   * - ``scan_in`` to first flop, last flop to ``scan_out``
     - 5000 - 2000 - 150 = 2850 ps
     - buffers along the west or east edge

The link rows take the partition's insertion into account in both
directions. The insertion delays the capture of a link input and adds to its
setup budget, and it delays the launch of a link output and comes out of its
budget. The SRAM read path gains the 50 ps by which the SRAM clock is early,
and the path into the SRAM loses them.

9.2 Hold
--------

Hold is checked at SS, TT and FF in both modes, with 8 ps of uncertainty.
The hold cases that decide the design are the following:

* The mesh inputs have a minimum input delay of 40 ps, which covers the
  register's hold time and 8 ps of uncertainty without padding. Padding on
  these inputs would come out of their 238.5 ps of setup budget.
* The mesh outputs hold for 30 ps after the clock, so clock to output and
  the output buffer must give at least 38 ps at the fast corner.
* A link input may change at its pin at the LCLK edge (minimum input delay
  0 ps), while the partition's input register is clocked L later. The input
  path must therefore be at least L at the fast corner plus the register's
  hold time and 8 ps. The padding is placed inside the partition, next to its
  link input registers, and is reported in the partition's port row. At
  about 150 ps of insertion at the fast corner and about 12 ps a hold buffer,
  this is about 12 buffers on each of 159 inputs, about 110 um2, 1% of the
  partition's cell area.
* The 512-bit buses between partition and south strip are held by the
  south-strip offset target (section 7).
* The SRAM inputs are held by the early SRAM clock branch (section 7).
  Sign-off reads each SRAM clock gate's arc into its 25 fF macro pin up to
  8.4 ps later at FF than the layout tool does, so the top's route stage
  repairs hold with 10 ps more uncertainty, 18 ps in all, at the 24 macro
  clock pins.
* In ``shift``, the chains cross trees only through lockup latches, and the
  scan segments within one tree are held by hold repair, reported in the
  scan-segment row.

Hold-repair cells must stay under 7% of the standard-cell area at each
level, reported by cause: domain crossing, SRAM pin, scan segment and port.
A cell is counted under the first endpoint that it pads. Domain crossing
covers paths between CCLK and PCLK and, at the top, every path that ends
or starts at a partition's pin, which stands for a register of the
partition. Scan segment covers scan inputs, a partition's ``scan_in`` and
the lockup latches, port covers the block's own ports, and the remainder
are register pairs in one domain. The report gives each cause's cells,
area and share of the standard-cell area, with the worst hold slack at its
endpoints at SS, TT and FF in both modes.

9.3 Output budgets in the two timers
------------------------------------

A port budget counts from a reference register near the mean clock
arrival. For a setup check at an output, the layout tool takes the early
arrival at that register and credits the clock path that it shares with
the launching register, while sign-off's timer takes the late arrival.
Under the 5% derates the layout tool therefore reads a CCLK output about
30 ps worse than sign-off (34 ps at the top's ``mesh_rsp_rd_crd``, 29 ps
at the partition's ``csr_outstanding[0]``). The flow closes outputs in the
layout tool's reading, and an ECO stage after routing moves the logic of
every path within 5 ps of setup at SS to SLVT, and repairs on the routes
what still fails.

The reference register also depends on the corners loaded. Sign-off and
flat timing load one corner a session and take the register nearest that
corner's mean, while the flow's two-corner session takes the register
nearest both means. At the top that register shares more of its clock
path with the MBB's output registers and earns more common-path credit,
so the ``mesh_wdat_data`` outputs read about 19 ps worse at SS in one
corner than in two, and their hold at FF about 11 ps worse. A second ECO stage at the top judges the ports in the
single-corner reading of the functional mode: paths under 3 ps of setup
at SS get faster threshold voltages, their hold cells included, in the
order that costs the least hold at FF for each picosecond gained, as long
as hold at FF stays above 3 ps. The output hold of 30 ps is met by the
same cells at a lower threshold voltage.

10. Power and IR drop
=====================

Static IR drop stays within 3% of the supply on each rail. Because the drops
of the two levels add, the budget is shared out between them as in the
following table, at the typical supply of 0.70 V.

===============  ==============  ======================  ==========================================
Level            Share           At 0.70 V, per rail     Grid
===============  ==============  ======================  ==========================================
``qcab_port``    1.0%            7 mV                    rails and straps to M6, power pins on M6
``qcab_top``     2.0%            14 mV                   straps on M7 to M9, partitions joined from
                                                         M7, SRAM pins on M4 joined from above
Block            3.0%            21 mV
===============  ==============  ======================  ==========================================

The macro powers used for the IR-drop analysis are given in the following
table. The power of the standard cells is taken from the activity of the
testbench's sustained workload.

==========================  =====  =================  ===========
Macro                       Count  Power per macro    Total
==========================  =====  =================  ===========
``fakeram_256x128``         8      2.5 mW             20.0 mW
``fakeregfile_128x64``      8      1.5 mW             12.0 mW
All macros                  16                        32.0 mW
==========================  =====  =================  ===========

11. Targets
===========

The targets of the block are listed in the following table. They are held in
the sign-off limits of each level or measured by the project's own scripts,
and none is relaxed.

===============================================  ===========================================  ================
Target                                           Limit                                        Level
===============================================  ===========================================  ================
Setup                                            met at SS (0.63 V, 100 C), both modes        each level
Hold                                             met at SS, TT and FF, both modes             each level
Hold at TT                                       met, checked by the project's own script     each level
Hold-repair cells, by cause                      under 7% of standard-cell area               each level
SLVT cells                                       at most 35% of cells                         each level
Clock skew                                       60 ps within a partition's domain,           partition, flat
                                                 120 ps CCLK across the hierarchy
Clock insertion delay                            650 ps CCLK and LCLK, 450 ps PCLK            flat
Static IR drop                                   1.0% partition, 2.0% top, 3.0% in all        each level
Starting utilization                             64%                                          partition
Routing layers                                   M6 partition, M7 top                         each level
Channels between partitions                      at most 12 um                                top
Throughput (``slot_rate_pct``)                   100%, the lowest of the eight port           block
                                                 directions
Write latency (``write_latency_cycles``)         at most 15 core cycles from the last data    block
                                                 slot at the link pins to the line on
                                                 ``mesh_wdat``, uncontended
Crossings and asynchronous resets                at most 740.7 ps, no hold check              each level
===============================================  ===========================================  ================

12. Protocol models
===================

The stream-order, credit and flush rules are checked by two Murphi models,
each explored to the end of its state space by ``make model`` within five
minutes. The message model follows the messages between the link layer, one
port, the top and the mesh, with free interleaving and with LCLK and CCLK
resets at any step. The pipeline model moves the merge and ordering
pipelines of one port and the top one core cycle at a time, with the ROB
write-queue rule of the design (section 5.2). Both check ownership of tags,
contexts, table entries and ROB lines, credit conservation, read data,
stream order at the link and freedom from deadlock. The pipeline model runs
at two sizes. Their sizes and the last runs of ``make model`` are given in
the following table.

=====================  =========================================================  ==========  ======
Model                  Size                                                       States      Time
=====================  =========================================================  ==========  ======
Message                1 port, 2 tags, 2 lines of 2 chunks, 2 request credits,    8,850,528   133 s
                       2 contexts, 1 ``preq`` credit, 1 credit on each mesh
                       request lane and ``mesh_wdat``, 2 completion line entries
                       and 1 ack entry, 2 data values
Pipeline, two tags     2 tags, 2 contexts, 2 request credits, 1 ``preq`` credit,  64,046      12 s
                       3 ``mesh_rsp_rd`` credits and write queue entries,
                       2 completion line entries and 1 ack entry, 2 chunks a
                       line
Pipeline, three tags   as above with 3 tags, 1 chunk a line and 1 request a       1,497,232   150 s
                       header slot
=====================  =========================================================  ==========  ======

The message model leaves out a second port, the slot FIFOs, two requests in
one header slot, the outbound link credits and header packing, the mesh
response credits, the response status, chunk masks that name only some
chunks, changes of CREDIT_CFG and PCLK resets. The pipeline model leaves
out a second port and the read scheduler's round robin, the MBB and
``mesh_wdat``, the ``wline`` credits, resets, the slot FIFOs, the status and
the header packing.

The models settled the points below, which the design follows:

#. A merge context freed in a cycle is opened again from the next cycle only.
#. A line marked complete issues from the next cycle at the earliest.
#. A READ may issue in the cycle in which the second line of a write leaves,
   and a WRITE may not.
#. A write acknowledgement takes a scheduler slot and an acknowledgement
   credit but no ROB bank.
#. A port's read goes ahead of a queued half for the same bank only when the
   port is starving, that is when all its completion line credits are home.
   Acknowledgement entries are not counted.
#. The link layer frees a tag at its response word and may reuse it in the
   next cycle. In the models every response word leaves after its request's
   last completion has been scheduled, so the ordering table entry is free
   by then.
#. In the models a two-line read's response word leaves only when both of
   its lines are in the completion buffer, and with one line entry the
   system deadlocks. The design sends the word with the first line instead,
   because the top delivers a two-line read only when both lines are in the
   ROB and the first beat already carries both statuses. The link layer can
   then reuse the tag while the second line still waits in the ROB, so the
   design holds the reused tag's request at the top until that line is
   scheduled (section 5.2). The models do not contain this hold, and the
   runs in the table above do not check it. It is checked by the
   testbench's tag-reuse runs (Quetzal-CAB Verification Plan, section 2.1).
   The completion buffer keeps at least two line entries in either case.

The pipeline model found that the plan's ROB bank rule, which writes a
one-line response into the bank not being read and writes a queued half
whenever its bank is free, can leave a one-line response with no free bank.
On one port, two two-line reads and then a one-line read, answered back to
back, bring a read of one bank, the queued half of the second read and the
new one-line response into the same cycle. The design's queue drains only
in cycles with no new response, and ``mesh_rsp_rd`` credits are held back
while the queue holds lines, so a one-line response always finds the bank
that is not being read (section 5.2). The pipeline model follows that rule
and passes at two and at three tags. Two seeded faults fail at three tags:
the plan's rule, with "one-line response found no bank", and credits
returned while the queue holds lines, with "queued response starved". The
testbench repeats the sequence at the block's pins.
