.. ------------------------------------------------------------------
.. interface.rst        Ports, formats, credits and ordering rules
.. ------------------------------------------------------------------

===========================================================
Quetzal-CAB Packed-Beat Repacker and Reorder Bridge
===========================================================

-----------------------------------------------------------
Interface Specification
-----------------------------------------------------------

1. Interfaces
=============

``qcab_top`` connects one x16 coherent link, split into four x4 ports, to the
processor's mesh. Each link port exchanges 128-bit slots with the link layer
over credits, one slot per link cycle in each direction. The block issues
each port's requests to the mesh in the order in which they arrived, and
returns each port's responses in that order. The block's interfaces are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 10 18 40

   * - Interface
     - Edge
     - Clock
     - Purpose
   * - Link ports ``link0_*`` to ``link3_*``
     - south
     - ``lclk0`` to ``lclk3``
     - requests and write data in, responses and read data out
   * - Mesh ``mesh_req_*``, ``mesh_wdat_*``, ``mesh_rsp_*``
     - north
     - ``cclk``
     - requests, write lines, responses and read lines
   * - AXI4-Lite ``axi_*``
     - west
     - PCLK, internal
     - configuration and status registers
   * - ``pclk_phase``
     - west
     - ``cclk``
     - phase of PCLK for the AXI master
   * - Clocks, resets and test ports
     - several
     -
     - see section 2

Every interface is synchronous to the clock named, and every port is
registered inside the block. Every valid, ready and credit signal is active
high. A field qualified by a valid carries no meaning while that valid is 0,
and may be unknown in a four-state simulation. Byte i of a field of data bits
is bits [8i+7:8i].

2. Clocks, resets and test ports
================================

The clock, reset and test ports of ``qcab_top`` are listed in the following
table.

======================================  =====  =====  ==================================================================
Port                                    Dir    Width  Description
======================================  =====  =====  ==================================================================
``cclk``                                in     1      core clock, 1.35 GHz (740.7 ps), from the mesh PLL
``lclk0`` to ``lclk3``                  in     1      link clock of port N, at most 1.0 GHz, asynchronous to ``cclk``
                                                      and to one another
``cclk_rst_n``                          in     1      CCLK domain reset, asynchronous, active low, also the mesh stop's
                                                      reset
``pclk_rst_n``                          in     1      PCLK domain reset, asynchronous, active low
``lclk0_rst_n`` to ``lclk3_rst_n``      in     1      LCLK domain reset of port N, asynchronous, active low
``pclk_phase``                          out    1      CCLK register, 1 in the CCLK cycle that ends on a PCLK rising edge
``test_mode``                           in     1      1 selects CCLK for PCLK and holds the reset synchronizers
                                                      inactive, 0 in functional operation
``scan_en``                             in     1      1 shifts the scan chains and opens every clock gate, 0 in
                                                      functional operation
``scan_in[15:0]``                       in     16     scan chain inputs, one per chain
``scan_out[15:0]``                      out    16     scan chain outputs, driven low by the RTL, which has no chains
======================================  =====  =====  ==================================================================

A link layer may run ``lclkN`` slower than 1.0 GHz. ``cclk`` must not be
slower than any ``lclkN``, because the block does not hold its inbound link
FIFOs. The block's behaviour with a slower ``cclk`` is not specified.

PCLK is CCLK divided by two inside the block, and its rising edges fall on
every second rising edge of ``cclk``. The divider keeps running through a
CCLK reset and is aligned once when that reset ends, which stretches one
low phase of PCLK. ``pclk_phase`` carries no meaning while the CCLK reset is
asserted. From the first CCLK cycle after the CCLK reset is released, it is
1 in exactly the CCLK cycles that end on a PCLK rising edge. The AXI port
accepts nothing during a CCLK reset and until its ready outputs rise after
it (section 6.1).

3. Link ports
=============

Each of the four link ports has a receive channel, from the link layer to
the block, and a transmit channel, from the block to the link layer. The
ports of link N are prefixed ``linkN_`` and are synchronous to ``lclkN``.

3.1 Receive channel
-------------------

The receive channel of link N has the ports in the following table.

=========================  =====  =====  =============================================================
Port                       Dir    Width  Description
=========================  =====  =====  =============================================================
``linkN_rx_valid``         in     1      a slot is presented and is taken in the same cycle
``linkN_rx_hdr``           in     1      1 for a header slot, 0 for a data slot
``linkN_rx_data``          in     128    the slot
``linkN_rx_tag``           in     6      data slot: write tag
``linkN_rx_half``          in     1      data slot: line of the write, 0 first, 1 second
``linkN_rx_chunk``         in     2      data slot: 16-byte chunk within the line
``linkN_rx_be``            in     16     data slot: byte enables, bit i enables data byte i
``linkN_rx_crd_req``       out    2      request credits returned, 0 to 3 a cycle
``linkN_rx_crd_wd``        out    2      write-data (line) credits returned, 0 to 3 a cycle
``linkN_ready``            out    1      the port accepts traffic (section 3.9)
=========================  =====  =====  =============================================================

