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

![Placed top level](runs/ci_trial_1_top_place.png)

The picture shows the placed top level of run `ci_trial_1` (commit
1303d1e): the four partitions along the south edge, the ROB banks at the
west and east ends of the north band, and the MBB regfiles under the
write-data pins.

## Targets and results

The design is not signed off. The table gives each target of the
specification against the latest measured figure, with the run and commit
that made it. Placement figures are at the slow corner with ideal clocks and
placement parasitics, so they stand in for sign-off only as estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | partition: the whole command passes every finished check (DRC, LVS, equivalence, gate-level simulation, clocks included) but slack (one item) and crossings (two items); top: lock, design, bench, coverage and mutants pass, layout checks not run | `qcab_port_signoff_1`, ae9b3c2; `ci_trial_2`, ae9b3c2 | open |
| Setup, partition CCLK / LCLK | met at SS | +4.7 / +177.9 ps routed, extracted wires; sign-off setup met | `qcab_port_route_1`, 383fe8f | met (subset of sign-off) |
| Setup, top CCLK / PCLK / LCLK | met at SS | -46.2 / +82.9 / +130.9 ps routed, extracted wires (58 CCLK endpoints fail); +12.8 / +105.5 / +115.4 ps at placement | `qcab_top_route_2`, 173150f; `ci_trial_1`, 1303d1e | open |
| Hold at SS, TT, FF, both modes | met | partition func +18.7 ps SS, +2.7 ps FF; shift FF -0.45 ps on five link outputs; top +5.5 ps at FF in the flow's report; TT not measured | `qcab_port_route_1`, 383fe8f; `qcab_top_route_2`, 173150f | open |
| Skew, partition domain / CCLK across levels | 60 / 120 ps | partition CCLK 62.7 ps earliest to latest with 5% derates (about 40 ps without), LCLK 38.7 ps; across levels about 80 ps on placement estimates | `qcab_port_route_1`, `qcab_top_route_1`, 383fe8f | open |
| Insertion delay CCLK, LCLK / PCLK | 650 / 450 ps | partition CCLK 230 ps, LCLK 154 ps at SS; top PCLK 463 to 478 ps on placement estimates | `qcab_port_route_1`, `qcab_top_route_1`, 383fe8f | PCLK open |
| Hold-repair cells, each level | under 7% of cell area | partition 2.40% (ports 1.57%, scan 0.36%, crossings 0%); top 2.47% at its clock stage and 0.46% more after routing (ports 0.64%, SRAM pins 0%) | `qcab_port_route_1`, 383fe8f; `qcab_top_route_2`, 173150f | met by the flow's report |
| SLVT share, partition / top | at most 35% | 7.0% routed / 20.8% routed | `qcab_port_route_1`, `qcab_top_route_2` | met by the flow's report |
| Slot rate (`bench_slot_rate_pct`) | at least 100 | 100.0 | bench `test=workload`, 48a25f2 | met |
| Write latency (`bench_write_latency_cycles`) | at most 15 core cycles | 15 | bench `test=latency`, 48a25f2 | met, no margin |
| Static IR drop, partition / top | 1.0% / 2.0% | 0.48% / 0.98% (VDD), estimates with default activity | `qcab_port_place_8`, `qcab_top_pdn_1` | met as estimate |
| Partition utilization at the floorplan | 64% | 64% with flops at scan size, 66% placed | `ci_trial_1`, 1303d1e | met |
| Cells, partition / top's own logic | planned 70,000 / 38,000 | 38,127 / 62,185 synthesized | `ci_trial_1`, 1303d1e | estimates replaced |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off coverage, 48a25f2 | met |
| Mutants caught, all / control | 85% / 70% | top 96.7% / 95%; partition 96.7% / 100% | sign-off mutants, d00e022 | met |

The partition comes to about half the planned size at the largest merge
context count that the specification accepts (18), because the contexts'
data flip-flops are clock-gated and need no hold multiplexers. Nothing was
padded; the specification's size table gives the study.

## Status

Closed:

- Specification, interface, integration notes and the review table
  (`doc/`), with findings R1 to R16, cases C1 to C4 and the protocol
  model's finding M1, each with its cover.
- Both protocol models pass `make model`, the pipeline model at two and
  three tags (`model/README.rst`).
- Full-size RTL of every unit, the self-checking testbench with its
  reference model, twelve runs passing in Verilator and in the simulator;
  sign-off's lock, design, bench, coverage and mutants checks pass at both
  levels.
- Constraints by level and mode, synthesis, floorplan, power grid, scan
  swap and placement of both levels, meeting the placement targets.
- The partition is stitched (16 segments, 21 lockup latches), clocked and
  routed on M2 to M6 with no overflow and no router violation; on
  extracted wires CCLK slack is +4.7 ps and hold +3.7 ps at FF
  (`runs/qcab_port_route_1.rst`). The top is clocked and routed to M7
  with no router violation (`runs/qcab_top_route_2.rst`); both levels
  reach GDS in CI.

Open (each stands in `signoff/pending`):

- No level is signed off. The whole sign-off command on the partition
  (`runs/qcab_port_signoff_1.rst`) misses shift-mode output hold at FF by
  0.45 ps on five link outputs, and its crossings check finds a scan
  segment that ends on a synchronizer's first stage and a crossing entry
  for `scan_in` that takes nothing. The top's layout checks have not run.
- The top routes on M2 to M7 with no router violation and its GDS is
  merged with the partitions', but it misses setup on extracted wires by
  46.2 ps on 58 CCLK endpoints: scan hops between partitions timed through
  the end-of-chain lockup latches, and the path to the ROB's bank-1 write
  data (`runs/qcab_top_route_2.rst`). PCLK insertion is 463 to 478 ps on
  placement estimates against 450 ps.
- The top's scan segments, and the flat timing, skew, TT hold and SLVT
  scripts, are not in place yet. The scan shift simulation covers the
  partition's 16 chains (`make scan-shift`), and the four-state simulation
  of the control outputs passes (`make four-state`); both run in CI.
- RTL freeze is not declared.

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
| `make ci` | the landing checks: sign-off's lock, design, bench, coverage and mutants at both levels, the flow at full size as far as it goes, the early sign-off checks of each placed layout, the floorplan check, the bench in the simulator, the four-state and scan shift simulations; ends with `N passed, N failed` |
| `make port`, `make top` | one level from synthesis to its routed GDS: floorplan, power grid, scan swap, placement, scan stitching (partition), clock tree and routing |
| `make views` | the partition's abstract and timing views for the top |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make check-floorplan` | the floorplan and scan targets of both placed levels |
| `make four-state` | control outputs in four states after every reset |
| `make scan-shift` | a shift through every chain of the routed partition |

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
