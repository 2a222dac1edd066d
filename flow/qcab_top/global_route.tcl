# ------------------------------------------------------------------
# global_route.tcl  Top global routing and congestion
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------
# Every signal layer keeps a quarter of its tracks back for the detailed
# router's pin access and vias, as the platform does. Lower values let
# the global router pack the band's buses tighter than the detailed
# router can follow, so overflow is judged at this value.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The router stops only where an edge needs more wires than it has
# tracks. Wires over the adjusted capacity are left in the log and in the
# congestion report, from which the congestion map is drawn.
global_route -congestion_report_file $::env(REPORT_DIR)/5_grt_congestion.rpt -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
set parasitics_ready 1
source $::env(FLOW_COMMON)/reports.tcl

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