The receive channel has no ready. A slot is taken at every LCLK rising edge
at which ``linkN_rx_valid`` is 1 and ``linkN_ready``, sampled at the same
edge, is 1. It is ignored while ``linkN_ready`` is 0. ``linkN_rx_tag``,
``_half``, ``_chunk`` and ``_be`` are read only for data slots.

3.2 Transmit channel
--------------------

The transmit channel of link N has the ports in the following table.

=========================  =====  =====  =============================================================
Port                       Dir    Width  Description
=========================  =====  =====  =============================================================
``linkN_tx_valid``         out    1      a slot is presented, which the link layer always takes
``linkN_tx_hdr``           out    1      1 for a header slot, 0 for a data slot
``linkN_tx_data``          out    128    the slot
``linkN_tx_tag``           out    6      data slot: read tag
``linkN_tx_half``          out    1      data slot: line of a two-line read
``linkN_tx_chunk``         out    2      data slot: 16-byte chunk within the line
``linkN_tx_crd_hdr``       in     2      header-slot credits returned by the link layer, 0 to 3 a cycle
``linkN_tx_crd_dat``       in     2      data-slot credits returned by the link layer, 0 to 3 a cycle
=========================  =====  =====  =============================================================

In a header slot ``linkN_tx_tag``, ``_half`` and ``_chunk`` are 0. Every
slot sent uses one credit of its kind, so the link layer always has room.
``linkN_tx_valid`` is 0 while ``linkN_ready`` is 0.

3.3 Request format
------------------

A request is 64 bits, made of two 32-bit header words, the low and the high
half. A header slot holds request 0 in ``data[63:0]`` and request 1 in
``data[127:64]``. The fields of a request are given in the following table.

=========  ============  ===============================================================
Bits       Field         Meaning
=========  ============  ===============================================================
[3:0]      opcode        0 empty, 1 READ, 2 WRITE, 3 to 15 reserved and treated as empty
[9:4]      tag           link tag, 0 to 63
[10]       length        0 one line, 1 two lines (lines ``addr`` and ``addr`` + 1)
[14:11]    chunk mask 0  chunks 0 to 3 of line 0 (WRITE only)
[18:15]    chunk mask 1  chunks 0 to 3 of line 1 (two-line WRITE only)
[23:19]    reserved      0
[63:24]    address       line address [39:0] of a 64-byte line
=========  ============  ===============================================================

A READ ignores both chunk masks, and a one-line WRITE ignores chunk mask 1.
Each non-empty request takes one request credit, and an empty or reserved
request takes none and is ignored. Request 1 may be non-empty while request 0
is empty. Stream order is the order of the header slots, and within a slot
request 0 comes before request 1. Line ``addr`` + 1 is taken modulo 2^40.

3.4 Data slots
--------------

A data slot carries chunk ``linkN_rx_chunk`` of line ``linkN_rx_half`` of the
write whose tag is ``linkN_rx_tag``. Byte j of the slot is byte 16c + j of
the line, where c is the chunk. A byte with its enable at 0 is not written,
and its mask bit is 0 in the line sent to the mesh. A chunk that the request
does not name has mask 0 in the line. A data slot whose enables are all 0
still counts as the arrival of its chunk. Bytes with mask 0 carry no meaning
in the line sent to the mesh.

3.5 Response words
------------------

A transmit header slot holds up to four 32-bit response words, in
``data[31:0]``, ``[63:32]``, ``[95:64]`` and ``[127:96]``. Their stream order
is word 0 to word 3. An unused word is 0, and a receiver skips every word
whose opcode is 0. The fields of a response word are given in the following
table.

=========  ============  ===============================================================
Bits       Field         Meaning
=========  ============  ===============================================================
[3:0]      opcode        1 READ response, 2 WRITE acknowledgement
[9:4]      tag           the request's tag
[10]       length        the request's length
[12:11]    status        from the mesh, 0 OK, and for a two-line read the OR of both lines'
                         status
[31:13]    reserved      0
=========  ============  ===============================================================

A READ of one line is answered by one response word and four data slots, and
a READ of two lines by one response word and eight data slots. A WRITE is
answered by one response word and no data slot. Byte j of a transmit data
slot is byte 16c + j of the line, where c is ``linkN_tx_chunk``.

3.6 Outbound order
------------------

The outbound stream of a port obeys the following rules:

