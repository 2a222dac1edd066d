# ------------------------------------------------------------------
# cts.tcl           Top clock trees, timing and hold repair
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/clock_reports.tcl
source $::env(FLOW_COMMON)/hold_causes.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
set stage      $::env(LAYOUT_STAGE)

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Takes out the buffers in front of a pin, which then hangs on the net
# that fed the first of them
proc unbuffer {iterm} {
    set removed 0
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set buffer [$driver getInst]
        set source [[input_of $buffer] getNet]
        $iterm disconnect
        $iterm connect $source
        if {[llength [[$driver getNet] getITerms]] <= 1} {
            odb::dbInst_destroy $buffer
            incr removed
        }
        set driver [driver_of $source]
    }
    return $removed
}

# ------------------------------------------------------------------
# PCLK divider and mux
# ------------------------------------------------------------------
# The mux and the inverter in front of it stand next to the divider and
# are held there while the tree is built. Left free, the builder moved
# the mux 95 um toward the PCLK registers, and repair then buffered the
# divider's output on its way there as data, which added 170 ps to PCLK.

set pclk_mux ""
foreach inst [$block getInsts] {
    if {[regexp {\.u_pclk_mux\.u_select_gate$} [$inst getName]]} {
        set pclk_mux $inst
    }
}
if {$pclk_mux eq ""} {
    error "cts: no PCLK mux"
}
# The divider register: through the inverter that feeds the mux
set divider  ""
set inverter ""
foreach iterm [$pclk_mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$iterm getNet]]
    set between ""
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set between [$driver getInst]
        set driver [driver_of [[input_of $between] getNet]]
    }
    if {$driver ne "NULL" && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
        set divider  [$driver getInst]
        set inverter $between
    }
}
if {$divider eq ""} {
    error "cts: no divider register in front of the PCLK mux"
}
set pclk_gates [concat [list $pclk_mux] [expr {$inverter eq "" ? {} : [list $inverter]}]]
lassign [$divider getLocation] divider_x divider_y
set row_height [expr {round(0.270 * $dbu)}]
set offset 1
foreach gate $pclk_gates {
    lassign [$gate getLocation] gate_x gate_y
    if {abs($gate_x - $divider_x) + abs($gate_y - $divider_y) > 5.0 * $dbu} {
        $gate setLocation $divider_x [expr {$divider_y + $offset * $row_height}]
        set offset [expr {-$offset}]
    }
    $gate setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap gate $pclk_gates {$gate getName}]]
puts "cts: PCLK divider [$divider getName], [llength $pclk_gates] gates held beside it"

# ------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------
# Each SRAM clock pin is driven by a clock gate of its own beside the
# macro. The gates' clock pins are taken off CCLK while the tree is
# built, so that the builder neither balances the registers against the
# macros nor puts them on a macro tree of its own. They are joined to
# the finished tree afterwards, at nets that run ahead of the registers,
# and the arrival is measured at the macros' own clock pins.

set sram_masters {fakeram_256x128 fakeregfile_128x64}
set sram_clock_pins {}
set sram_gate_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
            error "cts: [pin_name $iterm] is not driven by a clock gate"
        }
        lappend sram_clock_pins $iterm
        dict set sram_gate_pins [pin_name $iterm] [[$driver getInst] findITerm CLK]
    }
}
if {[llength $sram_clock_pins] != 24} {
    error "cts: expected 24 SRAM clock pins, found [llength $sram_clock_pins]"
}
# Each gate must follow its own macro pin's enable and pass every edge
# in scan shift. A gate left open or shut by a wrong connection still
# passes the bench, so the connections are checked here, through the
# buffers that placement put on the nets.
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[input_of [$driver getInst]] getNet]
    }
    return $net
}

set enable_of {clk ce_in rclk ren_in wclk wen_in}
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "cts: no scan_en port"
}
foreach iterm $sram_clock_pins {
    set gate [[dict get $sram_gate_pins [pin_name $iterm]] getInst]
    set enable [[$iterm getInst] findITerm [dict get $enable_of [[$iterm getMTerm] getName]]]
    if {[source_net [[$gate findITerm ENA] getNet]] ne [source_net [$enable getNet]]} {
        error "cts: the gate of [pin_name $iterm] is not enabled by [pin_name $enable]"
    }
    if {[source_net [[$gate findITerm SE] getNet]] ne [$scan_enable getNet]} {
        error "cts: the gate of [pin_name $iterm] does not take scan_en as its test enable"
    }
}

