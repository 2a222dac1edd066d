# ------------------------------------------------------------------
# place.tcl         Top placement, repair and placed timing
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Channel blockages
# ------------------------------------------------------------------
# SRAM channels and the channels between partitions take at most half
# their area in cells during global placement, so that the wires at
# their mouths still route. The blockages are removed before
# legalization, because check_placement counts every tap under a
# blockage as a fault.

set channel_blockages {}
proc channel_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity 50
    lappend ::channel_blockages $blockage
}

# Blocks in rows, west to east, and the channels between neighbours
# that face each other over at most 12 um
proc block_channels {insts} {
    set boxes [lsort -integer -index 0 [lmap inst $insts {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lassign $left  lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        set gap [expr {$rx0 - $lx1}]
        if {$gap > 0 && $gap <= 12 * $::dbu && $ly0 == $ry0 && $ly1 == $ry1} {
            channel_blockage $lx1 $ly0 $rx0 $ly1
        }
    }
}

set macros_by_master [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend macros_by_master [$master getName] $inst
    }
}
dict for {master insts} $macros_by_master {
    block_channels $insts
}
puts "place: [llength $channel_blockages] channel blockages at 50%"

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
# Every signal port that meets the top's logic or a partition pin gets a
# buffer of its own, which sign-off's electrical check asks for. The
# anchored registers below are found through these buffers. The link
# buffers are put in the rows under the partitions further down.

buffer_ports -inputs -outputs

# ------------------------------------------------------------------
# Anchored registers
# ------------------------------------------------------------------
# The registers that face a pin are put at it before global placement
# and held there while the other cells spread around them: those of the
# top's data ports, which must sit next to their pins, and those of each
# SRAM pin, which fill the SRAM channels. Pins stand closer than a
# register is long, so the registers of an edge stack several deep, each
# row or column taking every n-th pin. The stack is made deep enough
# that its registers fill half of it, which leaves their wires room.
#
# The registers that face the partitions' north edges are left to the
# placer. Held in a strip along those edges, they drew every bus between
# the ports, the MBB and the ROB centre into the strip, and a fifth of
# the die came out over its routing capacity at global routing.

set port_pattern {^(mesh_|axi_|pclk_phase$)}
set port_reach     5.0
set anchor_density 0.5
set halo           1.08
set site           [expr {round(0.054 * $dbu)}]
set row            [expr {round(0.270 * $dbu)}]

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Register at the other end of a pin's net, through buffers, inverters
# and at most one other cell (the enable select or reset gate of the
# register). A pin that drives its net looks for the register it feeds,
# a pin that is driven looks for the register that drives it.
proc pin_register {net drives {levels 0}} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next  "NULL"
        set logic {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$drives ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            if {[is_register $inst]} {
                return $inst
            }
            foreach other [$inst getITerms] {
                if {$drives ? [$other isOutputSignal] : [$other isInputSignal]} {
                    if {[is_buffer $inst]} {
                        set next [$other getNet]
                    } elseif {$levels == 0 && [$other getNet] ne "NULL"} {
                        lappend logic [$other getNet]
                    }
                }
            }
        }
        if {$next eq "NULL" && [llength $logic] == 1} {
            return [pin_register [lindex $logic 0] $drives 1]
        }
        set net $next
    }
    return "NULL"
}

