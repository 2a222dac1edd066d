# ------------------------------------------------------------------
# ports.tcl         Port registers, their bands and distances
# ------------------------------------------------------------------

# Registers and repeaters of a port, as {registers repeaters}
# An output is followed back through buffers and inverters to the
# register that drives it, an input forward to every register that it
# reaches through them alone.
proc port_cells {bterm} {
    set registers {}
    set repeaters {}
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list $registers $repeaters]
    }

    if {[$bterm getIoType] eq "OUTPUT"} {
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
                lappend registers $driver
                break
            }
            if {![regexp {^(BUF|INV|HB)} $master]} {
                break
            }
            lappend repeaters $driver
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        return [list $registers $repeaters]
    }

    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load   [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
                if {$load ni $registers} {
                    lappend registers $load
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $load ni $repeaters} {
                lappend repeaters $load
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $registers $repeaters]
}

# Ports whose names match any of the patterns
proc ports_matching {patterns} {
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend bterms $bterm
                break
            }
        }
    }
    return $bterms
}

# Inclusive regions along one edge of the core for the registers and
# repeaters of the given ports. The edge is cut into equal slices, and the
# cells of each port go to the slice that holds its pin, so a register
# stays within about one slice of its pin along the edge as well. The
# depth holds the cells' area at the given fill, in whole row pairs, and
# the rest of the logic may share the bands.
proc port_band {name edge patterns fill slices} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set width [expr {[$core xMax] - [$core xMin]}]

    set members {}
    set area 0.0
    foreach bterm [ports_matching $patterns] {
        set box   [$bterm getBBox]
        set slice [expr {min($slices - 1, max(0,
                         int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) * $slices / $width)))}]
        foreach inst [concat {*}[port_cells $bterm]] {
            if {![dict exists $members $inst] && ![$inst isFixed]} {
                dict set members $inst $slice
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
    }

    if {![dict size $members]} {
        error "port band $name: no registers behind ports $patterns"
    }

    set site     [[lindex [$block getRows] 0] getSite]
    set row_pair [expr {2 * [$site getHeight]}]
    set depth    [expr {int(ceil($area / $fill / $width / $row_pair)) * $row_pair}]
    switch $edge {
        north { set y_range [list [expr {[$core yMax] - $depth}] [$core yMax]] }
        south { set y_range [list [$core yMin] [expr {[$core yMin] + $depth}]] }
    }

    set regions {}
    for {set slice 0} {$slice < $slices} {incr slice} {
        set x_min  [expr {[$core xMin] + $slice * $width / $slices}]
        set x_max  [expr {[$core xMin] + ($slice + 1) * $width / $slices}]
        set region [odb::dbRegion_create $block ${name}_$slice]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x_min [lindex $y_range 0] $x_max [lindex $y_range 1]
        lappend regions $region
    }
    dict for {inst slice} $members {
        [lindex $regions $slice] addInst $inst
    }
    puts [format "port band %s: %d cells, %.1f um2, %d slices, %.2f um deep on the %s edge" \
        $name [dict size $members] [expr {$area / $dbu / $dbu}] $slices [expr {double($depth) / $dbu}] $edge]
}

# Distance of each port register from its pin, the farthest first
proc report_port_registers {patterns file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lines {}
    set unregistered {}
    foreach bterm [ports_matching $patterns] {
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lassign [port_cells $bterm] registers repeaters
        if {![llength $registers]} {
            lappend unregistered [$bterm getName]
        }
        foreach register $registers {
            set cell [$register getBBox]
            set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2.0 - $pin_x) +
                                 abs(([$cell yMin] + [$cell yMax]) / 2.0 - $pin_y)) / $dbu}]
            lappend lines [list [$bterm getName] [string tolower [$bterm getIoType]] \
                               [$register getName] $distance [llength $repeaters]]
        }
    }
    if {![llength $lines]} {
        error "port registers: none behind ports $patterns"
    }
    set lines [lsort -real -decreasing -index 3 $lines]

    set count [llength $lines]
    set total 0.0
    set over_20 0
    set over_50 0
    foreach line $lines {
        set distance [lindex $line 3]
        set total [expr {$total + $distance}]
        incr over_20 [expr {$distance > 20.0}]
        incr over_50 [expr {$distance > 50.0}]
    }

    set report [open $file w]
    puts $report [format "port registers %d  mean %.1f um  max %.1f um  over 20 um %d  over 50 um %d  unregistered ports %d" \
        $count [expr {$total / max(1, $count)}] [lindex $lines 0 3] $over_20 $over_50 [llength $unregistered]]
    if {[llength $unregistered]} {
        puts $report "unregistered: [join $unregistered { }]"
    }
    puts $report ""
    puts $report [format "%-22s %-6s %10s %9s  %s" port dir distance repeaters register]
    foreach line $lines {
        lassign $line port direction register distance repeaters
        puts $report [format "%-22s %-6s %10.1f %9d  %s" $port $direction $distance $repeaters $register]
    }
    close $report
}
