.. ------------------------------------------------------------------
.. verification.rst     Verification plan and status
.. ------------------------------------------------------------------

===========================================================
Quetzal-CAB Packed-Beat Repacker and Reorder Bridge
===========================================================

-----------------------------------------------------------
Verification Plan
-----------------------------------------------------------

1. Approach
===========

The block is verified against the Quetzal-CAB Interface Specification by a
self-checking testbench of ``qcab_top``, written from that specification by
an engineer other than the author of the RTL. The stream-order, credit and
flush rules are model-checked before the RTL of ``top_order``, ``top_rob``,
``port_request`` and ``port_merge`` is written. The implementation is then
held to the specification's targets by sign-off at every level and by the
project's own scripts for the targets that sign-off does not measure. The
status of each item below is "run" once it has run on the design as it
stands and "planned" until then.

2. Testbench
============

The testbench ``qcab_tb`` drives all four link ports, the mesh and the AXI
port, and predicts every output with a reference model. It contains the
following parts:

* a link-layer driver for each port, which keeps the link layer rules,
  counts credits in both directions and follows ``linkN_ready``
* a mesh model with its own memory and credits, which answers in a random
  order and delays write data, but applies one port's requests to one line in
  arrival order across both lanes, as the mesh must
* an AXI4-Lite master clocked by ``cclk``, which uses ``pclk_phase`` as its
  clock enable
* a scoreboard, which compares the outbound stream of each port, the mesh
  traffic and the registers with the reference model
* a watchdog on every run.

The bench clocks ``cclk`` at 0.7407 ns and each ``lclkN`` at 1.0 ns, with
start offsets of 0.11, 0.37, 0.59 and 0.83 ns so that the four link clocks
drift against CCLK. ``test=csr`` also brings port 2 up on a 250 MHz link
clock, which the specification allows. The bench uses no DPI, writes no files, overrides no
parameters and does not reach inside the design. Every run ends with the
line ``BENCH PASS`` or ``BENCH FAIL``, and every mismatch prints its reason.
The twelve runs take under 40 s together.

2.1 Runs
--------

The runs of the testbench are listed in the following table. Every run
marked "run" passes in both simulators used for the testbench, on the RTL
of revision 7016c49, and the figures given are from those runs.

.. list-table::
   :header-rows: 1
   :widths: 20 62 10 8

   * - Run
     - Stimulus and checks
     - Figure
     - Status
   * - ``test=workload``
     - Every port busy in both directions with a read and write mix that
       keeps all eight port directions saturated, for a steady window of a few
       thousand core cycles. Checks every response and line. Gives the
       activity for power analysis.
     - ``slot_rate_pct`` 100.0
     - run
   * - ``test=latency``
     - Single one-line writes with no other traffic and every credit
       available. Measures the core cycles from the last data slot at the
       link pins to the line on ``mesh_wdat``.
     - ``write_latency_cycles`` 15
     - run
   * - ``test=reset_cclk``
     - CCLK reset alone in mid-traffic, with the mesh stop reset with it.
       Checks the control outputs at their reset values from the edges of
       the Quetzal-CAB Block Specification, section 4.1, that no old response or
       credit survives, a link access in the
       first cycle after ``linkN_ready`` rises, and an AXI access in the
       first PCLK cycle after the reset ends.
     -
     - run
   * - ``test=reset_lclk``
     - Each LCLKk reset alone in mid-traffic, one port at a time, including a
       reset between the two lines of a two-line write. The outstanding tags
       are reused as soon as ``linkN_ready`` rises. Checks that no old
       response reaches a new request and that the other ports are
       unaffected.
     -
     - run
   * - ``test=reset_pclk``
     - PCLK reset alone during AXI traffic. Checks that the AXI port accepts
       nothing during the reset, that the registers return to their
       defaults, an access in the first PCLK cycle after the reset, and that
       link traffic is unaffected.
     -
     - run
   * - ``test=order``
     - Read after write, write after read and write after write on one line
       of one port, with request and mesh credits withheld and write data
       delayed by the mesh model. Checks the data of every read. Then the
       directed case of the ROB bank finding, and 32 cases that fill the
       completion buffer of port 0 while an acknowledgement with an error
       status is swept across the return of a header credit.
     -
     - run
   * - ``test=even_tags``
     - One-line reads on even tags and writes on odd tags, on every port.
       Checks the data and the outbound slot rate, which a bank chosen from
       the tag would halve.
     - ``even_tags_slot_rate_pct`` 100.0
     - run
   * - ``test=contexts``
     - Interleaved one-line and two-line writes that use every merge
       context, with chunks out of order and partial byte enables. Checks
       every line and mask on ``mesh_wdat``.
     -
     - run
   * - ``test=unexpected``
     - Mesh responses with an unknown tag, the wrong kind or a repeated half,
       and data slots with no write, an unnamed chunk or no credit. Checks
       DROPS_k and RSP_DROPS over AXI and that traffic continues.
     -
     - run
   * - ``test=csr``
     - Every register of the map, CREDIT_CFG changed and a port reset to see
       the new number of credits advertised, also with port 2 on a 250 MHz
       link clock, SCRATCH byte strobes, unmapped addresses, PORT_STATUS and
       ``pclk_phase``.
     -
     - run
   * - ``test=random,seed=1``
     - A random mix of lengths, masks, tags, reserved opcodes and credit
       stalls on every port.
     -
     - run
   * - ``test=random,seed=2``
     - As above with a second seed.
     -
     - run

