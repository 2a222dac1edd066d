# ------------------------------------------------------------------
# views.tcl         Abstract and timing model of a partition
# ------------------------------------------------------------------

# One corner a session: with several loaded, the model of the fast
# corner takes the slow clock-to-output and hides hold at the top. The
# SDC has no driving cells, whose delay would count into every arc.
source $::env(FLOW_COMMON)/setup.tcl

set views  $::env(VIEW_DIR)
set corner $::env(CORNERS)
file mkdir $views

# A routed partition is timed on extracted wires behind its clock tree,
# with the port delays taken again from the mean arrival. A placed one
# has ideal clocks and placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_views $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# Every layer in use is blocked over the block, so the top routes over
# it only above the partition's top layer.
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
