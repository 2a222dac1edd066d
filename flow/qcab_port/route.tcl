# ------------------------------------------------------------------
# route.tcl         Port partition global and detailed routing
# ------------------------------------------------------------------

# Port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/hold_causes.tcl
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
set stage      $::env(LAYOUT_STAGE)

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M2 and M3 carry the cells' pin access and the 1,190 north-edge pins, so
# they keep more room in hand than the upper layers.
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M6 0.20

global_route -congestion_report_file $report_dir/${stage}_congestion.rpt -verbose

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

# The mean arrival is taken again with the routes' parasitics.
global_route -start_incremental
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Setup repair pads hold as well, so the count of hold cells starts
# ahead of it.
set before [instance_names]
repair_design
repair_timing -setup

# Ends that meet the margin get no more padding. Left to itself, the
# repair also padded ends that met it, with about a thousand cells, and
# the link inputs, padded already for the 150 ps of LCLK insertion at FF,
# lost up to 80 ps of setup slack at SS to it.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold_missed $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_hold_causes $before $report_dir/${stage}_hold_causes.rpt

detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion_repaired.rpt

# Reports of the global routes, under a name of their own
estimate_parasitics -global_routing
set ::parasitics_ready 1
set route_stage $stage
set ::env(LAYOUT_STAGE) ${route_stage}_global
source $::env(FLOW_COMMON)/reports.tcl
set ::env(LAYOUT_STAGE) $route_stage
set stage $route_stage

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing. Any finding is mended with metal bridges, because the
# kit has no diode cell.
set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# ------------------------------------------------------------------
# Decap and fill
# ------------------------------------------------------------------

# Cells are placed before detailed routing, so the router sees their
# metal. Decap cells take every gap that they fit, fillers the rest. Each
# gap takes the threshold voltage of its neighbours, so every flavour is
# offered.
set fill_cells {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {L R SL} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

# ------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------

# The extracted clock arrivals differ from the estimates, mostly at the
# port registers, so hold is repaired again, with routing and extraction
# after each round. The delay cells are free for it as before, and ends
# that meet the margin again get none.
set before [instance_names]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold_routed $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules $report_dir/${stage}_drc.rpt
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_hold_causes $before $report_dir/${stage}_routed_hold_causes.rpt

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
