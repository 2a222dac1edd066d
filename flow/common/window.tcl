# ------------------------------------------------------------------
# window.tcl        Output window ECO, one corner a session
# ------------------------------------------------------------------

# Sign-off and flat timing read one corner a session, and each picks the
# reference register of the port budgets at that corner's mean. The
# flow's two-corner session picks another, so a port that it meets can
# miss setup at SS in those readings while its hold at FF has room to
# spare. This stage moves such paths' cells to a faster threshold
# voltage, hold cells among them, as far as hold at FF allows. Swaps keep
# the footprint and pin shapes, so the routing stands. Each step is a
# session of its own with one corner loaded.

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl

set step       $::env(WINDOW_STEP)
set work       $::env(WINDOW_WORK)
set report_dir $::env(REPORT_DIR)
set target     $::env(WINDOW_SETUP_TARGET)
set floor      $::env(WINDOW_HOLD_FLOOR)
set block      [ord::get_db_block]

read_spef $::env(WINDOW_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc read_table {file} {
    set rows {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            lappend rows $line
        }
    }
    close $channel
    return $rows
}

proc write_table {file rows} {
    set channel [open $file w]
    foreach row $rows {
        puts $channel $row
    }
    close $channel
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc pin_slack {pin delay} {
    set slack [get_property $pin slack_$delay]
    return [expr {$slack eq "" || abs($slack) > 1e20 ? 1e9 : $slack}]
}

proc end_object {name} {
    set port [get_ports -quiet $name]
    return [expr {$port ne "" ? $port : [get_pins $name]}]
}

# The faster threshold voltages of a cell: RVT goes to LVT or SLVT, LVT
# to SLVT. Registers, clock gates and latches, cells on a clock net and
# cells held by dont_touch keep theirs.
proc faster_masters {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base vt] || [$inst isDoNotTouch] ||
        [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $base]} {
        return {}
    }
    foreach net [lmap iterm [$inst getITerms] {$iterm getNet}] {
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return {}
        }
    }
    set masters {}
    foreach faster [expr {$vt eq "R" ? {L SL} : {SL}}] {
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$faster]
        if {$master ne "NULL"} {
            lappend masters $master
        }
    }
    return $masters
}

# Tries a master on a cell, returns the value of the script, and puts the
# cell back.
proc with_master {inst master script} {
    set old [$inst getMaster]
    $inst swapMaster $master
    set value [uplevel 1 $script]
    $inst swapMaster $old
    return $value
}

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------

