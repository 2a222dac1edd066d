# ------------------------------------------------------------------
# scan.tcl          Scan swap stage of a level
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan_swap.tcl

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