#. Response words leave in stream order, the order in which the requests
   arrived on the receive channel.
#. The data slots of a READ follow the header slot that holds its response
   word, in the order half 0 chunks 0 to 3, then half 1 chunks 0 to 3.
#. The data slots of a READ precede the data slots of every later READ.
#. Which response words share a header slot is free, and header slots may
   stand between the data slots of a READ.

3.7 Link credits
----------------

Credits are kept per message class. A sender starts with zero credits, and
the receiver advertises its buffer by returning credits after its reset. A
2-bit credit port returns 0 to 3 credits a cycle as a binary count. A credit
returned in one cycle may be used from the next cycle on. The credits of the
link ports are given in the following table.

=============  ==========================  =================================  ==========================================
Class          Credit port                 Unit                               Initial count
=============  ==========================  =================================  ==========================================
Requests       ``linkN_rx_crd_req``, out   one non-empty request              CREDIT_CFG.REQ, default 16, with 0 or a value
                                                                              above 16 taken as 16
Write data     ``linkN_rx_crd_wd``, out    one line of a WRITE                CREDIT_CFG.WD, default 0x1F, with 0 or a
                                                                              value above ``MERGE_CONTEXTS`` taken as
                                                                              ``MERGE_CONTEXTS`` (18) and 1 taken as 2
Header slots   ``linkN_tx_crd_hdr``, in    one transmit header slot           set by the link layer, at least 16 for full
                                                                              rate, at most 255
Data slots     ``linkN_tx_crd_dat``, in    one transmit data slot             set by the link layer, at least 16 for full
                                                                              rate, at most 255
=============  ==========================  =================================  ==========================================

The block returns request and write-data credits only in cycles in which
``linkN_ready`` is 1. It advertises its initial counts, up to 3 credits a
cycle, each time ``linkN_ready`` rises, using the values of CREDIT_CFG when
the port became ready. A request credit returns when its request leaves the
port's request queue, and a write-data credit when its line leaves the port
for the top, line 1 of a two-line write one core cycle after line 0.

The block counts the transmit credits returned in every LCLK cycle in which
the port's link side is out of reset, whether ``linkN_ready`` is 1 or not.
A CCLK reset or an LCLKN reset clears both counts, and the link side leaves
reset 4 LCLK cycles after ``cclk_rst_n`` and ``lclkN_rst_n`` are both high.
Credits returned before then are lost.

3.8 Link layer rules
--------------------

The link layer must keep the following rules on every port:

#. A header slot is sent only while the link layer holds a request credit
   for each non-empty request in it.
#. Reads and writes of a port share one space of 64 tags. A tag is not
   reused until the response word of its request has been received on the
   transmit channel, and it may be reused in the next cycle. Every tag is
   free again when ``linkN_ready`` rises after a fall.
#. A WRITE names at least one chunk in each of its lines. A line that names
   none never completes and stalls the port until a reset.
#. A write's header slot is sent before any of its data slots.
#. A write-data credit is taken for each line, in the order of the write
   headers, line 0 before line 1.
#. Data slots are sent only for lines that hold a write-data credit. The
   data slots of the writes that hold credits may interleave in any order.
#. A chunk is sent at most once for each line. A chunk sent twice can
   complete its line early.
#. When ``linkN_ready`` falls, the link layer sets both its request and
   write-data credit counts to zero and treats every request outstanding on
   that port as lost. A READ whose data slots have not all been received is
   outstanding. No response will come for a lost request, and its tag is
   free once ``linkN_ready`` rises again.
#. After every fall of ``linkN_ready`` the link layer advertises all its
   transmit credits again, while the port's link side is out of reset
   (section 3.7). It may do so right after its own reset when that reset
   ends no earlier than the port's link side leaves reset, and it always
   may once ``linkN_ready`` has risen. After a CCLK reset alone it returns
   no credit for slots received before that reset, because the full
   advertisement already covers them.

The sizes of 16 request and 18 write-data credits, and at least 16 header
and 16 data-slot credits, keep every port at one slot per link cycle in each
direction.

3.9 linkN_ready
---------------

``linkN_ready`` is an LCLK register. It is 1 only when the port's link reset
is released, its core side is out of reset and not flushing, and the port has
no request outstanding from before a flush. It is 0 from the third LCLK
rising edge after ``cclk_rst_n`` or ``lclkN_rst_n`` falls (section 6). While
it is 0 the port ignores the receive channel, sends nothing and returns no
credit. Slots sent on the receive channel between the fall of a reset input
and the fall of ``linkN_ready`` may be ignored, and the requests they carry
count as lost.

3.10 Dropped data slots
-----------------------

A data slot is dropped, and the port's drop counter (DROPS_k) is incremented,
in each of the following cases:

* no WRITE with its tag waits in the port's request queue, which includes a
  slot whose tag belongs to a READ, a slot before its header and a slot after
  its write has left the port
* its half is 1 and its write is a one-line write
* its chunk is not named in the write's chunk mask for that line
* it would open a new merge context when none is free, which happens only
  when the link layer breaks the credit rule

The drop counter saturates at 0xFFFF. A dropped slot changes nothing else.
Slots ignored while ``linkN_ready`` is 0, and slots that a reset clears from
the receive FIFO, are not counted.

4. Mesh ports
=============

The mesh ports are synchronous to ``cclk`` and sit on the north edge. A mesh
tag is {port[1:0], link tag[5:0]}, and the opcode is the link opcode.

4.1 Requests
------------

The request channel has a read lane and a write lane, each with its own
credit. Their ports are listed in the following table.

=============================  =====  =====  ===========================================================
Port                           Dir    Width  Description
=============================  =====  =====  ===========================================================
``mesh_req_rd_valid``          out    1      read request presented, taken in the same cycle
``mesh_req_rd_op``             out    4      1 (READ)
``mesh_req_rd_tag``            out    8      mesh tag
``mesh_req_rd_len``            out    1      0 one line, 1 two lines
``mesh_req_rd_addr``           out    40     line address
``mesh_req_rd_crd``            in     1      one read-lane credit returned by the mesh
``mesh_req_wr_valid``          out    1      write request presented, taken in the same cycle
``mesh_req_wr_op``             out    4      2 (WRITE)
``mesh_req_wr_tag``            out    8      mesh tag
``mesh_req_wr_len``            out    1      0 one line, 1 two lines
``mesh_req_wr_addr``           out    40     line address
``mesh_req_wr_crd``            in     1      one write-lane credit returned by the mesh
=============================  =====  =====  ===========================================================

4.2 Write data
--------------

The write-data channel carries one 64-byte line a beat. Its ports are listed
in the following table.

=============================  =====  =====  ===========================================================
Port                           Dir    Width  Description
=============================  =====  =====  ===========================================================
``mesh_wdat_valid``            out    1      line presented, taken in the same cycle
``mesh_wdat_tag``              out    8      mesh tag of its write
``mesh_wdat_half``             out    1      0 first line, 1 second line of a two-line write
``mesh_wdat_data``             out    512    line, byte i at bits [8i+7:8i]
``mesh_wdat_mask``             out    64     byte mask, bit i for byte i
``mesh_wdat_crd``              in     1      one line credit returned by the mesh
=============================  =====  =====  ===========================================================

4.3 Responses
-------------

The response channel has a read-data lane and an acknowledgement lane, each
with its own credit. Their ports are listed in the following table.

=============================  =====  =====  ===========================================================
Port                           Dir    Width  Description
=============================  =====  =====  ===========================================================
``mesh_rsp_rd_valid``          in     1      read line presented, needs a credit
``mesh_rsp_rd_tag``            in     8      mesh tag of the READ
``mesh_rsp_rd_half``           in     1      line of the READ, 0 first, 1 second
``mesh_rsp_rd_status``         in     2      status, 0 OK
``mesh_rsp_rd_data``           in     512    line, byte i at bits [8i+7:8i]
``mesh_rsp_rd_crd``            out    1      one read-data credit returned by the block
``mesh_rsp_wr_valid``          in     1      acknowledgement presented, needs a credit
``mesh_rsp_wr_tag``            in     8      mesh tag of the WRITE
``mesh_rsp_wr_status``         in     2      status, 0 OK
``mesh_rsp_wr_crd``            out    1      one acknowledgement credit returned by the block
=============================  =====  =====  ===========================================================

4.4 Mesh credits
----------------

Every mesh credit port is 1 bit wide and returns one credit in each cycle in
which it is 1. A sender starts with zero credits after a CCLK reset, and a
credit returned in one cycle may be used from the next cycle on. The credits
are given in the following table.

=====================  =======================  ======================  ==============================
Credit port            Returned by              Unit                    Initial count
=====================  =======================  ======================  ==============================
``mesh_req_rd_crd``    mesh                     one read request        set by the mesh, at most 63
``mesh_req_wr_crd``    mesh                     one write request       set by the mesh, at most 63
``mesh_wdat_crd``      mesh                     one line                set by the mesh, at most 63
``mesh_rsp_rd_crd``    block                    one read line           4
``mesh_rsp_wr_crd``    block                    one acknowledgement     8
=====================  =======================  ======================  ==============================

The block returns its initial response credits one a cycle on each lane.
The first is driven from the 13th ``cclk`` rising edge after ``cclk_rst_n``
rises, and one more in each following cycle until the lane's initial count
has been returned. The mesh stop must return its first credit no earlier
than the fifth CCLK rising edge after ``cclk_rst_n`` rises, because credits
returned earlier are lost.

