# Quetzal-CAB

Quetzal-CAB is the packed-beat repacker and reorder bridge between one x16
coherent link of a server processor and the processor's mesh, built in ASAP7
for a core clock of 1.35 GHz. Four copies of the hardened port partition
`qcab_port` exchange 128-bit slots with the link layer over credits, merge
write data into 64-byte lines and issue each port's requests in stream order.
The top level `qcab_top` holds the 256-tag ordering table, the 512-line
reorder buffer in eight 256x128 SRAMs, the 128-line mesh-bound buffer in
eight 128x64 two-port SRAMs, the crossbar to the mesh's 512-bit channels and
the AXI4-Lite register port.

![Routed top level](runs/qcab_top_final.png)

The picture shows the routed top level of release 1.3 (run
`signoff_run_6`, commit 342b54a): the four hardened partitions along the
south edge with the link buffers in the rows beneath them, the ROB banks
at the west and east ends of the north band, and the MBB regfiles under
the write-data pins.

## Releases

| Release | Commit | `make signoff` run | Result |
|---|---|---|---|
| 1.3 | 342b54a | `signoff_run_6` | make signoff at 342b54a, in one run: 13 of 15 lines, build, partition SIGNOFF PASS and every own script passed, the top SIGNOFF OPEN on its listed area goal alone (28 checks passed, power goal met) and the census OPEN on its listed target; release bars on the same build: partition SIGNOFF PASS, top SIGNOFF FAIL on the area goal alone (29 checks passed, record among them) (`runs/release_1_3.rst`) |
| 1.2 | b75d023 | `signoff_run_5` | make signoff at b75d023: build, partition SIGNOFF PASS and every own script passed, census OPEN on its listed target; the top's sign-off was killed by the out-of-memory killer beside a release-bar run and, run again alone on the same build, ended SIGNOFF OPEN on its listed area goal alone (28 checks passed, power goal met); release bars on the same build: partition SIGNOFF PASS, top SIGNOFF FAIL on the area goal alone (`runs/release_1_2.rst`) |
| 1.2, first run | be392e1 | `signoff_run_4` | make signoff at 2c72444: 12 of 15 lines, the partition failing to build its bench (its design file lacked the new gate wrapper) and the top failing on that and a stale pending row; the sign-off command again on the same build gave SIGNOFF PASS at the partition (781e73e) and SIGNOFF OPEN at the top (be392e1) on its listed area goal alone, 28 checks passed, power goal met; every own script passed, the census OPEN on its listed target; release bars not yet run (`runs/release_1_2.rst`) |
| 1.1 | e250a8f | `signoff_run_3` | 12 of 14 lines passed: SIGNOFF PASS at the partition, SIGNOFF OPEN at the top on its two listed release 1.1 goals, the census OPEN on its listed target, every other own script passed; release bars at 3c8b704 passed at the partition and failed at the top on the two goals alone (`runs/release_1_1.rst`) |
| 1.0 | f0d88ef | `signoff_run_2` | 13 of 13 lines passed, SIGNOFF PASS at both levels; release bars passed at 31ccbd5 (`runs/release_1_0.rst`) |

Release 1.3 mends a two-line READ whose link tag was reused in the cycle
after its response word while its second line still waited in the ROB:
the request arbiter now holds a port's head request while the port's
stream head is a two-line read of the same tag with its second line
still to schedule (block specification, section 5.2). It is an RTL change
after freeze (commit 7016c49, review rows T1 and T2), and the tag-reuse
bench `tb/qcab_tb_reuse.sv`, whose three runs fail before it, passes
with it (`runs/qcab_top_taghold_1.rst`). The documents give the shortest
`cclk_rst_n` pulse as 4 PCLK cycles and 4 cycles of every running link
clock, and the reset and start-up edges of the outputs, the AXI port and
the mesh credits; the reset-crossing waivers of both levels name the
pulse rule. The floorplan, scripts and partition layout are release
1.2's; the top's layout with the hold came out with 1,521 more repeaters
and 191 um2 more area, both listed misses widened. No ECO script or metal
patch belongs to an earlier layout: the ECO stage is part of the flow.

