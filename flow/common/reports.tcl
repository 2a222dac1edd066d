# ------------------------------------------------------------------
# reports.tcl       Timing and size reports of a placed stage
# ------------------------------------------------------------------

set stage      $::env(LAYOUT_STAGE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Placement estimates, unless the stage has routes or extracted parasitics
if {![info exists ::parasitics_ready]} {
    estimate_parasitics -placement
}

# Paths by clock
tee -quiet -file $report_dir/${stage}_timing.rpt {
    report_checks -path_delay max -group_path_count 20 \
        -fields {slew capacitance fanout} -digits 1
}
tee -quiet -file $report_dir/${stage}_hold.rpt {
    report_checks -path_delay min -group_path_count 5 -digits 1
}

# Worst and total negative slack by path group
# The groups are the SDC's clocks by capture, then those of path delay
# exceptions, clock gate enables and asynchronous controls.
set groups {}
foreach group [sta::path_group_names] {
    if {$group ne "unconstrained"} {
        lappend groups $group
    }
}

set summary [open $report_dir/${stage}_summary.rpt w]
puts $summary [format "%-14s %10s %12s %10s %10s" group wns_ps tns_ps failing hold_ps]
foreach group $groups {
    set wns ""
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -path_group [list $group] \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set hold ""
    foreach end [find_timing_paths -path_delay min -path_group [list $group] \
                     -group_path_count 1 -endpoint_path_count 1] {
        set hold [get_property $end slack]
    }
    if {$wns eq ""} {
        continue
    }
    puts $summary [format "%-14s %10.1f %12.1f %10d %10s" [string map {" " _} $group] $wns $tns $failing \
        [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}

# Totals
with_output_to_variable worst {report_worst_slack -max -digits 1}
with_output_to_variable total {report_tns -max -digits 1}
with_output_to_variable hold  {report_worst_slack -min -digits 1}
with_output_to_variable area  {report_design_area}
puts $summary ""
puts $summary [string trim $worst]
puts $summary [string trim $total]
puts $summary "hold [string trim $hold]"
if {[llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
            puts $summary [format "%s worst slack %s %.1f" $corner $delay [get_property $path slack]]
        }
    }
}
puts $summary [string trim $area]

# Cells, with and without buffers and inverters, and by threshold voltage
set block [ord::get_db_block]
set cells    0
set buffers  0
set physical 0
array set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        incr physical
        continue
    }
    incr cells
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        incr buffers
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        incr vt($flavour)
    }
}
puts $summary "cells $cells buffers $buffers without_buffers [expr {$cells - $buffers}] taps_and_physical $physical"
puts $summary [format "lvt %.1f%% rvt %.1f%% slvt %.1f%%" \
    {*}[lmap flavour {L R SL} {expr {100.0 * $vt($flavour) / max(1, $cells)}}]]
close $summary

puts [read [open $report_dir/${stage}_summary.rpt]]
