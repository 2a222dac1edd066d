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

The picture shows the routed top level of run `signoff_run_2` (commit
f0d88ef): the four hardened partitions along the south edge with the link
buffers in the rows beneath them, the ROB banks at the west and east ends
of the north band, and the MBB regfiles under the write-data pins.

## Targets and results

Release 1.0 is commit f0d88ef, tagged `v1.0`. `make signoff` from a
clean checkout of that commit (run `signoff_run_2`, 2 h 58 min) rebuilt
both levels with both ECO stages, and every one of its 13 lines passed:
the whole sign-off command ended SIGNOFF PASS on the partition and on the
top, with the outlines at RTL freeze as goals, and every own script,
equivalence job and the hand-off passed. `signoff/pending` is empty. The
next commit, 31ccbd5, adds that run's record (`runs/signoff.csv`) and no
input of a build step, and there the sign-off command's release bars
passed on both levels on the same build, SIGNOFF PASS with every figure
within the record (`runs/release_1_0.rst`). Later commits bring the
documents and run records to the release, and none of them changes an
input of a build step.

The table gives each target of the specification against the measured
figure, all from `signoff_run_2`. Sign-off figures are on its own
extraction, and the flat figures come from the project's own checks on
the final layouts of both levels.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed, the rest not applicable | `signoff_run_2` | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (levels, goals, DRC, LVS, clocks, gatesim and mutants among them), the rest not applicable | `signoff_run_2` | met |
| Outline, partition / top | at most 15,252 / 136,860 um2 | 113.886 x 133.92 um / 505.872 x 270.54 um | `signoff_run_2` | met |
| Setup at SS, both modes, partition | met | sign-off +19.2 ps func, +322 ps shift; the flow's timer +5.8 ps | `signoff_run_2` | met |
| Setup at SS, both modes, top | met | sign-off +5.2 ps func, +235 ps shift; the flow's timer +2.4 ps; flat timing +3.0 ps func, +82.5 ps shift | `signoff_run_2` | met |
| Hold at SS, TT, FF, both modes | met | partition sign-off +20.0 / +14.1 / +7.6 ps func, output hold +45.6 ps shift FF; top sign-off +17.5 / +11.2 / +5.5 ps func, +1.2 ps shift FF; flat +12.6 / +11.7 / +2.8 ps func, +12.6 / +10.0 / +5.7 ps shift | `signoff_run_2` | met |
| Skew within a partition domain | 60 ps | CCLK 26.5 ps, LCLK 6.6 ps flat | `signoff_run_2` | met |
| CCLK skew across the hierarchy | 120 ps | 68.5 ps flat | `signoff_run_2` | met |
| Insertion CCLK / LCLK / PCLK | 650 / 650 / 450 ps | 453.6 / 255.0 / 408.9 ps flat at SS | `signoff_run_2` | met |
| South strip against partition registers | within 50 ps, centred (about 30 ps in the first plan) | -44.3 to +31.7 ps, partition means +1.9, -0.9, +10.3 and -27.7 ps | `signoff_run_2` | met, judged |
| SRAM clock pins | 25 to 75 ps early, aimed at 50 | 29.8 to 61.3 ps early | `signoff_run_2` | met, judged |
| PCLK against its CCLK registers | within about 50 ps | -24.6 to +8.9 ps | `signoff_run_2` | met |
| Hold-repair cells, each level | under 7% of cell area, by cause | partition 2.47%, top 3.54% (`runs/hold_report_1.rst`) | `signoff_run_2` | met |
| SLVT share, partition / top | at most 35% | 5.9% / 21.3% | `signoff_run_2` | met |
| Slot rate (`bench_slot_rate_pct`) | at least 100 | 100 | `signoff_run_2` | met |
| Write latency (`bench_write_latency_cycles`) | at most 15 core cycles | 15 | `signoff_run_2` | met, no margin |
| Static IR drop, partition / top | 1.0% / 2.0% | 0.246% / 1.580%, the top fed over all its M9 pins | `signoff_run_2` | met |
| Power, partition / top | estimate | 20.89 / 279.7 mW | `signoff_run_2` | recorded |
| Cells, partition / top | planned 70,000 / 38,000 own | 38,127 synthesized, 45,544 placed / 111,606 placed (44,698 without buffers) | `signoff_run_2` | estimates replaced |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff_run_2` | met |
| Mutants | survivors answered | partition 30 of 30 caught; top draws 19 and 98 survive and are argued in the verification plan | `signoff_run_2` | met |
| Scan chains | 16, through the top and four partitions | 16 chains of 6,499 to 6,504 flops, shift simulated on the routed netlists | `signoff_run_2` | met |
| Equivalence of the last netlists | proved | both levels equivalent to the RTL | `signoff_run_2` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back (`make handoff`) | `signoff_run_2` | met |

The partition comes to about half the planned size at the largest merge
context count that the specification accepts (18), because the contexts'
data flip-flops are clock-gated and need no hold multiplexers. Nothing was
padded; the specification's size table gives the study.

## RTL freeze

The RTL is frozen at commit eb24bcd, the last change under `rtl/`. The
partition's outline, derived in the specification (section 6.1) from that
RTL at 64% utilization, is 113.886 x 133.92 um, and the die that follows
(section 6.2) is 505.872 x 270.54 um. A later RTL change needs a reason
from a report, a review finding or a failing test.

## Status

Closed in release 1.0:

- Specification, interface, integration notes and the review table
  (`doc/`), protocol models (`make model`), full-size RTL, the
  self-checking testbench with its reference model.
- Both levels built from an empty build folder by `make signoff`, with the
  threshold-voltage ECO that closes setup in the flow's own reading and the
  top's output window ECO that closes the mesh outputs in one-corner timing
  (`runs/qcab_top_window_1.rst`), SIGNOFF PASS from the whole sign-off
  command on each and every own script passing (`runs/signoff_run_2.rst`).
- The release bars on both levels (`runs/release_1_0.rst`).
- The clock branches of the top aimed from routed arrivals, which cut its
  hold cells by 30% on the same partition (`runs/qcab_top_branches_1.rst`),
  and the offsets judged by the clock check.
- The hold report by cause with the worst slack at every corner and mode
  (`runs/hold_report_1.rst`), the buffer census of the top
  (`runs/qcab_top_buffers_1.rst`), and the hand-off views with their
  read-backs.
- CI (`make ci`) on a fresh checkout, 25 checks, passed at f0d88ef and at
  4e236d5 (`ci_trial_7` and `ci_trial_8` in `runs/runs.csv`).

Open, none of them a pending item of sign-off:

- The top's IR drop is judged with its supplies fed over every M9 pin, not
  from bumps.
- Thin margins: the top's sign-off hold in shift at FF is +1.2 ps, the mesh
  outputs meet setup at SS by +3.0 ps and hold at FF by +2.8 ps when timed
  one corner a session, and the write latency equals its limit.
- The branch table took one round of routed arrivals, and `u_port3`'s
  south-strip pairs centre at -27.7 ps.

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
| `make buffer-census` | the top's buffers and inverters by the nets they drive and the stage that added them |
| `make views` | the partition's abstract and timing views for the top |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | control outputs in four states after every reset |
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