Release 1.2 gates every SRAM macro clock pin by its own enable, an RTL
change after freeze that the review rows G1 to G4 cover, and feeds the
gates from clock branches whose buffers stand at their taps on the tree
(`runs/qcab_top_gating_1.rst`). That takes the top's power under its
goal. The north band was studied for an arrangement that shortens the
ROB's lines (`runs/qcab_top_band_1.rst`), and the chosen one, the banks
interleaved by quarter in one row, was laid out three ways; none routed
as well as the banks at the ends (`runs/qcab_top_band_2.rst`), so the
floorplan of release 1.1 stays. The outline, clocks, budgets and pins are
those of release 1.0, and the partition's layout is byte-identical to
it. The top's route stage now estimates its global routes as extraction
would, pads only the ends that miss, and sizes in steps of a few cells
(`runs/qcab_top_estimates_1.rst`), which took 6,856 hold cells and 904 um2 out of the top against the first run of release 1.2
(`signoff_run_4`, commit 2c72444). Releases 1.0 and 1.1 stay buildable
from their commits. No tag stands in the repository; each release is
named by its commit.

## Targets of release 1.2 and 1.3

The targets of releases 1.2 and 1.3, those of release 1.1 carried over,
are given against the earlier releases in the following table. The misses
stand in `signoff/pending` with their figures and causes.

| Figure (top) | Release 1.0 | Release 1.1 | Target | Release 1.2 | Release 1.3 | Status |
|---|---|---|---|---|---|---|
| Repeaters (`make buffer-census`) | 66,908 | 59,462 | at most 50,000 | 55,548 | 57,069 | missed, listed |
| Standard-cell area (`cell_area_um2`, sign-off) | 16,986 um2 | 16,760 um2 | at most 15,900 um2 | 16,078 um2 | 16,269 um2 | missed, listed |
| Power (`power_mw`, sign-off) | 279.7 mW | 280.7 mW | at most 262 mW | 238.6 mW | 239.7 mW | met |