switch $step {
    select {
        # Setup gain of each faster master on the worst paths, at SS
        set rows {}
        set ends [find_timing_paths -path_delay max -slack_max $target \
                      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
        foreach path $ends {
            set end [get_full_name [get_property $path endpoint]]
            set end_object [end_object $end]
            set before [get_property $path slack]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL"} {
                    continue
                }
                foreach master [faster_masters $inst] {
                    set after [with_master $inst $master {pin_slack $end_object max}]
                    set gain [expr {$after - $before}]
                    if {$gain > 0.05} {
                        lappend rows [format "%s %s %s %.2f %.2f" $end [$inst getName] [$master getName] $before $gain]
                    }
                }
            }
        }
        write_table $work/select.txt $rows
        puts "window select: [llength $ends] ends under $target ps, [llength $rows] swaps tried"
    }

    hold {
        # Hold left by each of those swaps, at FF
        set rows {}
        foreach row [read_table $work/select.txt] {
            lassign $row end name master_name
            set inst [$block findInst $name]
            set pin [output_pin $inst]
            set before [pin_slack $pin min]
            set after [with_master $inst [[ord::get_db] findMaster $master_name] {pin_slack $pin min}]
            lappend rows [format "%s %s %.2f %.2f" $name $master_name $before $after]
        }
        write_table $work/hold.txt $rows
        puts "window hold: [llength $rows] swaps timed at FF"
    }

    apply {
        # Swaps that reach the target within the floor, at SS
        # Hold at FF of each cell before any swap, and the hold that each
        # swap takes away
        set hold_before [dict create]
        set hold_cost [dict create]
        foreach row [read_table $work/hold.txt] {
            lassign $row name master_name before after
            dict set hold_before $name $before
            dict set hold_cost $name $master_name [expr {$before - $after}]
        }

        # Swaps by end, the cheapest in hold for each picosecond of setup
        # first. A cell takes at most one new master, and every swap on an
        # end's path counts against the hold of each cell on that path.
        set end_slack [dict create]
        set end_swaps [dict create]
        foreach row [read_table $work/select.txt] {
            lassign $row end name master_name before gain
            dict set end_slack $end $before
            set cost [expr {max(0.0, [dict get $hold_cost $name $master_name])}]
            dict lappend end_swaps $end [list [expr {$cost / $gain}] $name $master_name $gain $cost]
        }

        set chosen [dict create]
        set spent [dict create]
        dict for {end swaps} $end_swaps {
            set slack [dict get $end_slack $end]
            set names [lsort -unique [lmap swap $swaps {lindex $swap 1}]]
            foreach swap [lsort -real -index 0 $swaps] {
                if {$slack >= $target} {
                    break
                }
                lassign $swap ratio name master_name gain cost
                if {[dict exists $chosen $name]} {
                    continue
                }
                # The hold left on the path is that of its tightest cell,
                # less what the swaps on it have spent already.
                set path_spent [expr {[dict exists $spent $end] ? [dict get $spent $end] : 0.0}]
                set path_hold [tcl::mathfunc::min {*}[lmap other $names {dict get $hold_before $other}]]
                if {$path_hold - $path_spent - $cost < $floor} {
                    continue
                }
                dict set chosen $name $master_name
                dict set spent $end [expr {$path_spent + $cost}]
                set slack [expr {$slack + $gain}]
            }
        }

        set rows {}
        dict for {name master_name} $chosen {
            set inst [$block findInst $name]
            lappend rows "$name [[$inst getMaster] getName] $master_name"
            $inst swapMaster [[ord::get_db] findMaster $master_name]
        }
        write_table $work/swaps.txt $rows

        set report [open $report_dir/9_window_setup.rpt w]
        puts $report "setup target $target ps at SS, hold floor $floor ps at FF"
        puts $report "[dict size $end_slack] ends under the target, [dict size $chosen] cells swapped"
        puts $report "\nends under the target after the swaps"
        foreach path [find_timing_paths -path_delay max -slack_max $target \
                          -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
            puts $report [format "%-60s %8.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        puts $report "\nswaps"
        foreach row $rows {
            puts $report [format "  %-50s %-26s -> %s" {*}$row]
        }
        close $report
        puts [read [open $report_dir/9_window_setup.rpt]]
        write_db $work/apply.odb
    }

    check {
        # Swaps that left hold under the floor go back, at FF
        set rows {}
        set restored 0
        foreach row [read_table $work/swaps.txt] {
            lassign $row name old_master new_master
            set inst [$block findInst $name]
            if {[pin_slack [output_pin $inst] min] < $floor} {
                $inst swapMaster [[ord::get_db] findMaster $old_master]
                lappend rows "$name $old_master"
                incr restored
            }
        }
        # Partition branch buffers to SLVT
        set branch_rows {}
        foreach name $::env(WINDOW_FAST_BRANCHES) {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "window: no branch buffer $name"
            }
            set old_master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|R)$} $old_master {_ASAP7_75t_SL} new_master]} {
                error "window: branch buffer $name is $old_master, not LVT or RVT"
            }
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster $new_master]
            $inst setDoNotTouch 1
            lappend branch_rows "$name $old_master -> $new_master"
        }

        set report [open $report_dir/9_window_hold.rpt w]
        puts $report "hold floor $floor ps at FF, $restored swaps taken back"
        foreach row $rows {
            puts $report "  $row"
        }
        foreach row $branch_rows {
            puts $report "branch buffer $row"
        }
        foreach {delay check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
            puts $report [format "worst %s at FF %.1f ps at %s" $check [get_property $path slack] \
                              [get_full_name [get_property $path endpoint]]]
        }
        close $report
        puts [read [open $report_dir/9_window_hold.rpt]]
        write_db $::env(LAYOUT_OUTPUT).odb
        write_def $::env(LAYOUT_OUTPUT).def
    }

    default {
        error "window: no step $step"
    }
}