set cclk_net [[dict get $sram_gate_pins [pin_name [lindex $sram_clock_pins 0]]] getNet]
dict for {name gate_pin} $sram_gate_pins {
    if {[$gate_pin getNet] ne $cclk_net} {
        error "cts: the clock gate of $name is not on [$cclk_net getName]"
    }
    $gate_pin disconnect
}

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------
# The trees are routed on M4 to M7 and estimated as M5, whose resistance
# is under half of the platform's estimate. The partitions' pins carry
# their own trees' insertion delay from the timing views, so the builder
# balances the top's registers against the partitions' registers.
#
# The skew bound stays at 60 ps, twice the partition's. At 30 ps the
# builder kept 53 ps back for routing and clocked the top's registers
# 55 ps later, 85 ps behind the partitions' registers.

set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -max_skew 60

report_cts -out_file $report_dir/${stage}_cts.rpt

# Chains again, leaf by leaf
set scan_by_leaf 1
source $::env(FLOW_COMMON)/scan_stitch.tcl

unset_dont_touch [get_cells [lmap gate $pclk_gates {$gate getName}]]
foreach gate $pclk_gates {
    $gate setPlacementStatus PLACED
}

# Link clocks run from their pins straight into the partitions, so the
# buffers that the builder put on them go.
set link_buffers 0
foreach port {0 1 2 3} {
    set partition [$block findInst u_port$port]
    incr link_buffers [unbuffer [$partition findITerm lclk]]
}
puts "cts: $link_buffers buffers taken off the link clocks"

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

# Port delays now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock branches
# ------------------------------------------------------------------
# Each pair of SRAMs gets a clock branch of its own in its pin channel,
# fed from the tree net whose arrival puts the macros 50 ps ahead of the
# mean register arrival once routed. That covers their 50 ps hold without
# padding.
# Each partition's cclk pin and the PCLK divider are fed the same way,
# the PCLK registers 20 ps ahead of the CCLK registers and no later than
# 420 ps, which leaves 30 ps of the 450 ps limit to routing.

proc pin_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_pin_arrivals {clock} {
    return [lmap pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        get_property $pin arrival_max_rise
    }]
}

# Nets of the tree, with their drivers: every repeater output on CCLK
set tree_nets {}
set pending [list $cclk_net]
set seen [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst] || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend tree_nets [list [$output getNet] $output]
            lappend pending [$output getNet]
        }
    }
}
if {![llength $tree_nets]} {
    error "cts: no tree found on [$cclk_net getName]"
}

# Hangs pins on a new buffer near them, on a net of its own. The net
# takes a name apart from the buffer's, because a SPEF reader takes the
# net's inner nodes (name:N) for pins of an instance of the same name.
proc new_branch {name pins} {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / [llength $pins]}]
        set y [expr {$y + double($pin_y) / [llength $pins]}]
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $::block ${name}_net]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} {
            lappend ::left_nets [$iterm getNet]
        }
        $iterm disconnect
        $iterm connect $branch_net
    }
    return $buffer
}

# Feeds the input pins of a branch buffer from the tree net that brings
# the mean arrival at the measured pins closest to the aim, and returns
# {tap arrival}. The wire from the tap to the inputs is not buffered, and
# its delay grows faster than its length, so a tap is judged by what it
# gives when connected. The taps whose arrival plus a guess of the branch
# comes nearest the aim are tried in turn, each trial correcting the
# guess, and the closest result is kept. The lag is the delay from the
# branch's own pins to the measured pins, which is that of the PCLK
# divider and tree. A buffer given to follow moves to each tap tried, and
# the candidates are then sought around the measured pins, and a relay
# buffer behind it stands midway to them. Taps are sought within the
# reach given.
proc feed_branch {inputs measured aim lag {follow ""} {reach 200.0} {relay ""}} {
    set x 0.0
    set y 0.0
    set around $inputs
    if {$follow ne ""} {
        set around $measured
    }
    foreach iterm $around {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + double($pin_x) / [llength $around]}]
        set y [expr {$y + double($pin_y) / [llength $around]}]
    }
    set candidates {}
    foreach entry $::tree_nets {
        lassign $entry net driver
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
        if {$distance <= $reach} {
            lappend candidates [list $net $driver [expr {[pin_arrival $driver] + $lag + 0.4 * $distance}]]
        }
    }
    if {![llength $candidates]} {
        error "cts: no tree net within $reach um of [pin_name [lindex $around 0]]"
    }

    set branch_delay 25.0
    set tried {}
    for {set trial 0} {$trial < 16 && [llength $candidates]} {incr trial} {
        set ranked [lsort -real -index 0 [lmap candidate $candidates {
            list [expr {abs([lindex $candidate 2] + $branch_delay - $aim)}] {*}$candidate
        }]]
        lassign [lindex $ranked 0] miss net driver base
        set candidates [lmap entry [lrange $ranked 1 end] {lrange $entry 1 end}]
        if {$follow ne ""} {
            lassign [$driver getAvgXY] found driver_x driver_y
            $follow setLocation $driver_x $driver_y
        }
        if {$relay ne ""} {
            $relay setLocation [expr {round(($driver_x + $x) / 2.0)}] [expr {round(($driver_y + $y) / 2.0)}]
        }
        foreach input $inputs {
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $net
        }
        estimate_parasitics -placement
        set arrival [mean [lmap iterm $measured {pin_arrival $iterm}]]
        set branch_delay [expr {$arrival - $base}]
        set location {}
        if {$follow ne ""} {
            set location [list [$follow getLocation]]
        }
        if {$relay ne ""} {
            lappend location [$relay getLocation]
        }
        lappend tried [list [expr {abs($arrival - $aim)}] $net $arrival $location]
        if {abs($arrival - $aim) <= 5.0} {
            break
        }
    }

    lassign [lindex [lsort -real -index 0 $tried] 0] miss tap arrival location
    if {$follow ne ""} {
        $follow setLocation {*}[lindex $location 0]
    }
    if {$relay ne ""} {
        $relay setLocation {*}[lindex $location 1]
    }
    foreach input $inputs {
        $input disconnect
        $input connect $tap
    }
    return [list [$tap getName] $arrival]
}

