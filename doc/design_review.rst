.. ------------------------------------------------------------------
.. design_review.rst    Design review findings and their covers
.. ------------------------------------------------------------------

===========================================================
Quetzal-CAB Packed-Beat Repacker and Reorder Bridge
===========================================================

-----------------------------------------------------------
Design Review
-----------------------------------------------------------

1. Findings
===========

Before design work the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through full-rate
operation, limits, errors, mode changes and the budgets, and reported only
faults that a failing case showed. Findings R1 to R16 come from
that review. Cases C1 to C4 concern the ordering and reset rules of the
interface specification and were settled there. Finding M1 comes from the
pipeline protocol model. Findings G1 to G4 come from the review of the
SRAM clock gating of release 1.2, and findings T1 and T2 from the review of
the tag hold that followed it (Quetzal-CAB Block Specification, section 5.2).
A finding is serious when its case breaks function, throughput or a target,
and minor when it costs area or margin.

Each row gives the failing case, the fix now in the design and the tests or
runs that cover it. A cover marked "run" has been run on the design as it
stands, and one marked "pending" is planned. Every testbench run marked
"run" passes in both simulators used for the testbench, on the RTL of
revision 7016c49, at which the RTL is frozen again after the tag hold of
rows T1 and T2 (revision 5cf9f7e after the SRAM clock gates, eb24bcd before
them). ``make model`` passes for
both protocol models, the pipeline model at two and at three tags. Both
levels passed the whole sign-off command in ``make signoff`` from a clean
checkout (run ``signoff_run_2``, release 1.0). In run ``signoff_run_3``
(release 1.1, no RTL change) the partition passed, the top passed every
check but its two release 1.1 goals of area and power, which are listed
as open, and the project's flat timing, skew, share, scan shift and
shift-path checks passed on both final layouts. Runs named in a row are those that decided its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Every port busy both ways with one-line requests carries 0.197 writes
       and 0.224 reads per nanosecond, 1.68 requests and 1.68 responses per
       nanosecond over four ports, against one mesh beat per core cycle (1.35
       per nanosecond). Both directions stall near 80%.
     - serious
     - ``mesh_req`` has a read lane and a write lane, and ``mesh_rsp`` a
       read-data lane and an acknowledgement lane, each with its own credit.
     - ``test=workload``, ``slot_rate_pct`` 100.0 (run)
   * - R2
     - With the bank taken as tag[0] XOR half, writes on odd tags and
       one-line reads on even tags put every read line in bank 0, which then
       needs 1.40 accesses per core cycle while bank 1 idles. Outbound stalls
       near 71%.
     - serious
     - Each tag owns one line in each bank. A one-line response is written
       into the bank not being read in that cycle, and the ordering table
       keeps the choice.
     - ``test=even_tags``, ``even_tags_slot_rate_pct`` 100.0 (run)
   * - R3
     - A header slot carries a READ of line A and then a WRITE of line A. The
       READ waits for a request credit while the WRITE's line completes and,
       sent with its header, reaches the mesh first. The READ returns the
       WRITE's data and the response order breaks.
     - serious
     - Every request of a port leaves ``port_request`` in stream order on
       ``preq``. A WRITE issues at the head only with its complete line,
       which leaves on ``wline`` in the same cycle.
     - ``test=order`` (run), ``make model`` order property of the message
       model (run)
   * - R4
     - Nine two-line write headers find sixteen contexts taken by eight
       writes. The ninth header stalls the unpacker at the FIFO head, and the
       data slots that would free contexts wait behind it.
     - serious
     - Headers never wait, because request credits reserve queue entries.
       Write-data credits count lines, one per context, are taken in header
       order and are returned when the line issues. A context opens on the
       first data slot of its line.
     - ``make model`` deadlock check of the message model at two contexts
       (run), ``test=contexts`` (run)
   * - R5
     - With both pointers of port 0's receive FIFO at 5, a CCLK reset clears
       only the read side. After release the reader sees Gray(5), replays
       five used slots and returns five credits that were never used.
     - serious
     - A reset of either domain resets both halves of the port's FIFOs and
       credit converters, passed at once to the other domain's
       synchronizer. ``linkN_ready`` falls with it.
     - ``test=reset_cclk`` (run)
   * - R6
     - Port 0 has read tag 5 at the mesh when LCLK0 is reset. Its credits
       return before the old response, the link layer reuses tag 5, and the
       old line is returned as the new read's data.
     - serious
     - ``linkN_ready`` stays low until the port has no request outstanding,
       and the port advertises its credits only then.
     - ``test=reset_lclk`` (run), ``make model`` (run)
   * - R7
     - With ``scan_en`` free in ``shift``, the partition's LCLK to CCLK
       functional paths are timed on TCLK. At the top ``lclkk`` arrives about
       10 ps after its pin and ``cclk`` about 400 ps later, so hundreds of
       endpoints inside a hardened partition fail hold where the top cannot
       repair them.
     - serious
     - The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 by case
       analysis, so only shift paths are timed. A lockup latch follows every
       change of clock tree in a chain.
     - sign-off slack in ``shift`` of the partition, every item met (run
       ``qcab_port_signoff_3``), and of the top (run ``qcab_top_route_4``,
       hold +4.7 ps at FF), flat timing in ``shift``, hold +7.8 ps at FF
       (run), scan shift simulation of both levels (run),
       ``make shift-paths`` (run)
   * - R8
     - The credit loop from a link send through the FIFO, the synchronizer
       stages of both clocks and the credit registers takes 8.35 to 10 ns,
       so a receive FIFO of eight shared slots gives at most 0.84 of the
       write-data rate.
     - serious
     - The receive FIFO has 16 slots, and credits reserve request queue
       entries and merge contexts, so the FIFO is never held by the core
       side.
     - ``test=workload``, inbound slot rate (run), ``test=contexts`` (run)
   * - R9
     - The top has no LCLK registers, so its link output budget of 1000 -
       450 - 30 = 520 ps holds the partition's LCLK insertion. At an
       insertion of 650 ps the outputs miss by about 250 ps.
     - serious
     - LCLK insertion inside a partition is kept at about 250 ps, and the
       partition's link budgets are derived from the top's.
     - LCLK insertion of 242.6 ps inside the partition at SS, set by a
       delay stage at the tree's root, and every link port item of the
       partition's sign-off met (run ``qcab_port_signoff_3``), sign-off slack
       of the top's ``link*`` ports met (run ``qcab_top_route_4``), flat
       LCLK insertion 255 ps (run)
   * - R10
     - 120 ps of skew at the 512-bit buses is about 69 ps at the fast corner.
       Each bit then needs about 109 ps of hold against 44 ps available, four
       ``BUFx2`` a bit, 1,400 um2 over both directions against a top
       allowance near 440 um2.
     - serious
     - The south-strip registers are clocked close to the partition port
       registers they face, each partition's branch aimed from routed
       arrivals at the mean of its pairs, and every pair within 50 ps, a
       window derived from the buses' hold and setup figures in the
       specification, section 7. The partition's constraints carry
       minimum delays, so that any padding lands at the level that needs it.
     - clock check, judged: pairs -44.3 to +31.7 ps, hold cells across the
       partition boundary 52 (0.02% of the top's cell area), top hold share
       3.54% (runs ``qcab_top_branches_1``, ``signoff_run_1``)
   * - R11
     - A cut through a ROB bank column in the middle of the north band leaves
       about 2,525 horizontal tracks, M1 to M4 being blocked by the macros,
       for about 2,330 wires of port buses and bank data, 99% with the power
       vias.
     - serious
     - The banks sit at the west and east ends of the band, over ``u_port0``
       and ``u_port3``, so no port bus crosses an SRAM column.
     - floorplan check at placement (run), the top's detailed routing with
       no router violation, its global routes 0.5% over capacity (run
       ``qcab_top_route_4``)
   * - R12
     - A clock gate held open by ``test_mode`` = 1 passes no clock edge in
       the timer, so the flow leaves about 9,400 gated flip-flops per
       partition unclocked in ``shift`` and repairs no hold on them.
     - minor
     - Clock-gate test enables come from ``scan_en``, and the flow's
       constraints leave ``scan_en`` free.
     - sign-off hold slack in ``shift`` of the routed partition (run, one
       miss listed above under R7), scan-segment row of the partition's
       hold-repair report, 0.34% of cell area in the partition (run
       ``qcab_port_route_2``) and 0.32% at the top after the stitch by
       clock leaf (run ``qcab_top_route_4``)
   * - R13
     - A freed completion line reaches the packer after about nine core
       cycles, so a two-line completion buffer moves eight slots in nine
       cycles, 0.89 slots a cycle against 0.74 needed, a margin that round
       robin and write priority use up.
     - minor
     - The completion buffer holds three lines, and a port whose buffer is
       empty is served ahead of a queued ROB write.
     - ``test=workload``, outbound slot rate (run)
   * - R14
     - The SRAM macros need 50 ps of hold at every corner on 2,256 inputs,
       about 230 um2 of padding with the SRAM clock at the register balance.
     - minor
     - The SRAM clock pins are built on their own branch, aimed 50 ps
       early and held 25 to 75 ps early.
     - clock check, judged: the SRAM clock pins are 29.8 to 61.3 ps ahead
       of the CCLK register mean, and SRAM-pin hold cells are 0.02% of the
       top's cell area (runs ``qcab_top_branches_1``, ``signoff_run_1``)
   * - R15
     - The ROB control's registers alone come to about 3,650 flip-flops, not
       2,000, and the partition's unit table summed to 66,800 cells.
     - minor
     - The unit tables were corrected, and synthesis replaced them. The
       partition came to 36,453 cells at 16 merge contexts and 38,127 at
       18, and the top's own logic to about 52,300 and 62,185. The
       floorplan is derived from the measured partition.
     - cell counts of the first synthesis (run), floorplan check at
       placement (run)
   * - R16
     - About 1,210 pins over 112 um of the partition's north edge is 0.093 um
       a pin, more than M5 holds at two tracks a pin (about 1,170 pins).
     - minor
     - The north-edge pins alternate between M3 and M5. The 134 M5 pins
       that stood in line with an M5 strap were moved to M3 at the same
       place, clear of the straps.
     - floorplan check (run), router DRC of the routed partition, no
       violations, and sign-off's DRC deck on its GDS (run
       ``qcab_port_signoff_3``)
   * - C1
     - A WRITE of line A leaves on the write lane and its data waits for a
       ``mesh_wdat`` credit. A later READ of line A by the same port leaves
       on the read lane, and a mesh that completes in any order serves it
       first, so the READ returns the old line.
     - serious
     - The mesh applies one port's requests to one line in ``mesh_req``
       order across both lanes, even while write data is pending. The top
       sends at most one request of a port per cycle, so that order is
       defined.
     - ``test=order`` with a mesh model that delays write data (run),
       ``make model`` (run)
   * - C2
     - After a CCLK reset alone, an old mesh response can be taken for a
       reused tag, a write's line can be lost, and the mesh credits restart
       while the mesh's buffers still hold the block's traffic.
     - serious
     - ``cclk_rst_n`` is also the mesh stop's reset, so both sides drop the
       traffic and restart their credits together. ``linkN_ready`` falls and
       the link layer treats its outstanding requests as lost.
     - ``test=reset_cclk`` (run), ``make model`` (run)
   * - C3
     - An asynchronous reset assertion that reaches synchronously reset
       registers in a running domain can land inside their setup window and
       split one register's reset across two edges.
     - serious
     - Each reset synchronizer has two asynchronously cleared stages
       followed by two plain stages. Every synchronous reset and the start
       of every flush are taken from the last plain stage.
     - ``test=reset_lclk`` (run), sign-off's crossings check of the
       partition (run ``qcab_port_signoff_3``) and of the top (run
       ``qcab_top_signoff_1``)
   * - C4
     - An LCLK reset that falls between the two lines of a two-line write
       leaves the top holding line 0 without line 1, and the port hangs.
     - serious
     - A two-line write issues only when both lines are complete and both
       ``wline`` credits are held. Once issued, its second line is sent in
       the next cycle even if a flush starts.
     - ``test=reset_lclk`` (run), ``make model`` (run)
   * - M1
     - On one port, two two-line reads and then a one-line read, answered
       back to back, bring a read of one ROB bank, a queued half of the
       second read and the new one-line response into one cycle. Under the
       plan's rule the one-line response finds no free bank.
     - serious
     - The ROB write queue drains only in cycles with no new response, and
       ``mesh_rsp_rd`` credits are held back while it holds lines, so a
       one-line response always finds the bank that is not being read.
     - ``make model``, pipeline model with the plan's rule reproduces the
       conflict (run), ``test=workload`` and ``test=even_tags`` (run),
       directed case in ``test=order`` (run), pipeline model of the design's
       rule at three tags, 1,497,232 states (run)
   * - G1
     - A macro clock pin loads its gate with 25 fF, which the wrappers' ICGx1
       drives in 177 ps at SS with 357 ps of slew at its output, over the
       cell's own limit of 320 ps. At TT the macro pin sees 165 ps of slew
       against sign-off's clock-pin limit of 60 ps (26.1 ps at release 1.1).
       The clock stage sized every other clock gate of the top, up to
       ICGx8DC, but not these 24, whose clock pins are off CCLK while the
       tree is built. In the top laid out with the change, the ECO stage
       found 26 pins over a slew or load limit, 24 of them on the nets from
       the SRAM gates to the macros, and all 24 remained after its repair.
     - serious
     - Both SRAM wrappers take their gates from a wrapper of their own,
       ``qcab_sram_clk_gate``, with ICGx8DC_ASAP7_75t_R, about 65 ps at SS
       with its wire. With 5 fF of wire it gives 27 ps of slew at TT, where
       ICGx4 gives 53 ps, too close to the limit.
     - sign-off's electrical and clocks checks of the release 1.2 build
       (``runs/release_1_2.rst``)
   * - G2
     - The gate adds 177 to 209 ps at SS between each SRAM branch and its
       macro clock pins, so the branch must be fed about that much higher in
       the tree. In the clock stage of the top laid out with the change, 12
       of the 24 macro clock pins missed the window of section 7 (25 to 75 ps
       ahead of the mean CCLK register, there 494.4 ps). ROB bank 0 macros 0
       and 1 came 50.5 and 49.5 ps late and bank 1's four 11.9 to 20.3 ps
       late, so the early clock no longer covers their inputs' 55 ps of
       hold, and ROB bank 0 macros 2 and 3 and MBB regfiles 6 and 7 came
       only 17.0 to 18.8 ps early. Most SRAM branches were fed from nets high
       in the tree (``clknet_2_0__f_cclk``, ``clknet_2_1__f_cclk``) that also
       feed partition branches, and the register mean moved 61.5 ps between
       the two tap passes, against 25.8 ps in a build of the same scripts
       without the gates. PCLK registers were left 48 to 52 ps ahead of the
       CCLK mean, and after global routing the CCLK to PCLK paths missed
       setup by 85.1 ps (``u_csr.status_drops`` to ``u_csr.axi_rdata``),
       where the build without the gates kept 73.9 ps. The branch aims come
       from run ``qcab_top_route_5``, which had no gates.
     - serious
     - With the gate of G1, each SRAM branch buffer stands at its tap and
       drives the wire to its gates, so the tree sees one buffer input, and
       the PCLK divider is fed through a buffer at its tap and a relay
       midway. The aims were written again from a routed layout with the
       gates.
     - clock stage trials of ``runs/qcab_top_gating_1.rst`` (run), the
       project's clock-skew check of the release 1.2 build
   * - G3
     - With the enable of all 24 SRAM clock gates tied to 1, which loses the
       whole saving, or their test enable tied to 0, which stops the macros
       in scan shift against section 5.1, every run of ``make bench`` still
       passes (run on both variants). The testbench holds ``scan_en`` at 0,
       the top's scan shift simulation observes only the chains, equivalence
       holds ``scan_en`` at 0, and sign-off's mutants draw nothing from a port
       connection and set aside a change seen only when a test enable rises.
       One gate tied to 1 costs 1 to 2 mW, which the power goal would not
       show.
     - minor
     - The clock stage, which already finds each macro's gate, also stops
       unless the gate's enable is the net of the macro's own enable pin
       (``ce_in``, ``ren_in`` for ``rclk``, ``wen_in`` for ``wclk``) and its
       test enable is on ``scan_en``. A simulation of the RTL outside the
       locked testbench asserts that a macro clock pin rises only after a
       cycle with its enable high while ``scan_en`` is 0, and at every CCLK
       edge while ``scan_en`` is 1.
     - the clock stage's gate check, seen to stop on two planted faults
       (run, ``runs/qcab_top_gating_1.rst``), and ``make sram-gates`` with
       its twin ``make sram-gates-fault`` (run)
   * - G4
     - The specification gives no budget for the enables and no load or
       drive for the gates, so neither G1 nor the ``send_go`` path can be
       judged from it. The register to SRAM input budget of section 9.1
       (613.5 ps) does not hold at a gate, whose clock pin runs ahead by the
       SRAM offset plus the gate's own delay. With ICGx1 at SS,
       ``send_go`` has 740.7 - 22.2 - (50 + 209) - 60 = about 400 ps before
       the 5% derate, through three cells and a fanout of 21.
     - minor
     - Section 5.1 gives the gate's load (25 fF and its wire) and the
       clock-pin slew it must meet, and section 9.1 gains a row for register
       to SRAM clock gate enable with the chosen gate's delay and setup.
     - specification, sections 5.1 and 9.1 (done)
   * - T1
     - The three completion line entries of a port hold lines of earlier
       reads and half 0 of a two-line READ of tag 18, whose response word
       has left, and the link layer returns its data-slot credits late. Half
       1 of tag 18 waits in the ROB for a completion line credit, and the
       link layer sends a new READ of tag 18 in the next link cycle, which
       reaches the arbiter's head while half 1 still waits. It issues, the
       ordering table allocates entry {port, 18} again and clears its ready
       flags, and the tag stands twice in the stream queue. Half 1 of the
       earlier READ then leaves with the new READ's line, and the port
       stalls. A WRITE of the reused tag takes the entry in the same way, on
       any port.
     - serious
     - The ordering table gives for each port whether its stream head is a
       two-line READ with half 0 scheduled and half 1 not (``head_open``),
       and the head's tag (``head_open_tag``). The request arbiter copies
       both into registers one cycle late and offers a port's head request
       to neither lane while the copy is set and its tag equals the head's.
       The held request issues two cycles after half 1 is scheduled, one
       cycle after the entry is cleared. No register stage is added.
     - ``test=reuse_one_port`` and ``test=reuse_all_ports`` (seeds 1 and 6)
       of the tag-reuse testbench, failing without the hold and passing
       with it (run), the twelve runs of ``qcab_tb`` (run)
   * - T2
     - A first draft of the tag-reuse runs passed on the RTL without the
       hold as well, and no head request was held in them. Its link layers
       returned data-slot credits after independent random delays of at
       most 30 link cycles, and ``test=reuse_all_ports`` gave each port 16
       of them, so the completion buffer seldom stayed full. It counted a
       reuse as early while half 1 had not left on the link, which includes
       every half 1 already scheduled at the top. With credits returned up
       to 60 or 90 link cycles late, two data-slot credits and four open
       tags on every port, with and without WRITEs, set from outside the
       bench, 32 runs over eight seeds all failed without the hold and all
       passed with it, with 220 held heads on the four ports, 43 of them
       WRITEs.
     - minor
     - The runs return each data-slot credit in slot order, 2 to 30 link
       cycles after its slot, which keeps the completion buffer full after a
       response word. All three runs fail without the hold and pass with
       it. At 16 data-slot credits the case is reached only in some draws
       (9 of seeds 1 to 24 fail without the hold, seeds 1 and 6 among them),
       and the WRITEs that reuse a held tag are not counted. The stronger
       settings above are not in the bench.
     - ``make bench`` on the RTL before and after the hold (run), the
       tag-reuse runs in the second simulator (run)