Each counterexample found by the protocol models becomes a directed case in
one of these runs. The ROB bank finding (Quetzal-CAB Block Specification,
section 12) is a directed case in ``test=order``. On one port, two two-line
reads and a one-line read are answered back to back, with the gap before
the second read's first line swept over 12 values, once with the port's
completion path empty and once with it busy.

A second bench, ``qcab_tb_reuse``, checks a link tag reused in the cycle
after its response word (Quetzal-CAB Interface Specification, sections 3.8
and 7). It uses the link, mesh and AXI models and the reference model of
``qcab_tb``. The link layer holds every tag of a port but three, so that it
sends each freed tag again in the next cycle and keeps at most three
requests open. It returns each data-slot credit 2 to 30 link cycles after
its slot, in slot order, so that the completion buffer stays full and the
second line of a two-line read can still wait at the top when the tag comes
back. The mesh answers 1 to 10 cycles after a request, and one response in
five carries an error status. Every run checks both lines of every read
against the line the mesh read for that request, the tag and status of every
response word, and the registers at the end. A port that owes the link a
slot and sends none for 800 link cycles ends the run with ``OUTSTANDING_k``
read out. The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 62 10 8

   * - Run
     - Stimulus and checks
     - Figure
     - Status
   * - ``test=reuse_one_port``
     - Port 0 alone, with 16 header-slot and 2 data-slot credits. READs on
       tags 18, 5 and 33, four in five of two lines.
     -
     - run
   * - ``test=reuse_all_ports,seed=1``
     - All four ports, with 16 header-slot and 16 data-slot credits. Nine in
       ten requests of two lines, READs for 3000 link cycles, then one WRITE
       in four.
     -
     - run
   * - ``test=reuse_all_ports,seed=6``
     - As above with a second seed.
     -
     - run

All three runs end in ``BENCH FAIL`` on the RTL of revision 87faafd, before the tag hold. Half 1
of a two-line read carries the line of the request that reused its tag, and
the port then stops answering with ``OUTSTANDING_k`` held at 3. They pass on
the RTL with the tag hold of the Quetzal-CAB Block Specification, section
5.2. At 16 data-slot credits the defect shows only in some draws. Of the
seeds 1 to 24, 9 fail ``test=reuse_all_ports``, seeds 1 and 6 among them,
and all 24 fail ``test=reuse_one_port``. ``make bench`` runs the three runs.
The sign-off configuration lists them as an extra bench, which its coverage
and mutant checks use, and its bench check runs only the runs of
``qcab_tb``.