The block returns an acknowledgement credit when it has taken the beat from
its response registers, and a read-data credit once the line is in the ROB.
While the block's ROB write queue holds lines, it holds back the read-data
credits of later beats, so that the mesh leaves gaps on ``mesh_rsp_rd``.

4.5 The block's rules
---------------------

The block keeps the following rules on the mesh ports:

#. The requests of one port are sent in that port's stream order, across
   both lanes.
#. At most one request of a given port is sent in a cycle, over both lanes.
   The two lanes may carry requests of two different ports in one cycle.
#. A two-line request is one request with length 1.
#. ``mesh_wdat`` carries the lines of the writes in the order of the write
   requests on ``mesh_req_wr``, half 0 before half 1. Each line is sent no
   earlier than the cycle after its request.
#. A mesh tag is not sent again until every response of its earlier request
   has been received, or a CCLK reset has reset the mesh stop.

4.6 The mesh's rules
--------------------

The mesh must keep the following rules:

#. The requests of one source port (``tag[7:6]``) to the same line are
   applied in the order in which they arrived on ``mesh_req``, across both
   lanes, even while a write's data is still pending on ``mesh_wdat``. The
   rule holds for each line of a two-line request.
#. Requests of different ports, and requests of one port to different
   lines, may be applied and answered in any order.
#. Each WRITE is answered by one beat on ``mesh_rsp_wr`` and each line of a
   READ by one beat on ``mesh_rsp_rd``, in any order, half 1 possibly before
   half 0.
#. A READ returns the line as the mesh holds it when the read is applied. A
   WRITE updates only the bytes whose mask bit is 1, and each line of a write
   is applied as a whole.
#. The mesh stop is reset by ``cclk_rst_n``. In that reset it drops every
   request and response of this block and restarts its credits.

4.7 Unexpected responses
------------------------

A response beat is dropped, and RSP_DROPS is incremented, when its tag has no
outstanding request, when its request is of the other kind, or when its half
is not expected or has already been received. A tag is outstanding from the
cycle after its request leaves on ``mesh_req`` until its last completion is
scheduled inside the block. Half 1 of a one-line read is not expected.
RSP_DROPS saturates at 0xFFFF and counts two in a cycle in which both lanes
carry a dropped beat. A dropped beat changes nothing else, and its credit is
returned.

5. AXI4-Lite register port
==========================

5.1 Ports
---------

The register port is an AXI4-Lite slave with 12-bit addresses and 32-bit
data, synchronous to PCLK. Its ports are listed in the following table.

=====================  =====  =====  ======================================================
Port                   Dir    Width  Description
=====================  =====  =====  ======================================================
``axi_awvalid``        in     1      write address valid
``axi_awready``        out    1      write address ready
``axi_awaddr``         in     12     write address
``axi_wvalid``         in     1      write data valid
``axi_wready``         out    1      write data ready
``axi_wdata``          in     32     write data
``axi_wstrb``          in     4      write strobes, bit i for byte i
``axi_bvalid``         out    1      write response valid
``axi_bready``         in     1      write response ready
``axi_bresp``          out    2      write response, always 0 (OKAY)
``axi_arvalid``        in     1      read address valid
``axi_arready``        out    1      read address ready
``axi_araddr``         in     12     read address
``axi_rvalid``         out    1      read data valid
``axi_rready``         in     1      read data ready
``axi_rdata``          out    32     read data
``axi_rresp``          out    2      read response, always 0 (OKAY)
=====================  =====  =====  ======================================================

5.2 Protocol
------------

Every AXI signal is sampled on PCLK rising edges, which are the ``cclk``
rising edges that end a cycle in which ``pclk_phase`` is 1. A master clocked
by ``cclk`` changes its outputs, and samples the block's outputs, only at
those edges. The usual AXI4-Lite handshakes apply. A write needs both its
address and its data, which may arrive in either order or together. The
slave handles one write and one read at a time, and takes the next write
address or data only after the previous write response has been accepted,
and the next read address only after the previous read data has been
accepted. Address bits [1:0] are ignored. Write strobes apply per byte.
Unmapped addresses read as 0 with OKAY, and writes to read-only or unmapped
addresses are ignored with OKAY. While PCLK's reset is asserted,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are 0.

5.3 Register map
----------------

The registers are listed in the following table. Bits not named read as 0.

==============  ===================  ======  ============  ========================================  =========================
Address         Name                 Access  Reset value   Fields                                    Cleared by
==============  ===================  ======  ============  ========================================  =========================
0x000           ID                   RO      0x51CA0100    identification                            constant
0x004           CREDIT_CFG           RW      0x00001F10    [4:0] REQ, initial request credits,       PCLK or CCLK reset
                                                           [12:8] WD, initial write-data credits
