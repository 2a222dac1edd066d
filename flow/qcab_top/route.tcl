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

# Estimates on the global routes follow the extraction rules. With the
# layer values alone they read the gated clock branches of the north band
# about 55 ps later than extraction of the routed layout, and hold repair
# padded the partitions' write lines into the MBB by about 100 ps more than
# the final layout needs (runs/qcab_top_estimates_1.rst).
estimate_as_extracted $::env(PLATFORM_DIR)/rcx_patterns.rules
global_route -start_incremental
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The SRAMs' clock gates drive the 25 fF macro clock pins, and sign-off
# reads that arc up to 8.4 ps later at FF than the flow's timer does, so
# an SRAM input that the flow pads to the margin can still miss there
# (runs/qcab_top_estimates_1.rst). While timing is repaired here, the
# macros' clock pins carry 10 ps of hold uncertainty on top of the
# clock's 8 ps.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_128x64}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            lappend sram_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $sram_clock_pins] != 24} {
    error "route: expected 24 SRAM clock pins, found [llength $sram_clock_pins]"
}
set_clock_uncertainty -hold 18 $sram_clock_pins

# Setup repair pads hold as well, so the count of hold cells starts
# ahead of it.
set before [instance_names]

# Electrical repair runs only on the nets whose global routes break a
# slew, load or fanout limit, and every other net is held by dont_touch.
# Run on every net, it also buffered 21,000 to 49,000 nets that cross or
# enter the partitions and SRAMs to edges sharper than any limit asks.
set limits_broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
                         [sta::max_fanout_violation_count]}]
puts "route: $limits_broken slew, load and fanout violations on the global routes"
if {$limits_broken > 0} {
    with_output_to_variable violators {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set broken_nets {}
    foreach line [split $violators "\n"] {
        set name [lindex $line 0]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] == 1} {
            foreach net [get_nets -quiet -of_objects $pin] {
                if {![catch {get_full_name $net} net_name]} {
                    dict set broken_nets $net_name 1
                }
            }
        }
    }
    set held_nets {}
    foreach net [get_nets -hierarchical *] {
        if {![dict exists $broken_nets [get_full_name $net]]} {
            lappend held_nets $net
        }
    }
    puts "route: electrical repair on [dict size $broken_nets] nets, [llength $held_nets] held"
    set_dont_touch $held_nets
    repair_design
    unset_dont_touch $held_nets
}
# Setup repair changes a few cells at a time. By default it sizes all
# cells together before detailed routing, most of them on paths that meet:
# 10,258 instances for about 225 um2 (runs/qcab_top_estimates_1.rst).
repair_setup_few_cells

# Only the ends that miss the margin are padded, as in the clock stage.
# On estimates from the layer values alone, every end was padded to the
# full margin, because mesh outputs then missed hold at FF by 3.5 ps
# after detailed routing.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold_missed $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_clock_uncertainty -hold $sram_clock_pins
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

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