2.2 Reference model
-------------------

The reference model is a set of SystemVerilog classes, one for each concern.
For each port it predicts the outbound stream: the response words in stream
order with their tag, opcode, length and status, and the data slots of each
READ with the line as the mesh held it when the read was applied. It predicts
the mesh traffic of each port in stream order, the write lines with the data
and masks built from the data slots, byte enables and chunk masks, the drop
counts, and the effect of each reset. Where the specification leaves an
order free, the model accepts every legal outcome.

3. Protocol models
==================

The protocol is checked by two Murphi models at the smallest size at which
requests collide, run by ``make model`` outside CI. A message that a state
does not expect is an error in both. Each model must finish within five
minutes, and a model that does not is cut down, with what it leaves out
written beside it. Each property is shown failing once on a deliberately
broken variant that is not kept in the design. The models are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 52 22 8

   * - Model
     - Scope
     - Properties
     - Status
   * - Message model
     - One or two ports with two tags, two lines and two merge contexts.
       Link requests and data slots under credits taken in header order,
       request queue, merge contexts, issue in stream order, both mesh
       request lanes with credits, pending write data, the mesh ordering
       rule, responses, ordering table, ROB, completions in stream order,
       tag reuse after the response word, an LCLK reset with flush at any
       point and a CCLK reset with the mesh stop.
     - ownership, data, order, deadlock
     - run
   * - Pipeline model
     - The merge and ordering pipelines cycle by cycle with all their tables:
       merge contexts matched by tag and half, chunk counts, issue at the
       queue head, the ordering table with its bank bits, two ROB banks with
       one access each per cycle, the ROB write queue with the design's
       rule and its held ``mesh_rsp_rd`` credits, the read scheduler with
       its priority for a starving port, and the completion buffer credits.
       Only the stalls and bypasses that the specification states. Run at
       two tags and at three tags.
     - ownership, data, order, deadlock
     - run

Both models pass ``make model``, with the results in the following table.

==========================  ============  ======  ==========
Model                       States        Time    Result
==========================  ============  ======  ==========
Message model               8,850,528     133 s   no error
Pipeline model, two tags    64,046        12 s    no error
Pipeline model, three tags  1,497,232     150 s   no error
==========================  ============  ======  ==========

The pipeline model follows the design's ROB write-queue rule. At three tags
the seeded fault that keeps the plan's rule reproduces the finding of the
Quetzal-CAB Block Specification, section 12, and the seeded fault that
returns ``mesh_rsp_rd`` credits while the queue holds lines fails as well.
A port counts as starving in the model when all its completion line credits
are home, and acknowledgement entries are not counted.

Ownership means that a tag, context, credit or ROB line has at most one
owner and that credits are conserved. Data means that a READ returns the
value of the latest earlier WRITE of the same port to that line, or of any
write that the order leaves free. Order means that responses leave in stream
order. Deadlock freedom means that some rule is always enabled unless the
system is idle.

4. Netlists
===========

Sign-off runs the testbench on the RTL and on the netlists of each level. In
CI the equivalence checker proves the last netlist of the flow equal to the
RTL at every level. The checks are listed in the following table.

==========================================  ==========================================  ===========
Check                                       Scope                                       Status
==========================================  ==========================================  ===========
Testbench on the final netlist              sign-off's gatesim, partition               run
Equivalence, RTL to last netlist            ``qcab_port`` and ``qcab_top``              run
==========================================  ==========================================  ===========

5. Coverage and mutants
=======================