The SRAM clock gates of release 1.2 cut the macros' power from 89.9 to
52.9 mW. The repeaters and area stay missed after the three layouts of
the interleaved ROB row, each of which saved about 6,000 repeaters at
placement and failed global routing or setup. In the first run of
release 1.2 they rose against release 1.1, because the route stage
padded the partitions' write lines into the MBB's port registers with
chains of three to five delay cells that sign-off's fast-corner timing
showed 80 to 118 ps clear. The cause was its estimates on global routes,
made from the layer values alone, which read the gated clock branches of
the north band about 55 ps late; with the extraction rules read, missed
ends alone padded and setup repair in steps of a few cells, hold cells
went from 12,928 to 6,072 (`runs/qcab_top_estimates_1.rst`). In release
1.3, global placement of the netlist with the tag hold left 477 more
long wires for placement's repair, whose buffers on the partitions' nets
rose by 1,900 (`runs/qcab_top_taghold_1.rst`).

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.3, all from `signoff_run_6`. Sign-off figures are on
its own extraction, and the flat figures come from the project's own
checks on the final layouts of both levels.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (lock among them), the rest not applicable | `signoff_run_6` | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed (lock, levels, DRC, LVS, clocks, power, gatesim and mutants among them); open: goals, on the listed area goal alone | `signoff_run_6` | open, listed |
| Outline, partition / top | at most 15,252 / 136,860 um2 | 113.886 x 133.92 um / 505.872 x 270.54 um | `signoff_run_6` | met |
| Setup at SS, both modes, partition | met | sign-off +19.2 ps func, +322.3 ps shift | `signoff_run_6` | met |
| Setup at SS, both modes, top | met | sign-off +5.8 ps func (output setup +43.4 ps), +121.9 ps shift; flat timing +3.3 ps func, +81.3 ps shift | `signoff_run_6` | met |
| Hold at SS, TT, FF, both modes | met | partition sign-off +20.0 / +14.1 / +7.6 ps; top sign-off +17.9 / +10.6 / +5.5 ps func, +0.8 ps shift FF (input `axi_awvalid`), output hold +27.4 ps func FF; flat +17.7 / +11.3 / +5.1 ps func, +17.7 / +11.3 / +4.9 ps shift | `signoff_run_6` | met |
| Skew within a partition domain | 60 ps | CCLK 26.5 ps, LCLK 6.6 ps flat | `signoff_run_6` | met |
| CCLK skew across the hierarchy | 120 ps | 46.8 ps flat | `signoff_run_6` | met |
| Insertion CCLK / LCLK / PCLK | 650 / 650 / 450 ps | 439.1 / 255.1 / 415.6 ps flat at SS | `signoff_run_6` | met |
| South strip against partition registers | within 50 ps, centred (about 30 ps in the first plan) | -37.9 to +6.2 ps | `signoff_run_6` | met, judged |
| SRAM clock pins, through their gates | 25 to 75 ps early, aimed at 50 | 47.5 to 72.1 ps early | `signoff_run_6` | met, judged |
| PCLK against its CCLK registers | within about 50 ps | -4.8 to +17.1 ps | `signoff_run_6` | met |
| Hold-repair cells, each level | under 7% of cell area, by cause | partition 2.47%, top 2.68% | `signoff_run_6` | met |
| SLVT share, partition / top | at most 35% | 5.9% / 11.0% | `signoff_run_6` | met |
| Slot rate (`bench_slot_rate_pct`) | at least 100 | 100 | `signoff_run_6` | met |
| Write latency (`bench_write_latency_cycles`) | at most 15 core cycles | 15 | `signoff_run_6` | met, no margin |
| Tag reuse after a response word | never the earlier request's data, no stall | the three runs of `qcab_tb_reuse` pass in `make bench` (they fail at 87faafd, before the tag hold) | `make bench` at 7016c49 | met; not in sign-off's bench check (pending, 'tool:') |
| Static IR drop, partition / top | 1.0% / 2.0% | 0.246% / 1.031% (worst rail), the top fed over all its M9 pins | `signoff_run_6` | met |
| Power, partition / top | estimate; goal at most 262 mW at the top | 20.89 / 239.7 mW | `signoff_run_6` | met |
| Standard-cell area, top | goal at most 15,900 um2 | 16,269 um2 | `signoff_run_6` | missed, listed |
| Repeaters, top (`make buffer-census`) | target at most 50,000 | 57,069 | `signoff_run_6` | missed, listed |
| Cells, partition / top | planned 70,000 / 38,000 own | 38,127 synthesized, 45,550 placed / 102,353 placed | `signoff_run_6` | estimates replaced |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff_run_6` | met |
| Mutants | survivors answered | partition 30 of 30 caught; top 29 of 30 and 19 of 20 in control logic, survivors 19 and 98 argued in the verification plan, none drawn in the tag hold | `signoff_run_6` | met |
| SRAM clock gates against their enables and `scan_en` | every macro clock edge | `make sram-gates` passed | `signoff_run_6` | met |
| Scan chains | 16, through the top and four partitions | 16 chains, shift simulated on the routed netlists | `signoff_run_6` | met |
| Equivalence of the last netlists | proved | both levels equivalent to the RTL | `signoff_run_6` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back (`make handoff`) | `signoff_run_6` | met |

The partition comes to about half the planned size at the largest merge
context count that the specification accepts (18), because the contexts'
data flip-flops are clock-gated and need no hold multiplexers. Nothing was
padded; the specification's size table gives the study.

## RTL freeze

The RTL was frozen at commit eb24bcd, frozen again at 5cf9f7e, which
adds the SRAM clock gates (review rows G1 to G4), and again at 7016c49,
which adds the tag hold at the request arbiter (review rows T1 and T2).
The partition's RTL is unchanged since the first freeze. The partition's outline, derived in the
specification (section 6.1) from that RTL at 64% utilization, is
113.886 x 133.92 um, and the die that follows (section 6.2) is
505.872 x 270.54 um. A later RTL change needs a reason from a report, a
review finding or a failing test.

## Status

Closed in release 1.3:

- A two-line READ whose tag is reused in the cycle after its response
  word: the request arbiter holds the reused tag's request until the
  earlier read's second line is scheduled (commit 7016c49, block
  specification section 5.2), for READ and WRITE reuse on every port,
  with no stage added to any path; slot rate 100 and write latency 15
  kept. The review (rows T1 and T2) found no fault in the change and
  one in the first draft of the bench's cover, mended before it landed.
- The tag-reuse bench `tb/qcab_tb_reuse.sv`, beside the locked bench
  files: `make bench` runs its three runs, which fail at 87faafd and pass
  at 7016c49, and sign-off's coverage and mutant checks run them as an
  extra bench (`runs/qcab_top_taghold_1.rst`).
- The documents: the shortest `cclk_rst_n` pulse (4 PCLK cycles and 4
  cycles of every running link clock), the edge at which the control
  outputs reach their reset values, the AXI port's first access and
  its reset after a CCLK reset, the first mesh response credit, the
  rounding of `slot_rate_pct`, the end of a flush, the dropped-slot count
  through a reset and the `csr_outstanding` count-down (interface
  specification, sections 3.9, 3.10, 4.4, 5.3, 6, 6.1, 8.2 and 9; block
  specification, section 2.5; integration notes, section 5). The
  reset-crossing waivers of both levels name the pulse rule.
- The release run: `make signoff SIGNOFF_RECORD=1` from a clean clone of
  342b54a in one run, and the release bars on the same build
  (`runs/release_1_3.rst`); the port margins of the integration notes
  (`make handoff-margins`) from that build.

Closed in release 1.2:

- The top's power: the SRAM clock gates take it to 238.6 mW against the
  goal of 262 mW (`runs/qcab_top_gating_1.rst`), with every bar of
  release 1.0 kept.
- The gates' review (rows G1 to G4 of the review table): the kit's largest
  gate drives each macro clock pin, each SRAM branch buffer stands at its
  tap, the PCLK divider is fed from the root through a relay, the branch
  aims were written again from a routed layout with the gates, the clock
  stage stops unless each gate takes its own enable and `scan_en`, and
  `make sram-gates` checks every macro clock edge in simulation.
- The study of the north band's arrangement and three layouts of the one
  it chose (`runs/qcab_top_band_1.rst`, `runs/qcab_top_band_2.rst`).
- `make signoff` prints the sign-off command's own verdict for each level
  (OPEN for SIGNOFF OPEN, still not counted as passed), stops at once
  when less than 40 GB are free under the build folder, and the pending
  rows name the run and commit of their figures.
- The release run: `make signoff SIGNOFF_RECORD=1` from a clean clone of
  b75d023 and the release bars on the same build (`runs/release_1_2.rst`),
  with the top's sign-off run a second time on that build after the
  out-of-memory killer ended the first.
- The top's hold cells of releases 1.0 and 1.1 by cause and unit
  (`runs/hold_report_2.rst`).
- The route stage's excess hold padding, traced to its estimates on
  global routes: with the extraction rules read, only missed ends padded,
  10 ps of hold allowance on the SRAM clock pins while it repairs (sign-off
  reads the SRAM clock gates' arc up to 8.4 ps later than the flow), and
  setup repair in steps of a few cells at the clock and route stages, the
  top's hold cells fell from 12,928 to 6,072, its repeaters from 62,356 to
  55,548 and its area by 904 um2 (`runs/qcab_top_estimates_1.rst`).

Closed in release 1.1: the bench and reference model in the lock, the
census judged against 50,000 repeaters, the goals in
`signoff/qcab_top.toml` and `make handoff-margins`
(`runs/release_1_1.rst`). Closed in release 1.0: the specification,
interface and integration notes, the review table, the protocol models,
the full-size RTL, the bench with its reference model, both levels built
and signed off by `make signoff`, the clock branch aims, the hold report
by cause and the hand-off views (`runs/release_1_0.rst`).

Open:

- The repeaters (57,069 against 50,000) and the top's standard-cell area
  (16,269 um2 against 15,900 um2), listed in `signoff/pending` after the
  attempts of releases 1.1 and 1.2; both rose against release 1.2
  (55,548 and 16,078 um2) with the layout of the tag hold, whose netlist
  global placement put with 1,521 more repeaters, and no attempt was
  made to take them back. With the area goal open the top's sign-off
  ends SIGNOFF OPEN, not PASS, and its release bars fail (partition
  SIGNOFF PASS, top SIGNOFF FAIL on the area goal alone, 29 checks passed).
- Sign-off's bench check does not run the tag-reuse bench: it runs
  design.json's bench alone, one top of at most twelve runs, which the
  locked bench fills. `make bench` stands in, listed in `signoff/pending`
  with a 'tool:' reason. The protocol models do not model the tag hold
  and were not run again. At 16 data-slot credits the bench's all-port
  runs reach the case in some draws only (9 of seeds 1 to 24), and the
  WRITEs that reuse a held tag are not counted.
- The top's IR drop is judged with its supplies fed over every M9 pin, not
  from bumps.
- Thin margins: sign-off meets hold in scan shift at FF by +0.8 ps, on
  the input `axi_awvalid` into `u_csr.address_held` (+4.5 ps in release
  1.2), and in `func` at FF by +5.5 ps; flat timing meets setup at SS by
  +3.3 ps and hold at FF by +4.9 ps in shift, and the write latency
  equals its limit. The SRAM allowance of the route stage is 10 ps for an
  arc measured 8.4 ps apart on one layout.
- No CI trial ran from a clean clone before the landing; the landing's
  own CI run is the first of these commits.

The figures above come from the runs named in the table; `runs/runs.csv`
lists every run with its stage, slack, hold, overflow, DRC count, area and
cells.

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD, Verilator, the
ASAP7 platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`),
and the synthesis, layout, simulation and equivalence tools named in
`tools/tools.mk`; `tools/README.rst` gives their versions and which tool runs
each step. `make model` needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make signoff` | both levels from an empty build folder, the whole sign-off command on each, the own scripts, the shift-path proof, equivalence and the hand-off; one verdict line each (`SIGNOFF_RECORD=1` refreshes `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars in a run of its own) |
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutants at both levels, the flow at full size through detailed routing and GDS at both levels, the early sign-off checks of each stitched layout, the floorplan check, the flow gates, the equivalence jobs, the own checks and their bad cases, the bench in the simulator, the four-state and scan shift simulations, the shift-path proof and the hand-off; ends with `N passed, N failed` |
| `make port`, `make top` | one level from synthesis to its routed GDS: floorplan, power grid, scan swap, placement, scan stitching, clock tree, routing, the ECO stages and the final step |
| `make handoff` | the hand-off views of both levels with the hold and flat timing reports and a manifest, each view read back |
| `make buffer-census` | the top's buffers and inverters by the nets they drive and the stage that added them, judged against at most 50,000 |
| `make handoff-margins` | the worst setup and hold slack of each port group of the top, by mode at SS and FF |
| `make views` | the partition's abstract and timing views for the top |
| `make bench` | the twelve runs of the testbench and the three of the tag-reuse bench in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | control outputs in four states after every reset |
| `make sram-gates` | every SRAM macro clock edge against its enable and `scan_en`, with a twin on planted faults |
| `make scan-shift` | a shift through every chain of both routed levels |
| `make shift-paths` | the proof that scan shift samples no functional D path |
| `make flat-timing`, `make clock-skew`, `make hold-share`, `make slvt-share` | the own checks of the final layouts, each with a `-fault` twin |
| `make gate`, `make equiv` | the flow gates of both routed levels, and the equivalence of their final netlists with the RTL |

The test command is `make ci` (`.ci/run` calls it on a fresh checkout).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: units, clocks, resets, memories, floorplan, clock trees, scan, budgets and targets |
| `doc/interface.rst` | every port and register, slot and header formats, credits and ordering rules |
| `doc/integration.rst` | integration notes |
| `doc/design_review.rst` | the review findings and the run that covers each |
| `doc/verification.rst` | the verification plan and its status |
| `runs/` | the table of runs and a record of each run that decided something |