# The view's own CCLK tree, midway between its shortest and longest
# clock tree path at the first slew of its table
proc view_clock_tree {lib pin} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "cts: no pin $pin in $lib"
    }
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first $kind $text $start]
        if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> first]} {
            error "cts: no $kind on pin $pin in $lib"
        }
        lappend delays $first
    }
    return [mean $delays]
}

# SRAM pairs, one branch a pair, whose pins face one channel. The pair's
# clock gates stand at the macro pins and add about 65 ps, so a branch
# taps the tree higher up than a buffer at the pins would. A long wire
# from such a net slows every register under it, and in trials the mean
# register arrival moved by 60 ps between the tap passes. So the branch
# buffer stands at its tap and drives the wire to the gates, and the tree
# sees one buffer input.
set left_nets {}
set branches {}
set groups [dict create]
set gate_groups [dict create]
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    if {![regexp {(rob_bank[01]|mbb)_sram([0-7])} $name -> unit index]} {
        error "cts: SRAM $name outside the ROB banks and the MBB"
    }
    dict lappend groups ${unit}_pair[expr {$index / 2}] $iterm
    dict lappend gate_groups ${unit}_pair[expr {$index / 2}] [dict get $sram_gate_pins [pin_name $iterm]]
}
# Each branch is aimed on placement estimates at the offset that its
# routed arrival asks for. The routed arrivals of a pair stood 2 to 14 ps
# further ahead of the mean than the estimates put them, by an amount of
# its own, so the aims come from a table made from a routed layout.
source $::env(BRANCH_AIMS)
dict for {group pins} $groups {
    set buffer [new_branch sram_clock_$group [dict get $gate_groups $group]]
    lappend branches [list $group [list [$buffer findITerm A]] $pins [dict get $branch_aims $group] $buffer]
}

# Partition clock pins
# Each partition's cclk pin gets a branch of its own as well, timed so
# that the pin arrival plus the view's own tree meets the mean of the
# top's registers. Balanced by the builder alone, the partitions'
# registers ran 30 to 60 ps ahead of the south-strip registers that
# they exchange the 512-bit buses with.
set view_lib ""
foreach lib $::env(MACRO_LIBS_SS) {
    if {[file tail $lib] eq "qcab_port_ss.lib"} {
        set view_lib $lib
    }
}
if {$view_lib eq ""} {
    error "cts: no slow view of the partition among the macro libraries"
}
set partition_tree [view_clock_tree $view_lib cclk]
set partition_clocks [lmap port {0 1 2 3} {[$block findInst u_port$port] findITerm cclk}]
# The table's aim centres the south-strip registers on the partition
# registers that they face, once routed.
foreach port {0 1 2 3} iterm $partition_clocks {
    lappend branches [list u_port$port [list [[new_branch partition_clock_$port [list $iterm]] findITerm A]] [list $iterm] \
        [expr {-$partition_tree + [dict get $branch_aims u_port$port]}]]
}