Coverage and mutants are run by sign-off on the testbench of section 2, and
every mutant that survives is answered by a better test or shown to change
no output. The results below are from sign-off's coverage, bench and mutants
checks with the testbench as it stands, and are given in the following
table. The top's come from ``make signoff`` run ``signoff_run_6`` on the
RTL of revision 7016c49, which adds the tag hold. Its coverage and mutant
checks also ran the three runs of ``qcab_tb_reuse``, listed as an extra
bench, and sign-off notes that ``qcab_tb`` alone, the bench that binds at
a release, gives the same figures. The partition's RTL is unchanged since
revision eb24bcd, and its results are those of run ``signoff_run_1``,
which repeated the results of the runs ``tb_mut_top_after`` and
``tb_mut_port_after``.

======================================  ============================  ===================  ========
Item                                    Result                        Bar                  Status
======================================  ============================  ===================  ========
Line and branch coverage, both levels   100% of lines and branches    90%                  run
Mutants of the top, whole draw          29 of 30 caught (96.7%)       85%                  run
Mutants of the top, control logic       19 of 20 caught (95%)         70%                  run
Mutants of the partition's own draw     30 of 30 caught               85%                  run
Mutants of the partition, control       20 of 20 caught               70%                  run
======================================  ============================  ===================  ========

Before the cases below were added, the partition's draw 25 survived. It
inverts the condition under which the last entry of the completion buffer's
response queue (slot 10 of 11) takes the status of a pushed word, so that
the entry loads the status held on ``cpl_status`` in every other cycle and
keeps the old one when the word is pushed. Because the top holds the status
of its last completion on ``cpl_status``, the entry is put right in the next
cycle, and the mutant shows only when the packer takes words in the cycle
right after the eleventh word arrives. ``test=order`` now fills the
completion buffer of port 0 with three read words and eight
acknowledgements and sweeps the last acknowledgement, the only one with an
error status, across the return of a header credit, and draw 25 fails that
run with a wrong status in a response word.

The top's draws 19 and 98 survive, and neither changes a pin of the top.
Runs ``signoff_run_4``, ``signoff_run_5`` and ``signoff_run_6`` leave the
same two survivors. No mutant survives in the logic that the SRAM clock
gates changed, and none was drawn in the tag hold.
Draw 19 sets bit 4 of ``stage_out`` in the count synchronizer of
``u_port0.u_credit_wd`` to 1 in reset. ``dst_credits`` and
``dst_count_seen`` are cleared together, and every cycle adds ``dst_count``
less ``dst_count_seen`` to the one and loads ``dst_count`` into the other,
so ``dst_credits`` always equals ``dst_count_seen`` less the credits taken
since the reset. The wrong bit lasts until the first LCLK edge after
``link_rst`` falls, when ``stage_out`` loads ``stage_meta``. It makes
``dst_avail`` 31 too high for one cycle, and the next edge takes it back
through ``dst_count_seen``. The only reader of ``dst_avail`` is ``wd_take``,
which is 0 while ``link_ready`` is low, and ``link_ready`` is low for the
first two LCLK edges after any edge with ``link_rst`` high, because it and
``u_ready_sync`` are reset with it. No credit is taken and
``link0_rx_crd_wd`` is unchanged.

Draw 98 removes the asynchronous clear of ``release_sync`` in
``u_port0.u_core_reset``. The stage then falls on the CCLK edge after
``cclk_rst_n`` falls, the release is unchanged, and port 0's core side takes
its reset on the fourth CCLK edge after the input falls instead of the third.
``u_port_reset`` and the top's CCLK synchronizer see the same input on the
same clock, so on the third edge port 0's CCLK FIFO and credit halves are
held in reset by ``port_rst``, and the core side runs that edge as a flush,
which clears the packer's slot valid and the completion queue. All else
that the core side drives goes to top units, and every top register with a
reset is held in it on both the third and the fourth edge, because the top's
synchronizer keeps ``rst`` high for at least two edges. Data registers
without a reset that load on the fourth edge are qualified by valid flags
that the reset clears, and are loaded again before use. The link side takes
its reset from ``u_link_reset``, and ``core_ready`` is 0 on the third edge
in both designs. The partition's own pins (``preq_valid``, ``wline_valid``,
``cpl_crd_line``, ``cpl_crd_ack``, ``csr_outstanding``) differ for that one
cycle, but the testbench sees only the top's pins. The argument holds while
``test_mode`` is 0. A ``test_mode`` that rose between the third and fourth
edges would leave port 0's core side out of reset, which is outside
functional operation.

