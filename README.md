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

The picture shows the routed top level of release 1.1 (run
`signoff_run_3`, commit e250a8f): the four hardened partitions along the
south edge with the link buffers in the rows beneath them, the ROB banks
at the west and east ends of the north band, and the MBB regfiles under
the write-data pins.

## Releases

| Release | Commit | `make signoff` run | Result |
|---|---|---|---|
| 1.1 | e250a8f | `signoff_run_3` | 12 of 14 lines passed: SIGNOFF PASS at the partition, SIGNOFF OPEN at the top on its two listed release 1.1 goals, the census OPEN on its listed target, every other own script passed; release bars at 3c8b704 passed at the partition and failed at the top on the two goals alone (`runs/release_1_1.rst`) |
| 1.0 | f0d88ef | `signoff_run_2` | 13 of 13 lines passed, SIGNOFF PASS at both levels; release bars passed at 31ccbd5 (`runs/release_1_0.rst`) |

Release 1.1 keeps the outline, clocks, budgets and RTL of release 1.0 and
changes the top's placement and ECO stages to remove repeaters: the
signal wire estimate comes from M4 and M5, the ROB centre register stands
midway between the banks, timing-driven placement no longer buffers by
itself, electrical repair keeps a fifth of each limit in hand, the ECO
stage repairs the nets whose extracted wires break a limit, and the
window stage moves `u_port3`'s branch buffer to SLVT
(`runs/qcab_top_area_1.rst`, `runs/qcab_top_branches_2.rst`). The
partition's layout is byte-identical to release 1.0. Release 1.0 stays
buildable from its commit. No tag stands in the repository; each release
is named by its commit.

## Targets of release 1.1

The three targets of release 1.1 are given against release 1.0 in the
following table. Each was missed after the attempts recorded in
`runs/qcab_top_area_1.rst`, and each stands in `signoff/pending` with its
figure and cause.

| Figure (top) | Release 1.0 | Release 1.1 target | Release 1.1 | Status |
|---|---|---|---|---|
| Repeaters (`make buffer-census`) | 66,908 | at most 50,000 | 59,462 | missed, listed |
| Standard-cell area (`cell_area_um2`, sign-off) | 16,986 um2 | at most 15,900 um2 | 16,760 um2 | missed, listed |
| Power (`power_mw`, sign-off) | 279.7 mW | at most 262 mW | 280.7 mW | missed, listed |

The repeaters left are mostly ROB lines over about 200 um, hold cells and
the inverters behind registers' QN, which stay while registers keep their
names and polarity. The top's power is dominated by the sixteen SRAMs'
clock pins (89.9 mW, every cycle) and the four partitions (83.6 mW), which
no layout change reaches; gating the SRAM clocks by their enables would
save about 38 mW by the power workload's duty, an RTL and clock-plan
change that this release does not make.

## Targets and results

