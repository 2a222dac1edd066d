# ------------------------------------------------------------------
# route.tcl         Top global and detailed routing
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
# The same reserve as at the global-route stage. Overflow that the tree
# and its repairs add is left to the detailed router, whose violations
# are the measure here.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $report_dir/${stage}_congestion.rpt -allow_congestion -verbose

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup

set before [instance_names]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
# Decap and fill
# ------------------------------------------------------------------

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

# The database is written ahead of extraction, which stops on shorts.
write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def

# ------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------

# The timer uses an extraction only once its SPEF is read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LAYOUT_OUTPUT).spef
read_spef $::env(LAYOUT_OUTPUT).spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set ::parasitics_ready 1
source $::env(FLOW_COMMON)/reports.tcl