The testbench also checks the reset timing of the Quetzal-CAB Block
Specification, section 4.1, after every reset that follows power-up, with no
slack: the mesh outputs from the third CCLK edge, the link outputs from the
third LCLK edge and the AXI outputs from the fourth CCLK edge of a CCLK reset
and the sixth of a PCLK reset. The same change as draw 98, made to the
top's CCLK synchronizer, fails ``test=reset_cclk`` on the mesh outputs. Made
to the core synchronizer of all four ports, it lets every run pass, as the
argument above expects.

6. Own scripts
==============

The project's own scripts cover the targets that sign-off does not measure.
Each is seen to fail once on a bad input kept under ``tests/cases/``, and a
script that cannot run, or meets a line it cannot read, fails. The scripts
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 60 10 10

   * - Script
     - Check
     - Level
     - Status
   * - Scan shift simulation
     - Shifts a pattern through every one of the 16 chains of the final
       netlist with ``test_mode`` and ``scan_en`` at 1 and one clock on
       every clock pin, and checks the length and content of each chain at
       ``scan_out``, each chain after exactly its flop count and with its
       polarity (``make scan-shift``); a copy with one lockup latch cut
       must fail on that chain alone (``make scan-shift-cut``).
     - partition and top, through the top's segment and four
       partition copies (run, 16 of 16 chains at each level)
     - run
   * - Four-state simulation
     - A short simulation after each reset in which no control output
       (valids, readies, credits, ``linkN_ready``, ``pclk_phase``) is
       unknown once the reset has ended (``make four-state``); two copies
       of the RTL with one output register's reset removed must fail
       (``make four-state-fault``).
     - top
     - run
   * - SRAM clock gates
     - Properties bound to both SRAM wrappers check every one of the 24
       macro clock gates at each CCLK edge. With the test enable at 0 the
       macro clock pin rises exactly once in a cycle whose edge samples the
       macro's own enable high and never in one that samples it low, and
       with the test enable at 1 it rises once in every cycle. A property
       bound to the top checks that the test enable of all 16 wrappers
       equals ``scan_en``. They run in the testbench's ``workload`` and
       ``random1`` runs, in a harness of the two wrappers with random
       enables and test enable, and in the idle top with ``scan_en``
       stretches (``make sram-gates``). Copies with one gate's enable tied
       to 1, one gate's test enable tied to 0 and one wrapper's test enable
       tied to 0 at the top must fail on it (``make sram-gates-fault``).
       Runs in CI and in ``make signoff``.
     - top
     - run
   * - Flat timing
     - Setup and hold across the hierarchy with the partitions' netlists and
       parasitics in place, in ``func`` and ``shift``, including the link
       ports, the 512-bit buses and the shift paths between trees, at SS,
       TT and FF (``make flat-timing``). Met in both modes in run
       ``signoff_run_6``, setup at SS by +3.3 ps in ``func`` (the
       ``mesh_rsp_rd_data`` inputs) and +81.3 ps in ``shift``, and hold at
       SS, TT and FF by +17.7, +11.3 and +5.1 ps in ``func`` and by +17.7,
       +11.3 and +4.9 ps in ``shift``.
       A copy of the partition with its link-input hold cells made buffers
       must fail hold at FF and TT.
     - top, flat
     - run
   * - Skew
     - CCLK skew of at most 120 ps across the hierarchy and 60 ps within a
       partition's domain, insertion delays of at most 650 ps (CCLK, LCLK)
       and 450 ps (PCLK), each partition's south-strip register pairs within
       50 ps, and every SRAM clock pin, after its clock gate, 25 to 75 ps
       early (``make clock-skew``). Met in run ``signoff_run_6``, with
       46.8 ps of CCLK skew across the hierarchy and the SRAM clock pins
       47.5 to 72.1 ps early. A copy with one SRAM pair's branch buffer made
       a delay cell must fail the SRAM window.
     - each level, flat
     - run
   * - Hold repair by cause
     - Hold-repair cells under 7% of standard-cell area, reported by cause:
       domain crossing, SRAM pin, scan segment, port and register pairs,
       with each cause's worst hold slack at SS, TT and FF in both modes
       (``make hold-share``): 2.47% and 2.68% (run ``signoff_run_6``).
       The top's 6,059 cells divide into 37 on SRAM pins, 446 on scan
       segments, 535 on ports and 5,041 on register pairs, and none on a
       domain crossing (6,072 in run ``signoff_run_5``, and 12,928 in run
       ``signoff_run_4``, before the route stage's estimates followed the
       extraction rules).
     - each level
     - run
   * - SLVT share
     - SLVT cells at most 35% of the cells (``make slvt-share``): 5.9% in
       the partition and 11.0% at the top (run ``signoff_run_6``).
     - each level
     - run
   * - Buffer census
     - Buffers, inverters and delay cells of the final top at most 50,000,
       by class and by the stage that added them (``make buffer-census``):
       57,069, listed as open (run ``signoff_run_6``). The layouts of
       releases 1.0 and 1.1 fail it with 66,908 and 59,462, and those of
       release 1.2 with 62,356 (first run) and 55,548.
     - top
     - run, listed
   * - TT hold
     - Hold met at the typical corner in both modes, read from the flat
       run above (run ``signoff_run_6``).
     - each level
     - run
   * - Shift-path proof
     - Every register whose D pin is reached through logic from a register
       of another clock tree, or from a listed input port, is a scan flop
       whose SE pin hangs on ``scan_en`` through buffers alone, which is
       the reason behind the shift mode's hold exceptions
       (``make shift-paths``); a copy with one scan flop's SE cut from
       ``scan_en`` must fail on it. Runs in CI and in ``make signoff``.
     - each level
     - run
   * - Floorplan check
     - The placed design and the flow's settings against the floorplan and
       scan targets: utilization, keep-outs, pin sides, macro orientation,
       chains and routing layers. Runs in CI. Passes at both levels at
       placement, and both bad cases fail.
     - each level
     - run