The table gives each target of the specification against the measured
figure of release 1.1, all from `signoff_run_3`. Sign-off figures are on
its own extraction, and the flat figures come from the project's own
checks on the final layouts of both levels.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (lock among them), the rest not applicable | `signoff_run_3` | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed (lock, levels, DRC, LVS, clocks, gatesim and mutants among them); open: goals, on the two listed release 1.1 goals alone | `signoff_run_3` | open, listed |
| Outline, partition / top | at most 15,252 / 136,860 um2 | 113.886 x 133.92 um / 505.872 x 270.54 um | `signoff_run_3` | met |
| Setup at SS, both modes, partition | met | sign-off +19.2 ps func, +322 ps shift; the flow's timer +5.8 ps | `signoff_run_3` | met |
| Setup at SS, both modes, top | met | sign-off +8.5 ps func (output setup +54.5 ps), +252 ps shift; the flow's timer +4.4 ps; flat timing +3.4 ps func, +85.6 ps shift | `signoff_run_3` | met |
| Hold at SS, TT, FF, both modes | met | partition sign-off +20.0 / +14.1 / +7.6 ps func; top sign-off +13.9 / +8.1 / +6.6 ps func, +2.8 ps shift FF, output hold +29.8 ps func FF; flat +14.8 / +8.1 / +6.3 ps func, +14.8 / +8.1 / +4.5 ps shift | `signoff_run_3` | met |
| Skew within a partition domain | 60 ps | CCLK 26.5 ps, LCLK 6.6 ps flat | `signoff_run_3` | met |
| CCLK skew across the hierarchy | 120 ps | 73.9 ps flat | `signoff_run_3` | met |
| Insertion CCLK / LCLK / PCLK | 650 / 650 / 450 ps | 448.9 / 255.0 / 414.3 ps flat at SS | `signoff_run_3` | met |
| South strip against partition registers | within 50 ps, centred (about 30 ps in the first plan) | -45.6 to +36.6 ps, partition means +14.9, -1.3, -18.7 and -22.0 ps | `signoff_run_3` | met, judged |
| SRAM clock pins | 25 to 75 ps early, aimed at 50 | 42.4 to 68.3 ps early | `signoff_run_3` | met, judged |
| PCLK against its CCLK registers | within about 50 ps | -27.1 to +5.2 ps | `signoff_run_3` | met |
| Hold-repair cells, each level | under 7% of cell area, by cause | partition 2.47%, top 4.27% | `signoff_run_3` | met |
| SLVT share, partition / top | at most 35% | 5.9% / 16.9% | `signoff_run_3` | met |
| Slot rate (`bench_slot_rate_pct`) | at least 100 | 100 | `signoff_run_3` | met |
| Write latency (`bench_write_latency_cycles`) | at most 15 core cycles | 15 | `signoff_run_3` | met, no margin |
| Static IR drop, partition / top | 1.0% / 2.0% | 0.246% / 1.578%, the top fed over all its M9 pins | `signoff_run_3` | met |
| Power, partition / top | estimate; release 1.1 goal at most 262 mW at the top | 20.89 / 280.7 mW | `signoff_run_3` | top goal missed, listed |
| Standard-cell area, top | release 1.1 goal at most 15,900 um2 | 16,760 um2 | `signoff_run_3` | missed, listed |
| Repeaters, top (`make buffer-census`) | release 1.1 target at most 50,000 | 59,462 | `signoff_run_3` | missed, listed |
| Cells, partition / top | planned 70,000 / 38,000 own | 38,127 synthesized, 45,544 placed / 104,697 placed (44,731 without buffers) | `signoff_run_3` | estimates replaced |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff_run_3` | met |
| Mutants | survivors answered | partition 30 of 30 caught; top 29 of 30 and 19 of 20 in control logic, survivors 19 and 98 argued in the verification plan | `signoff_run_3` | met |
| Scan chains | 16, through the top and four partitions | 16 chains, shift simulated on the routed netlists | `signoff_run_3` | met |
| Equivalence of the last netlists | proved | both levels equivalent to the RTL | `signoff_run_3` | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and read back (`make handoff`) | `signoff_run_3` | met |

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

Closed in release 1.1:

- The locked bench and reference model stand in the lock beside the
  limits; the project's copies equal them (`signoff lock` passes) and
  `signoff/pending` is the only pending list.
- The top's repeaters fell from 66,908 to 59,462 and its standard-cell
  area from 16,986 to 16,760 um2 with every other bar of release 1.0 kept
  (`runs/qcab_top_area_1.rst`).
- The census is judged: `make buffer-census` ends in a PASS or FAIL line
  against 50,000 repeaters, which `make signoff` reads; on release 1.0's
  layout it fails (66,908).
- The goals of `cell_area_um2` and `power_mw` stand in
  `signoff/qcab_top.toml`.
- `make handoff-margins` reads the worst slack of each port group of the
  top with the hand-off SDCs, for the integration notes.
- CI (`make ci`) on a fresh checkout with an empty HOME: 25 passed at
  e250a8f (`ci_trial_10` in `runs/runs.csv`).

Closed in release 1.0: the specification, interface and integration notes,
the review table, the protocol models, the full-size RTL, the bench with
its reference model, both levels built and signed off by `make signoff`,
the clock branch aims, the hold report by cause and the hand-off views
(`runs/release_1_0.rst`).

Open:

- The three targets of release 1.1 (repeaters, area, power), listed in
  `signoff/pending` with their figures and causes. With the two goals
  open, the top's sign-off ends SIGNOFF OPEN, not PASS, and its release
  bars cannot pass (at 3c8b704 the partition's release run passed and the top's failed on the two goals alone, 29 checks passed, `runs/release_1_1.rst`).
- The top's IR drop is judged with its supplies fed over every M9 pin, not
  from bumps.
- Thin margins: the top's sign-off hold in shift at FF is +2.8 ps, the mesh response inputs meet setup at SS by +8.5 ps and hold in shift at FF by +4.5 ps (the layout tool's reading), the mesh outputs meet setup at SS by +3.4 ps in the layout tool's one-corner reading, and the write latency equals its limit.
- `u_port3`'s south-strip pairs reach -45.6 ps against the 50 ps window,
  after a threshold-voltage swap of its branch buffer.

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
