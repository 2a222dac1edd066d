# ------------------------------------------------------------------
# final.tcl         Final database, netlist, parasitics and reports
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/clock_reports.tcl
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
set output     $::env(LAYOUT_OUTPUT)

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db      $output.odb
write_def     $output.def
write_verilog $output.v

# Router's check, as signoff runs it
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antennas.rpt

# Timing on extracted wires, with the mean arrival taken again. The
# timer sees an extraction only once its SPEF is read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set ::parasitics_ready 1

source $::env(FLOW_COMMON)/reports.tcl
report_clock_trees $report_dir/final_clocks.rpt
