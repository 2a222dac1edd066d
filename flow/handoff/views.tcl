# ------------------------------------------------------------------
# views.tcl         Abstract and timing model of a level, one corner
# ------------------------------------------------------------------

# One corner a session, as for the partition's views: with several
# loaded, the fast model takes the slow clock to output. The SDC is a
# copy without driving cells.
source $::env(FLOW_COMMON)/setup.tcl

set design $::env(DESIGN)
set corner $::env(CORNERS)

# The platform has one set of extraction rules, so the final extraction
# serves every corner.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Abstracts for the layer cut: every layer in use blocked over the die,
# and the shapes themselves
if {$::env(VIEW_ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)_blocked.lef
    write_abstract_lef $::env(VIEW_ABSTRACT)_shapes.lef
}

write_timing_model -library_name ${design}_$corner $::env(VIEW_LIB)