proc port_register {bterm} {
    return [pin_register [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
}

# Registers of the pins on one edge, as {position register} by position
proc edge_registers {pins} {
    set entries {}
    foreach pin $pins {
        lassign $pin position register
        if {$register ne "NULL" && ![dict exists $::anchored $register]} {
            dict set ::anchored $register 1
            lappend entries [list $position $register]
        }
    }
    return [lsort -integer -index 0 $entries]
}

# Puts the registers of one edge into rows under a horizontal edge at
# y = edge, or into columns east or west of a vertical edge at x = edge
proc anchor_edge {entries side edge} {
    if {[llength $entries] == 0} {
        return 0
    }
    set core  [$::block getCoreArea]
    set first [lindex $entries 0 0]
    set last  [lindex $entries end 0]
    set pitch [expr {max(1.0, double($last - $first) / max(1, [llength $entries] - 1))}]
    set width 0
    foreach entry $entries {
        set width [expr {max($width, [[[lindex $entry 1] getMaster] getWidth])}]
    }
    set extent [expr {$side eq "south" ? $width : $::row}]
    set depth  [expr {int(ceil($extent / $pitch / $::anchor_density))}]

    set index 0
    foreach entry $entries {
        lassign $entry position register
        set slot [expr {$index % $depth}]
        if {$side eq "south"} {
            set x [expr {[$core xMin] + round(double($position - $width / 2 - [$core xMin]) / $::site) * $::site}]
            set top_row [expr {int(floor(double($edge - [$core yMin]) / $::row))}]
            set y [expr {[$core yMin] + ($top_row - $slot - 1) * $::row}]
        } else {
            set y [expr {[$core yMin] + int(double($position - [$core yMin]) / $::row) * $::row}]
            set base [expr {double($edge - [$core xMin]) / $::site}]
            if {$side eq "east"} {
                set x [expr {[$core xMin] + int(ceil($base)) * $::site + $slot * $width}]
            } else {
                set x [expr {[$core xMin] + int(floor($base)) * $::site - ($slot + 1) * $width}]
            }
        }
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        incr index
    }
    return [llength $entries]
}

set anchored [dict create]
set die      [$block getDieArea]
set halo_dbu [expr {round($halo * $dbu)}]

# Top ports on the north and west edges
set north_pins {}
set west_pins  {}
foreach bterm [$block getBTerms] {
    if {![regexp $port_pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    set register [port_register $bterm]
    if {[$box yMax] == [$die yMax]} {
        lappend north_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $register]
    }
}
set core [$block getCoreArea]
set north_entries  [edge_registers $north_pins]
set west_entries   [edge_registers $west_pins]
set port_registers [lmap entry [concat $north_entries $west_entries] {lindex $entry 1}]
set port_count [expr {[anchor_edge $north_entries south [$core yMax]] + \
                      [anchor_edge $west_entries east [$core xMin]]}]

# The pin edge of each SRAM: west for N, east for the mirrored FN
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "qcab_port"} {
        continue
    }
    set box  [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set position [expr {([$pin yMin] + [$pin yMax]) / 2}]
        lappend pins [list $position [pin_register [$iterm getNet] [$iterm isOutputSignal]]]
    }
    if {[$inst getOrient] eq "MY"} {
        incr sram_count [anchor_edge [edge_registers $pins] east [expr {[$box xMax] + $halo_dbu}]]
    } else {
        incr sram_count [anchor_edge [edge_registers $pins] west [expr {[$box xMin] - $halo_dbu}]]
    }
}
puts "place: registers put at their pins: $port_count at ports, $sram_count at SRAMs"

# Link buffers go into the rows under the partitions, each under its pin.
# Left to the placer, they went to the north band, and the wires back down
# to the south edge failed global routing.
set link_pins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(link|lclk)[0-3]} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend link_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
        }
    }
}
set gap_top [expr {[[[$block findInst u_port0] getBBox] yMin] - $halo_dbu}]
set link_entries [edge_registers $link_pins]
set link_buffers [lmap entry $link_entries {lindex $entry 1}]
anchor_edge $link_entries south $gap_top
puts "place: [llength $link_buffers] link port buffers put under the partitions"

# ------------------------------------------------------------------
# ROB centre register
# ------------------------------------------------------------------
# The centre register selects a line from the read registers of the two
# banks, which stand at the two ends of the band. Left to the placer it
# went next to bank 1, and bank 0's lines crossed 290 um of the band. It
# is held in a box midway between the banks' inner edges, under the MBB,
# so that each bank's line runs about half the band.

