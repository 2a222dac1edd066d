# ------------------------------------------------------------------
# scan_swap.tcl     Plain flip-flops to their scan twins
# ------------------------------------------------------------------

# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, under
# the same instance name, place, orientation and supplies. Both store D
# and drive QN, so the data path keeps its polarity. The scan enable goes
# to the level's scan_en port. Until the chains are stitched, each scan input
# takes the flip-flop's own QN, which holds the register in shift mode
# and gives QN the load that one chain link will have.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: $::env(DESIGN) has no scan_en port"
}
set enable_net [$enable_port getNet]

# Registers kept out of the chains, by instance name
set exclude $::env(SCAN_EXCLUDE)

set swapped  0
set excluded 0
set masters  [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
        continue
    }
    set name [$inst getName]
    if {$exclude ne "" && [regexp $exclude $name]} {
        incr excluded
        continue
    }

    set twin_name SDFHx${size}_ASAP7_75t_$vt
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin $twin_name for $name"
    }

    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    set supplies {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend supplies [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set origin [$inst getOrigin]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} [list D $data CLK $clock QN $output SE $enable_net SI $output {*}$supplies] {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setOrigin {*}$origin
        $scan setPlacementStatus $status
    }

    dict incr masters "$master -> $twin_name"
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
        incr remaining
    }
}

set report [open $::env(REPORT_DIR)/3_scan_swap.rpt w]
puts $report [format "%-44s %8s" swap count]
dict for {swap count} $masters {
    puts $report [format "%-44s %8d" $swap $count]
}
puts $report [format "%-44s %8d" "scan flip-flops" $swapped]
puts $report [format "%-44s %8d" "excluded by name" $excluded]
puts $report [format "%-44s %8d" "plain flip-flops left" $remaining]
close $report

puts "scan swap: $swapped flip-flops swapped, $excluded excluded, $remaining plain left"
if {$remaining != $excluded} {
    error "scan swap: [expr {$remaining - $excluded}] flip-flops have no scan twin"
}
