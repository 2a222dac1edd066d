# ------------------------------------------------------------------
# place.tcl         Port partition placement and placed timing
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl

# Global placement
# The target density sits a little above the utilization after the scan
# swap, so the placer spreads cells evenly and leaves room for the tree.
global_placement -timing_driven -density 0.74

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
improve_placement
check_placement

source $::env(FLOW_COMMON)/reports.tcl

# Static drop of each rail, fed on the M6 pins, at the default activity
file delete $::env(REPORT_DIR)/4_place_ir.rpt
foreach net {VDD VSS} {
    tee -quiet -append -file $::env(REPORT_DIR)/4_place_ir.rpt \
        [list analyze_power_grid -net $net -source_type STRAPS]
}

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
