# ------------------------------------------------------------------
# stitch.tcl        Scan stitch stage of a level
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl

# The new chain nets and the latches
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

source $::env(FLOW_COMMON)/reports.tcl

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
