# ------------------------------------------------------------------
# hold_causes.tcl   Hold repair cells by cause
# ------------------------------------------------------------------

# Names of the instances that stand now, for the count after a repair
proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Sinks that a new cell serves, through other new cells
proc hold_sinks {inst added} {
    set sinks {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending]} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$cell getName]]} {
            continue
        }
        dict set seen [$cell getName] 1
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                lappend sinks [list port [$bterm getName]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[dict exists $added [$load getName]]} {
                    lappend pending $load
                } else {
                    lappend sinks [list pin "[$load getName]/[[$iterm getMTerm] getName]" \
                                       [[$load getMaster] getName]]
                }
            }
        }
    }
    return $sinks
}

# Cause of the padding in front of one sink. At the top, a partition's
# pins stand for registers of the partition, so a path that ends or starts
# there crosses the partition boundary, unless it comes from a port or is
# a scan hop.
proc hold_cause {sink} {
    if {[lindex $sink 0] eq "port"} {
        return port
    }
    lassign $sink kind name master
    if {[string match */SI $name] || [string match DLL* $master] || [string match */scan_in* $name]} {
        return "scan segment"
    }
    if {[regexp {^fake(ram|regfile)} $master]} {
        return "SRAM pin"
    }
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] \
                          -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return [expr {$master eq "qcab_port" ? "domain crossing" : "register pair"}]
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        return port
    }
    if {$master eq "qcab_port" || [get_property [get_cells -of_objects $start] ref_name] eq "qcab_port"} {
        return "domain crossing"
    }
    set from [get_property $path startpoint_clock]
    set to   [get_property $path endpoint_clock]
    if {$from ne "" && $to ne "" && [get_name $from] ne [get_name $to]} {
        return "domain crossing"
    }
    return "register pair"
}

# Table of the hold cells added since the snapshot, by cause, as shares
# of the standard-cell area. The repair names each cell it adds holdN, and
# setup repair adds such cells too, so the snapshot may stand ahead of it.
proc report_hold_causes {before file {sinks_file ""}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set causes {"domain crossing" "SRAM pin" "scan segment" "port" "register pair"}
    foreach cause $causes {
        dict set cells $cause 0
        dict set areas $cause 0.0
    }

    set cell_area 0.0
    set added [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {![dict exists $before [$inst getName]] && [regexp {^hold[0-9]+$} [$inst getName]]} {
            dict set added [$inst getName] $area
        }
    }

    set sink_lines {}
    dict for {name area} $added {
        set sinks [hold_sinks [$block findInst $name] $added]
        set cause [expr {[llength $sinks] ? [hold_cause [lindex $sinks 0]] : "register pair"}]
        dict incr cells $cause
        dict set areas $cause [expr {[dict get $areas $cause] + $area}]
        foreach sink $sinks {
            lappend sink_lines "$cause\t[lindex $sink 0]\t[lindex $sink 1]"
        }
    }

    # Endpoints that each cause's cells serve, for the slack at each corner
    if {$sinks_file ne ""} {
        set stream [open $sinks_file w]
        puts $stream [join [lsort -unique $sink_lines] \n]
        puts $stream end
        close $stream
    }

    set report [open $file w]
    puts $report [format "%-22s %8s %10s %9s" cause cells area_um2 share_pct]
    set total_cells 0
    set total_area 0.0
    foreach cause $causes {
        set area [dict get $areas $cause]
        puts $report [format "%-22s %8d %10.1f %9.2f" $cause [dict get $cells $cause] $area \
                          [expr {100.0 * $area / $cell_area}]]
        incr total_cells [dict get $cells $cause]
        set total_area [expr {$total_area + $area}]
    }
    puts $report [format "%-22s %8d %10.1f %9.2f" total $total_cells $total_area \
                      [expr {100.0 * $total_area / $cell_area}]]
    puts $report [format "standard-cell area %.1f um2" $cell_area]
    close $report
    puts [read [open $file]]
}