# The divider's clock pin, measured at the PCLK registers. The PCLK tree
# behind the divider takes about 270 ps, so the divider needs the root
# net of the tree, which can lie 300 um away. An unbuffered wire that
# long on the root put every CCLK register 60 ps later in a trial, so the
# branch runs through a buffer at its tap and a relay midway, and its
# taps are sought within 400 um.
set divider_clock ""
foreach iterm [$divider getITerms] {
    if {[$iterm isClocked]} {
        set divider_clock $iterm
    }
}
set pclk_pins {}
foreach pin [get_pins -of_objects [all_registers -clock PCLK -edge_triggered] -filter "is_clock == 1"] {
    set names [split [get_full_name $pin] /]
    lappend pclk_pins [[$block findInst [join [lrange $names 0 end-1] /]] findITerm [lindex $names end]]
}
set pclk_lag [expr {[mean [lmap iterm $pclk_pins {pin_arrival $iterm}]] - [pin_arrival $divider_clock]}]
set pclk_buffer [new_branch pclk_divider_clock [list $divider_clock]]
set pclk_relay  [new_branch pclk_divider_clock_relay [list [$pclk_buffer findITerm A]]]
set pclk_tap    [new_branch pclk_divider_clock_tap [list [$pclk_relay findITerm A]]]

# Taps are chosen twice, because the branches load the tree nets that
# feed them and put the registers' mean back by about 25 ps.
set branch [open $report_dir/${stage}_early_branches.rpt w]
puts $branch [format "partition view's own CCLK tree %.1f ps" $partition_tree]
foreach pass {1 2} {
    estimate_parasitics -placement
    set register_mean [mean [clock_pin_arrivals CCLK]]
    if {$pass == 2} {
        set pclk_lag [expr {[mean [lmap iterm $pclk_pins {pin_arrival $iterm}]] - [pin_arrival $divider_clock]}]
    }
    puts $branch [format "\npass %d, mean CCLK register clock arrival %.1f ps" $pass $register_mean]
    foreach entry $branches {
        lassign $entry name inputs measured offset follow
        lassign [feed_branch $inputs $measured [expr {$register_mean + $offset}] 0.0 $follow \
            [expr {$follow eq "" ? 200.0 : 400.0}]] tap arrival
        puts $branch [format "%-22s fed from %-22s arrival %6.1f ps (%+.1f ps against %+.1f ps)" \
            $name $tap $arrival [expr {$arrival - $register_mean}] $offset]
    }
    lassign [feed_branch [list [$pclk_tap findITerm A]] $pclk_pins [expr {min($register_mean - 20.0, 420.0)}] $pclk_lag \
        $pclk_tap 400.0 $pclk_relay] tap arrival
    puts $branch [format "%-22s fed from %-22s PCLK registers %6.1f ps (%+.1f ps)" \
        pclk_divider $tap $arrival [expr {$arrival - $register_mean}]]
}

# Tree buffers that fed only the pins moved to a branch
set left_buffers 0
foreach net [lsort -unique $left_nets] {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [is_repeater [$driver getInst]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr left_buffers
    }
}
puts $branch [format "\n%d tree buffers left without a load were removed" $left_buffers]

# Arrivals once every branch stands
estimate_parasitics -placement
set register_mean [mean [clock_pin_arrivals CCLK]]
puts $branch [format "\nmean CCLK register clock arrival %.1f ps, PCLK registers %.1f to %.1f ps\n" $register_mean \
    {*}[lmap index {0 end} {lindex [lsort -real [clock_pin_arrivals PCLK]] $index}]]
foreach iterm [concat $sram_clock_pins $partition_clocks [list $divider_clock]] {
    set arrival [pin_arrival $iterm]
    puts $branch [format "%-44s %8.1f ps  %+7.1f ps" [pin_name $iterm] $arrival [expr {$arrival - $register_mean}]]
}
close $branch
set_dont_touch [get_cells {sram_clock_* partition_clock_* pclk_divider_clock*}]
set_dont_touch [get_cells [lmap iterm [dict values $sram_gate_pins] {[$iterm getInst] getName}]]

estimate_parasitics -placement
report_clock_trees $report_dir/${stage}_clocks.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup repair pads hold as well, so the count of hold cells starts
# ahead of it.
set before [instance_names]
repair_design
# A few cells at a time, as at the route stage: sizing all cells together
# here resized 31,577 instances to no gain in area or slack that the
# route stage kept (runs/qcab_top_estimates_1.rst).
repair_setup_few_cells

# Hold at both corners, with a margin for the routed wires
# The delay cells serve hold alone. They are otherwise barred with the
# other cells of less than one track's drive. Ends that meet the margin
# get no more padding, because every picosecond of it on a mesh input
# costs about 2.5 ps of setup at SS, where those inputs miss first.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold_missed $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_hold_causes $before $report_dir/${stage}_hold_causes.rpt

detailed_placement
check_placement

source $::env(FLOW_COMMON)/reports.tcl
report_clock_trees $report_dir/${stage}_clocks.rpt

global_connect
write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