0x008           PORT_STATUS          RO      0x0000000F    [k] port k's core side in reset or        follows the ports
                                             during reset  flushing
0x010 + 4k      DROPS_k, k = 0..3    RO      0             [15:0] dropped data slots of port k,      CCLK reset only
                                                           saturating
0x020 + 4k      OUTSTANDING_k        RO      0             [6:0] requests of port k issued to the    CCLK reset
                                                           top and not yet completed
0x030           RSP_DROPS            RO      0             [15:0] dropped mesh response beats,       CCLK reset only
                                                           saturating
0x034           SCRATCH              RW      0             [31:0] free for software                  PCLK or CCLK reset
==============  ===================  ======  ============  ========================================  =========================

CREDIT_CFG stores and reads back the values as written. A port takes the
values in force when it next advertises its initial credits, after a reset
or a flush, and interprets them as section 3.7 gives. At the reset value
REQ is 16 and WD is 0x1F, which a port takes as ``MERGE_CONTEXTS``, 18
write-data credits. The read-only registers follow counters and state in the
CCLK domain, so a reset of PCLK alone leaves them as they are. DROPS_k keeps
its count through an LCLKk reset and its flush. PORT_STATUS bit k is 1 while
port k's core side is in reset or flushing. A flush lasts until the port's
reset is released and no request that the port issued is outstanding.

6. Resets at the ports
======================

Each reset input is asynchronous and active low, and is synchronized inside
the block. The clocks run during a reset pulse, and the reset inputs are
held low as follows:

* ``pclk_rst_n`` is low for at least 4 PCLK cycles.
* ``lclkN_rst_n`` is low for at least 4 cycles of ``lclkN``.
* ``cclk_rst_n`` is low for at least 4 PCLK cycles and at least 4 cycles of
  every running ``lclkN``.

``cclk_rst_n`` also resets the link side of every port, which must be in
reset before the port's core side leaves it. A link clock slower than
675 MHz therefore sets the shortest ``cclk_rst_n`` pulse.

The effect of each reset on the ports is given below. Each output in the
following table holds the value shown from the third rising edge of its own
clock after a reset input that resets its domain falls. The AXI outputs are
PCLK registers, and after a fall of ``cclk_rst_n`` they hold it from the
fourth ``cclk`` rising edge. Each output keeps the value for as long as the
condition in the last column lasts.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Output
     - Value
     - While
   * - ``linkN_ready``
     - 0
     - CCLK reset, LCLKN reset, port N's flush
   * - ``linkN_tx_valid``, ``linkN_rx_crd_req``, ``linkN_rx_crd_wd``
     - 0
     - ``linkN_ready`` is 0
   * - ``mesh_req_rd_valid``, ``mesh_req_wr_valid``, ``mesh_wdat_valid``
     - 0
     - CCLK reset
   * - ``mesh_rsp_rd_crd``, ``mesh_rsp_wr_crd``
     - 0
     - CCLK reset
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``
     - 0
     - PCLK reset, or CCLK reset and until the readies rise after it
       (section 6.1)

6.1 CCLK reset
--------------

A CCLK reset resets the top, the core side of every port and both halves of
every port's FIFOs and credit converters. Every ``linkN_ready`` falls and
stays low until the CCLK and LCLKN resets have both been released. The mesh
stop is reset with the block, so no mesh response from before the reset
arrives afterwards, and both sides restart their mesh credits from zero.
After the reset the block returns 4 read-data and 8 acknowledgement credits
on ``mesh_rsp_*_crd``, as section 4.4 gives.

A CCLK reset also resets the AXI4-Lite interface, and an access in flight
is lost. The AXI master's ARESETn must be asserted while ``cclk_rst_n`` or
``pclk_rst_n`` is low. With ``pclk_rst_n`` high, the AXI ready outputs rise
at the 11th ``cclk`` rising edge after ``cclk_rst_n`` rises, which is a
PCLK rising edge, and the first access is taken at the 13th.

Requests that the block accepted before a CCLK reset may or may not have
been applied by the mesh. Each line of a write is applied whole or not at
all, and a two-line write may have only its first line applied. The link
layer must re-advertise its transmit credits as rule 9 of section 3.8
gives.

6.2 LCLKN reset alone
---------------------

An LCLKN reset resets port N's link side and both halves of its FIFOs and
credit converters, and flushes its core side. ``linkN_ready`` falls. Open
merge contexts, queued requests and completions held in the port are
dropped. Requests that port N had already issued to the top are still sent to
the mesh, and their responses are discarded. A two-line write whose request
had issued still sends its second line. ``linkN_ready`` rises when the reset
has been released and no request of port N is outstanding at the top or the
mesh, and port N then advertises its initial credits.