7. SRAM clock gating
====================

Release 1.2 drives every SRAM macro clock pin through a clock gate of its
own (``qcab_sram_clk_gate``), enabled by that pin's own enable and held
open by ``scan_en``. The change was made to the RTL after the freeze, at
revision 5cf9f7e, and reviewed as rows G1 to G4 of the Quetzal-CAB Design
Review, which found no fault in function, resets or scan. The checks that
cover each row are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 36 46 10

   * - Row
     - Finding and fix
     - Check
     - Status
   * - G1
     - The wrappers' ``ICGx1`` clock gate could not drive a macro clock
       pin within the slew limits. Each gate is now ``ICGx8DC`` in a
       wrapper of its own.
     - Sign-off's electrical and clocks checks of the release 1.2 build
       (run ``signoff_run_5``). No pin is over its limit, the worst slew is
       260.6 ps at SS against 320 ps, at the clock pin of the gate
       ``u_rob.u_rob_bank0_sram2.u_clock_gate.u_icg``, and the clock slew
       at register pins is 28.9 ps at TT against 60 ps.
     - run
   * - G2
     - The gate delays each SRAM branch, which must be fed higher in the
       tree. Each SRAM branch buffer now stands at its tap and drives the
       wire to its gates, the PCLK divider is fed from the tree's root
       through a tap buffer and a relay, and the branch aims were written
       again from a routed layout with the gates.
     - The clock stage trials of run ``qcab_top_gating_1``, and
       ``make clock-skew`` on the release 1.2 build (run
       ``signoff_run_5``), with the SRAM clock pins 52.9 to 69.3 ps early after their gates
       and the PCLK registers -2.7 to +34.3 ps from the CCLK registers
       that they meet.
     - run
   * - G3
     - Every run of the testbench passes with the gates' enables tied to 1
       or their test enables tied to 0, so the bench cannot see a wrong
       connection. The clock stage now stops unless each gate's enable is
       its macro pin's own enable and its test enable is ``scan_en``.
     - The clock stage's gate-connection check, seen to stop on two
       faults planted in the routed-placement database of a trial of run
       ``qcab_top_gating_1``: the test enable of
       ``u_rob.u_rob_bank0_sram0``'s gate moved to its enable net, and its
       enable moved to bank 1's. ``make sram-gates`` with its twin
       ``make sram-gates-fault`` (section 6).
     - run
   * - G4
     - The specification gave no budget for the enables and no load or
       drive for the gates. It now gives both.
     - The Quetzal-CAB Block Specification, sections 5.1 and 9.1, and
       sign-off's timing of every gate's enable at every corner in both
       modes (run ``signoff_run_5``).
     - run

