# ------------------------------------------------------------------
# eco.tcl           Threshold-voltage ECO on the routed database
# ------------------------------------------------------------------

# Ends that the flow's timer reads within the setup margin at SS get the
# logic of their worst path moved to SLVT. The three threshold voltages
# of a cell share one footprint and one set of pin shapes, so the routing
# stands as it is and only the masters change. The registers keep their
# threshold voltage.

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/hold_causes.tcl
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
set stage      $::env(LAYOUT_STAGE)
set output     $::env(LAYOUT_OUTPUT)
set margin     $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(HOLD_MARGIN)
set block      [ord::get_db_block]

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
# The same extraction as the final step, read back so that the timer
# sees it, with the mean arrival taken again.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Limits on the extracted wires
# ------------------------------------------------------------------
# Nets whose extracted wires break a slew or load limit are repaired
# alone, with every other net held by dont_touch, and routed again.
# Global routing can read a long net under the limit that its detailed
# route then breaks.

set limits_broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $limits_broken pins over a slew or load limit on the extracted wires"
if {$limits_broken > 0} {
    with_output_to_variable violators {
        report_check_types -max_slew -max_capacitance -violators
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
    puts "eco: electrical repair on [dict size $broken_nets] nets: [dict keys $broken_nets]"

    set fill_cells {}
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        foreach flavour {L R SL} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavour
        }
    }
    set_dont_touch $held_nets
    remove_fillers
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental
    unset_dont_touch $held_nets
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/${stage}_limits_drc.rpt

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $output.spef
    read_spef $output.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    puts "eco: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over a limit after the repair"
}

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc setup_ends {margin} {
    return [find_timing_paths -path_delay max -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
}

proc end_line {path} {
    return [format "%-60s %8.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# The SLVT twin of a cell, or "" for a register, a clock cell, a hold
# or delay cell, an SLVT cell or one held by dont_touch. Hold cells keep
# their delay, because sign-off reads output hold against the early
# arrival at the reference register, which is the stricter there.
proc faster_master {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base vt]} {
        return ""
    }
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|HB)} $base] || [regexp {^hold[0-9]+$} [$inst getName]] ||
        [$inst isDoNotTouch]} {
        return ""
    }
    foreach net [lmap iterm [$inst getITerms] {$iterm getNet}] {
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc hold_slack {inst} {
    set pin [output_pin $inst]
    if {$pin eq ""} {
        return 1e9
    }
    set slack [get_property $pin slack_min]
    return [expr {$slack eq "" || abs($slack) > 1e20 ? 1e9 : $slack}]
}

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

set report [open $report_dir/${stage}_eco.rpt w]
puts $report "setup margin $margin ps at SS, hold floor $hold_floor ps"
puts $report "\nends within the margin before the ECO"
set before [setup_ends $margin]
foreach path $before {
    puts $report [end_line $path]
}

set swapped [dict create]
for {set round 1} {$round <= 5} {incr round} {
    set paths [setup_ends $margin]
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} {
                continue
            }
            set faster [faster_master $inst]
            if {$faster eq "" || $faster eq "NULL"} {
                continue
            }
            dict set swapped [$inst getName] [list [[$inst getMaster] getName] [hold_slack $inst]]
            $inst swapMaster $faster
            incr count
        }
    }
    puts $report "\nround $round: [llength $paths] ends within the margin, $count cells moved to SLVT"
    if {$count == 0} {
        break
    }
}

# A swap that took a cell's hold slack below the floor, and lower than it
# was, is taken back.
set restored 0
dict for {name entry} $swapped {
    lassign $entry old_master old_hold
    set inst [$block findInst $name]
    set new_hold [hold_slack $inst]
    if {$new_hold < $hold_floor && $new_hold < $old_hold} {
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        dict unset swapped $name
        incr restored
    }
}
puts $report "\n[dict size $swapped] cells moved to SLVT, $restored taken back for hold"
dict for {name entry} $swapped {
    puts $report [format "  %-60s %s -> SLVT" $name [lindex $entry 0]]
}

# ------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------
# Ends that the swaps leave failing are repaired on the routes, with
# resizing and buffering up to the margin, and routed and extracted
# again.

puts $report "\nends within the margin after the swaps"
foreach path [setup_ends $margin] {
    puts $report [end_line $path]
}
if {[llength [setup_ends 0.0]]} {
    set before_repair [instance_names]
    repair_setup_routed $margin $::env(PLATFORM_DIR)/rcx_patterns.rules $report_dir/${stage}_drc.rpt
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $output.spef
    read_spef $output.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before_repair [$inst getName]]} {
            incr added
        }
    }
    puts $report "\nrouted repair: $added cells added"
    puts $report "\nends within the margin after the routed repair"
    foreach path [setup_ends $margin] {
        puts $report [end_line $path]
    }
}
close $report
puts [read [open $report_dir/${stage}_eco.rpt]]

write_db  $output.odb
write_def $output.def