A write of port N accepted before the reset may or may not reach the mesh,
and those that do reach it keep their stream order. The other ports, the mesh
credits and the AXI port are not affected.

6.3 PCLK reset alone
--------------------

A PCLK reset returns CREDIT_CFG and SCRATCH to their reset values. While it
is asserted the AXI port accepts nothing. The first access after the reset
is taken when the ready signals rise. Link and mesh traffic continue, and the
read-only registers keep their values.

7. Requests that meet
=====================

The outcome of every case in which two requests, responses or accesses meet
on one address or resource is given in the following table. Where the order
is free, each outcome listed is legal and a checker must accept any of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - READ after WRITE, same line, same port
     - The READ returns the line with the WRITE's masked bytes applied. The
       order is kept by the mesh rule (section 4.6), even while the write's
       data waits for a ``mesh_wdat`` credit.
   * - WRITE after READ, same line, same port
     - The READ returns the line without the WRITE's bytes.
   * - WRITE after WRITE, same line, same port
     - Bytes in both masks hold the later WRITE's data. Bytes in one mask
       hold that WRITE's data.
   * - Any two requests, same line, different ports
     - The order is free. A READ sees each line of another port's WRITE
       either wholly applied or not at all.
   * - Requests to different lines, one port
     - The order of application at the mesh is free. Responses still return
       in stream order.
   * - Two-line request and a request to either of its lines
     - The same-line rules above apply to each line separately. A READ by
       another port may see one line of a two-line WRITE applied and the
       other not.
   * - Same tag reused by the link layer
     - Allowed after the response word of the earlier request. The block
       never returns the earlier request's data or status for the new one. A
       READ's data slots that follow the response word keep the earlier
       request's tag and precede the data slots of the new one.
   * - Same link tag on different ports
     - Independent, because the mesh tag holds the port.
   * - Data slot and the header of its write
     - The header slot must come first, in any earlier cycle, including the
       cycle just before. A data slot that arrives before its header is
       dropped and counted.
   * - Data slots of different writes interleaved
     - Allowed for writes that hold write-data credits. Each line is
       assembled by its tag and half.
   * - Two data slots for one chunk of one line
     - Forbidden to the link layer. The second can complete the line early,
       and the outcome for that write is not specified.
   * - WRITE whose chunk mask names no chunk of a line
     - Forbidden to the link layer. The line never completes, and the port
       stalls until a CCLK or LCLK reset.
   * - Data slot with every byte enable at 0
     - Counts as the arrival of the chunk. Its bytes have mask 0.
   * - Data slot for a READ's tag, an unnamed chunk, half 1 of a one-line
       write, or with no context free
     - Dropped and counted in DROPS_k (section 3.10).
   * - Two non-empty requests in one header slot
     - Two request credits are used. Request 0 precedes request 1 in stream
       order.
   * - Writes waiting for merge contexts
     - Contexts are reserved by write-data credits taken in header order, so
       the oldest write can always complete and the port cannot deadlock.
   * - Requests of two ports on the two mesh request lanes in one cycle
     - Both are sent. Their order is free.
   * - Two response beats in one cycle, one on each lane
     - Both are taken, for the same port or for different ports. Each port's
       responses still leave the link in stream order.
   * - A response beat of the wrong kind, a repeated half, or an unknown tag
     - Dropped and counted in RSP_DROPS, with its credit returned.
   * - Half 1 of a two-line READ before half 0
     - Accepted. The response word and data slots still leave in the order of
       section 3.6.
   * - Two reads competing for one ROB bank, or a response and a read on one
       bank
     - Invisible at the ports. Only the completion time changes.
   * - MBB or partial-mask table full
     - Invisible at the ports. Write requests wait until a line is free.
   * - Response words of one port sharing a header slot
     - Free. Their order within the slot is the stream order.
   * - Response beat for a request of a port in an LCLK flush
     - Taken and discarded, with its credits returned. Nothing is sent on
       the link.
   * - AXI write and read to one register accepted in the same cycle
     - The order is free. The read returns the value before or after the
       write.
   * - CREDIT_CFG written while a port is in reset or flushing
     - A write whose response was given before the port's reset input fell is
       used at the next advertisement. A later write may or may not be used
       by that advertisement.
   * - Reading DROPS_k, OUTSTANDING_k or RSP_DROPS while they change
     - The read returns a value that the counter held during the read.

8. Partition ports
==================

``qcab_port`` has the link ports of section 3 without the index
(``link_rx_valid`` to ``link_ready``, ``link_tx_valid`` to
``link_tx_crd_dat``), with the same meaning, on its south edge and synchronous
to ``lclk``. Its other ports are given below. The top instantiates
``u_port0`` to ``u_port3`` with no parameter override.