8. Sign-off and open items
==========================

CI runs the lock, design, bench, coverage and mutant checks of sign-off on
every landing, the flow at full size through detailed routing at every
level, the early sign-off checks and the floorplan check. The lock, design
and bench checks of sign-off pass at both levels. ``make signoff`` rebuilds
every level from an empty build folder, both ECO stages included, runs the
whole sign-off command on both levels and the scripts of section 6 with
the equivalence jobs and the hand-off, and prints one verdict line for
each. A check or script that fails stays in the list of open items with
its figure and cause, and no test is replaced by one that passes. Run
``signoff_run_2`` (release 1.0) passed all 13 lines with SIGNOFF PASS at
both levels. Run ``signoff_run_3`` (release 1.1) passed 12 of its 14
lines: the partition ended SIGNOFF PASS, the top SIGNOFF OPEN on its two
release 1.1 goals (standard-cell area and power) alone, and the buffer
census OPEN on its target of 50,000 repeaters.

In run ``signoff_run_4`` (the first run of release 1.2, commit 2c72444)
the top met its power goal and missed its area goal with 16,982 um2
(``runs/release_1_2.rst``, section 6). In run ``signoff_run_5`` (release
1.2, commit b75d023) the build, the partition's sign-off (SIGNOFF PASS)
and the flat timing, skew, hold repair, SLVT share, scan shift,
four-state, SRAM gate and shift-path checks passed, with both equivalence
jobs and the hand-off, and the buffer census ended OPEN at 55,548
repeaters. The top's sign-off in that run was killed by the kernel's
out-of-memory killer while a release-bar run of the top ran beside it,
and was run again on the same build (``make signoff-qcab_top``): SIGNOFF
OPEN with 28 checks passed, the power goal met at 238.6 mW against
262 mW and the goal of standard-cell area missed with 16,078 um2 against
15,900 um2, so the top's sign-off cannot end SIGNOFF PASS. The
partition's release bars passed on the same build, and the top's failed
on the area goal alone (29 checks passed).

In run ``signoff_run_6`` (release 1.3, commit 342b54a) 13 of the 15
lines passed. The partition's sign-off ended SIGNOFF PASS. The top's
ended SIGNOFF OPEN with 28 checks passed, the power goal met at 239.7 mW
against 262 mW and the goal of standard-cell area missed with 16,269 um2
against 15,900 um2, and the buffer census ended OPEN. The area goal and
the census stay in the list of open items, each with its figure and
cause. On the same build the partition's release bars passed, and the
top's failed on the area goal alone (29 checks passed).