Rows G1 to G4 come from the review of the SRAM clock gating, an RTL change
made after freeze for release 1.2, by a reviewer who had no part in it. The
reviewer worked through every macro access and read-data use cycle by cycle,
a reset of each domain, power-up, scan shift and capture, the enable and
clock timing against the kit's Liberty, and the clock stage of a top laid
out with the change. No fault was found in function, resets or scan. The
fixes in the rows are those made after the review.

Rows T1 and T2 come from the review of the tag hold, an RTL change made
after freeze for release 1.2, by a reviewer who had no part in it. The
hold was worked through cycle by cycle against both specifications: reuse
by a READ and by a WRITE on each port, a request behind a held head, the
copy's lag in both directions, a CCLK reset, an LCLK reset with its flush,
scan shift and capture, OUTSTANDING_k, PORT_STATUS, RSP_DROPS and the
credits. With half 1 scheduled in cycle P, the entry is cleared at the end
of cycle P + 1 and the held request issues in cycle P + 2 at the earliest,
so an allocation and a clear of one entry never meet. For one-line reads and
writes the reused request was counted through the RTL from the cycle P in
which the last completion is scheduled: five register stages to the
completion register (P + 6), the partition's completion input register and
word queue, the packer's choice of the header slot (P + 8) and its slot
register (P + 9), then two LCLK synchronizer stages of the transmit FIFO,
the link transmit register, the link layer's cycle and its reuse in the
next one, and the receive register that writes the receive FIFO (five LCLK
cycles), then two CCLK synchronizer stages, the unpacker's read and push
registers, the request queue, the ``preq`` register, the arbiter's input
register and its queue head (eight CCLK edges). The request issues in
cycle P + 24 at the earliest with LCLK at 1 GHz, and in P + 23 with LCLK as
fast as CCLK, while the ROB line is read in P + 1 and the entry is free from
P + 2. A flush
returns the completion line credits, so half 1 is scheduled and the hold
ends. The hold changes no status or count and delays only the held port's
``preq`` credits. It adds 28 flip-flops to the top's scan chains, of which
the four copies of the flag are reset. The request gains a 6-bit compare of
two registers and an AND ahead of each lane arbiter, and the copy registers
take a full cycle from registers of the ordering table, which stands in the
same region. In a layout build of the change, that compare began the request
arbiter's worst path at global routing, at +15.0 ps, and at the final stage
CCLK setup was met at +3.3 ps against +3.7 ps in a build without the change.
Sign-off was not run.

On a copy of the changed RTL the twelve runs of the testbench passed in one
simulator (``slot_rate_pct`` 100.0, ``write_latency_cycles`` 15), and so did
the four-state simulation. The runs of T2 used a probe that flags an
allocation over a live ordering-table entry. It flagged none with the hold
and flagged every failing run without it. The shortest gap seen from the
scheduling of a last completion to the issue of a request of its tag was 24
core cycles after a one-line read or a write and 2 after a two-line read.
An LCLK reset 40 cycles into a hold ended the hold six cycles later, and the
port came back with every response correct. No fault was found in the
change itself, in function, resets, scan, status or credits. The tag-reuse
runs were then changed as T2 gives, after the review.