set centre_half_width 25.0
set centre_y0         152.0
set centre_y1         200.0
set bank0_east 0
set bank1_west [$die xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match "*u_rob_bank0_sram*" [$inst getName]]} {
        set bank0_east [expr {max($bank0_east, [[$inst getBBox] xMax])}]
    } elseif {[string match "*u_rob_bank1_sram*" [$inst getName]]} {
        set bank1_west [expr {min($bank1_west, [[$inst getBBox] xMin])}]
    }
}
set centre_x [expr {($bank0_east + $bank1_west) / 2.0 / $dbu}]
set centre_region [odb::dbRegion_create $block rob_centre]
odb::dbBox_create $centre_region \
    [expr {round(($centre_x - $centre_half_width) * $dbu)}] [expr {round($centre_y0 * $dbu)}] \
    [expr {round(($centre_x + $centre_half_width) * $dbu)}] [expr {round($centre_y1 * $dbu)}]
set centre_group [odb::dbGroup_create $centre_region rob_centre]
set centre_count 0
foreach inst [$block getInsts] {
    if {[string match "u_rob.centre_data*" [$inst getName]]} {
        $centre_group addInst $inst
        incr centre_count
    }
}
puts [format "place: %d ROB centre registers held within %.1f um of x = %.1f um" \
    $centre_count $centre_half_width $centre_x]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# Partitions and SRAMs stay where the floorplan put them (FIRM). The
# band is about a fifth full, and a target density of 0.5 spreads its
# crossbar logic over more tracks than 0.6 does (2.9% of the die over
# capacity at global routing, against 7.3%).
#
# Timing-driven placement keeps its weights but leaves the netlist alone.
# Its own buffering, on the platform's M3 wire estimate, put 34,600
# repeaters on the band's buses, many of them chains of BUFx2 that
# repair later kept for their delay.

global_placement -timing_driven -density 0.5 -keep_resize_below_overflow 0
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}
dict for {register flag} $anchored {
    $register setPlacementStatus PLACED
}

# Electrical repair keeps a fifth of each slew and load limit in hand for
# the routed wires. Without it the routed top broke its limits on about
# 1,300 pins and missed hold at FF.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# Timing repair
# The band's buses run up to 300 um in one stage, which slew repair
# leaves on chains of small buffers. The port registers are held where
# legalization put them, because repair moves late registers toward
# their loads, and so are the link buffers. Area is cheap in a band a
# fifth full, and repair goes on to the ends within reach, so that paths
# bounded by a partition's view do not stop it early.
set held_cells [concat $port_registers $link_buffers]
foreach cell $held_cells {
    $cell setPlacementStatus FIRM
}
set_repair_reach
estimate_parasitics -placement
repair_timing -setup
detailed_placement
foreach cell $held_cells {
    $cell setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Port register distances
# ------------------------------------------------------------------

# Why a port has no register: nothing reads it, a tie cell drives it
# (through buffers), or it meets logic first
proc port_use {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        return "unconnected"
    }
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^TIE} [[$inst getMaster] getName]]} {
                return "tied"
            }
            if {[is_buffer $inst]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return "logic"
}

set report [open $::env(REPORT_DIR)/4_place_port_registers.rpt w]
puts $report [format "%-28s %-48s %10s" port register distance_um]
set far     0
set missing 0
set worst   0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp $port_pattern $name] || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set register [port_register $bterm]
    if {$register eq "NULL"} {
        puts $report [format "%-28s %-48s %10s" $name "none: [port_use $bterm]" "-"]
        incr missing
        continue
    }
    set pin [$bterm getBBox]
    set box [$register getBBox]
    set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    set distance [expr {double($dx + $dy) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $port_reach} {
        incr far
    }
    puts $report [format "%-28s %-48s %10.2f" $name [$register getName] $distance]
}
puts $report [format "\nworst %.2f um, %d beyond %.1f um, %d without a register" $worst $far $port_reach $missing]
close $report
puts [format "place: port registers worst %.2f um, %d beyond %.1f um, %d without a register" \
    $worst $far $port_reach $missing]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/reports.tcl

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
