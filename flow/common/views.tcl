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

estimate_parasitics -placement

# Every layer in use is blocked over the block, so the top routes over
# it only above the partition's top layer.
if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