8.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of the partition are listed in the following
table.

=====================  =====  =====  ===========================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===========================================================
``cclk``               in     1      core clock
``cclk_rst_n``         in     1      CCLK reset, asynchronous, active low
``lclk``               in     1      link clock
``lclk_rst_n``         in     1      LCLK reset, asynchronous, active low
``test_mode``          in     1      holds the reset synchronizers inactive
``scan_en``            in     1      shift and clock-gate test enable
``scan_in[15:0]``      in     16     scan segment inputs, west edge
``scan_out[15:0]``     out    16     scan segment outputs, east edge, driven low by the RTL
=====================  =====  =====  ===========================================================

8.2 Core-side ports
-------------------

The core-side ports are synchronous to ``cclk`` and sit on the partition's
north edge. They are listed in the following table.

=======================  =====  =====  ===========================================================
Port                     Dir    Width  Description
=======================  =====  =====  ===========================================================
``preq_valid``           out    1      request leaves the port, needs a ``preq`` credit
``preq_op``              out    4      1 READ, 2 WRITE
``preq_tag``             out    6      link tag
``preq_len``             out    1      0 one line, 1 two lines
``preq_addr``            out    40     line address
``preq_crd``             in     1      one request credit returned by the top
``wline_valid``          out    1      a write line, needs a ``wline`` credit
``wline_half``           out    1      0 first line, 1 second line
``wline_data``           out    512    line
``wline_mask``           out    64     byte mask
``wline_crd``            in     1      one write-line credit returned by the top
``cpl_valid``            in     1      completion beat, sent by the top against a credit of its kind
``cpl_kind``             in     1      0 read line with data, 1 write acknowledgement
``cpl_tag``              in     6      link tag
``cpl_half``             in     1      line of a two-line read, 0 for an acknowledgement
``cpl_len``              in     1      the request's length
``cpl_status``           in     2      mesh status of the line or the acknowledgement
``cpl_data``             in     512    read line
``cpl_crd_line``         out    1      one completion line entry freed
``cpl_crd_ack``          out    1      one acknowledgement entry freed
``csr_req_credits``      in     5      CREDIT_CFG.REQ
``csr_wd_credits``       in     5      CREDIT_CFG.WD
``csr_drop_count``       out    16     dropped data slots, saturating
``csr_flushing``         out    1      core side in reset or flushing, read in PORT_STATUS
                                       (section 5.3)
``csr_outstanding``      out    7      requests issued and not yet completed
=======================  =====  =====  ===========================================================

8.3 Partition and top credits
-----------------------------

The credits between a partition and the top are given in the following
table. Each credit port is 1 bit wide and returns one credit a cycle.

==================  ==========  ============================  ==============
Credit port         Returned    Unit                          Initial count
                    by
==================  ==========  ============================  ==============
``preq_crd``        top         one request                   4
``wline_crd``       top         one line                      2
``cpl_crd_line``    partition   one read line                 3
``cpl_crd_ack``     partition   one acknowledgement           8
==================  ==========  ============================  ==============

These credits are advertised after a CCLK reset, at the times that the
Quetzal-CAB Block Specification gives in section 2.5. An LCLK reset of the
port changes none of them.

8.4 Partition rules
-------------------

The partition and the top keep the following rules:

#. Requests leave on ``preq`` in stream order.
#. A READ issues at the head of the request queue when a ``preq`` credit is
   held.
#. A WRITE issues at the head only when all its lines are complete and a
   ``preq`` credit and one ``wline`` credit for each line are held. Line 0
   leaves on ``wline`` in the same cycle as the request, and line 1 of a
   two-line write in the next cycle.
#. Issue frees the request queue entry, which returns a request credit.
   Each line frees its merge context and returns its write-data credit to
   the link layer as it leaves, line 0 at issue and line 1 in the next
   cycle.
#. A two-line write whose request has issued always sends its second line in
   the next cycle, even if a flush starts.
#. Completions arrive in each port's stream order, a two-line read as half 0
   and then half 1.

9. Figures
==========

The testbench measures the two figures in the following table.

=============================  ==========================================================  ===========
Figure                         Definition                                                  Limit
=============================  ==========================================================  ===========
``slot_rate_pct``              slots moved per link cycle in the steady window of the      at least
                               sustained workload, in whole percent, rounded to the        100
                               nearest, the lowest over the eight port directions
``write_latency_cycles``       CCLK rising edges from the LCLK edge that takes the last    at most 15
                               data slot of a one-line write to the CCLK edge that takes
                               its line from ``mesh_wdat``, the largest over the writes
                               of an uncontended run
=============================  ==========================================================  ===========
