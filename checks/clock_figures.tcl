# ------------------------------------------------------------------
# clock_figures.tcl Insertion delay and skew over the flat hierarchy
# ------------------------------------------------------------------

# Register clock pins of a clock. The SRAMs, the clock gates and the
# cells ahead of a generated clock (the PCLK divider) are no sinks of the
# tree, because they are clocked off the balance.
set sram_masters {fakeram_256x128 fakeregfile_128x64}
set clock_sources {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
            dict set clock_sources [get_full_name $cell] 1
        }
    }
}

proc drives_clock {cell} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            return 1
        }
    }
    return 0
}

proc clock_sinks {clock} {
    set sinks {}
    foreach pin [::all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::sram_masters || [dict exists $::clock_sources [get_full_name $cell]]} {
            continue
        }
        if {![drives_clock $cell]} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        error "clock figures: $clock reaches no register"
    }
    return $sinks
}

proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early {pin} {
    return [get_property $pin arrival_min_rise]
}

proc in_partition {pins partition} {
    return [lmap pin $pins {expr {[string match $partition/* [get_full_name $pin]] ? $pin : [continue]}}]
}

proc outside_partitions {pins} {
    return [lmap pin $pins {expr {[string match u_port\[0-3\]/* [get_full_name $pin]] ? [continue] : $pin}}]
}

proc spread {pins} {
    set times [lsort -real [lmap pin $pins {late $pin}]]
    return [list [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pin of the register at a path's end, none for a port, an SRAM or
# a clock gate
proc register_clock_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $cell ref_name] in $::sram_masters || [drives_clock $cell]} {
        return ""
    }
    return [lindex [get_pins -of_objects $cell -filter "is_clock == 1"] 0]
}

# Clock offsets of the register pairs at both ends of the paths, capture
# less launch, with the sign given, and the pins of each pair
proc pair_offsets {paths sign} {
    set offsets {}
    foreach path $paths {
        set start [register_clock_pin [get_property $path startpoint]]
        set end   [register_clock_pin [get_property $path endpoint]]
        if {$start ne "" && $end ne ""} {
            lappend offsets [list [expr {$sign * ([late $end] - [late $start])}] \
                                 [get_full_name $start] [get_full_name $end]]
        }
    }
    return $offsets
}

# Count, least and greatest offset, and the pair farthest from zero
proc offset_figures {offsets} {
    if {![llength $offsets]} {
        error "clock figures: no register pair"
    }
    set sorted [lsort -real -index 0 $offsets]
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    set far  [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
    return [format "%d %.1f %.1f %s %s" [llength $offsets] [lindex $low 0] [lindex $high 0] \
                [lindex $far 1] [lindex $far 2]]
}

set clocks [open $output.clocks w]

# ------------------------------------------------------------------
# Sinks, with derates
# ------------------------------------------------------------------

set cclk_sinks [clock_sinks CCLK]
set pclk_sinks [clock_sinks PCLK]
set derated_early [tcl::mathfunc::min {*}[lmap pin $cclk_sinks {early $pin}]]
set derated_late  [tcl::mathfunc::max {*}[lmap pin $cclk_sinks {late $pin}]]
puts $clocks [format "derated CCLK_flat %.1f %.1f %.1f" $derated_early $derated_late \
    [expr {$derated_late - $derated_early}]]
foreach partition $partitions {
    set pins [in_partition $cclk_sinks $partition]
    set low  [tcl::mathfunc::min {*}[lmap pin $pins {early $pin}]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins {late $pin}]]
    puts $clocks [format "derated CCLK_%s %.1f %.1f %.1f" $partition $low $high [expr {$high - $low}]]
}

# ------------------------------------------------------------------
# Sinks, without derates
# ------------------------------------------------------------------
# The tree is measured at nominal delays, latest arrival at each pin. The
# derates belong to the timing checks, which the flat timing run makes.

unset_timing_derate

puts $clocks [format "sinks CCLK_flat %d %.1f %.1f %.1f" [llength $cclk_sinks] {*}[spread $cclk_sinks]]
set top_sinks [outside_partitions $cclk_sinks]
puts $clocks [format "sinks CCLK_top %d %.1f %.1f %.1f" [llength $top_sinks] {*}[spread $top_sinks]]
foreach partition $partitions {
    set pins [in_partition $cclk_sinks $partition]
    puts $clocks [format "sinks CCLK_%s %d %.1f %.1f %.1f" $partition [llength $pins] {*}[spread $pins]]
}
puts $clocks [format "sinks PCLK %d %.1f %.1f %.1f" [llength $pclk_sinks] {*}[spread $pclk_sinks]]

foreach index {0 1 2 3} {
    set partition u_port$index
    set pins [clock_sinks LCLK$index]
    if {[llength [in_partition $pins $partition]] != [llength $pins]} {
        error "clock figures: LCLK$index reaches registers outside $partition"
    }
    puts $clocks [format "sinks LCLK$index %d %.1f %.1f %.1f" [llength $pins] {*}[spread $pins]]
    set entry [late [get_pins $partition/lclk]]
    puts $clocks [format "lclk_pin LCLK$index %.1f" $entry]
}

# ------------------------------------------------------------------
# Offsets between groups
# ------------------------------------------------------------------

set register_mean [mean [lmap pin $cclk_sinks {late $pin}]]
puts $clocks [format "mean CCLK_flat %.1f" $register_mean]

set sram_pins {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
    if {[get_property $cell ref_name] in $sram_masters} {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            lappend sram_pins $pin
        }
    }
}
if {![llength $sram_pins]} {
    error "clock figures: no SRAM clock pin"
}
set offsets [lsort -real [lmap pin $sram_pins {expr {[late $pin] - $register_mean}}]]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
    puts $clocks [format "sram_pin %s %.1f" [get_full_name $pin] [expr {[late $pin] - $register_mean}]]
}
puts $clocks [format "offset SRAM %d %.1f %.1f" [llength $sram_pins] [lindex $offsets 0] [lindex $offsets end]]

# The buses between partitions and south strip, top less partition
set port_pins {u_port*/preq_* u_port*/wline_* u_port*/cpl_*}
set outward [find_timing_paths -path_delay max -through [get_pins $port_pins -filter "direction == output"] \
                 -group_path_count 200000 -endpoint_path_count 1]
set inward  [find_timing_paths -path_delay max -through [get_pins $port_pins -filter "direction == input"] \
                 -group_path_count 200000 -endpoint_path_count 1]
set strip_pairs [concat [pair_offsets $outward 1] [pair_offsets $inward -1]]
puts $clocks "offset south_strip [offset_figures $strip_pairs]"

# Each partition's pairs apart, with their mean, for the branch feeding it
foreach partition $partitions {
    set pairs [lmap pair $strip_pairs {
        expr {[string match $partition/* [lindex $pair 1]] || [string match $partition/* [lindex $pair 2]] ?
              $pair : [continue]}
    }]
    puts $clocks [format "strip %s %s %.1f" $partition [offset_figures $pairs] \
        [mean [lmap pair $pairs {lindex $pair 0}]]]
}

# PCLK registers less the CCLK registers they exchange data with
set to_core   [find_timing_paths -path_delay max -from [get_clocks PCLK] -to [get_clocks CCLK] \
                   -group_path_count 200000 -endpoint_path_count 1]
set from_core [find_timing_paths -path_delay max -from [get_clocks CCLK] -to [get_clocks PCLK] \
                   -group_path_count 200000 -endpoint_path_count 1]
puts $clocks "offset PCLK_CCLK [offset_figures [concat [pair_offsets $to_core -1] [pair_offsets $from_core 1]]]"

puts $clocks "end"
close $clocks
