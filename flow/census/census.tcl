# ------------------------------------------------------------------
# census.tcl        Buffers and inverters of a layout by class
# ------------------------------------------------------------------

set mode   $::env(CENSUS_MODE)
set output $::env(CENSUS_OUTPUT)

# ------------------------------------------------------------------
# Instance names of one stage
# ------------------------------------------------------------------
# Names and masters alone need no library, so each stage database is
# read bare, one session a database.

if {$mode eq "names"} {
    read_db $::env(CENSUS_INPUT)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $output w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        puts $file [format "%s %s %.5f" [$inst getName] [$master getName] \
            [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    }
    close $file
    puts "census: [llength [$block getInsts]] instances of $::env(CENSUS_INPUT)"
    exit
}

# ------------------------------------------------------------------
# Design, constraints and wires
# ------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/setup.tcl
set_propagated_clock [all_clocks]

read_spef $::env(CENSUS_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set wires "extracted"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Walks through repeater chains
# ------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc pin_of {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Unit of a cell: the first part of its name, where that is a unit
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_port[0-3]$} $name]} {
        return $name
    }
    return "(top)"
}

# The first cell or port behind a net, through repeaters, as
# {kind name unit}: port, pin or none
set roots [dict create]
proc net_root {net} {
    set name [$net getName]
    if {[dict exists $::roots $name]} {
        return [dict get $::roots $name]
    }
    set root {none - -}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            set root [list port [$bterm getName] (top)]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [pin_of $inst 0]
        if {[is_repeater $inst] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set root [net_root [$input getNet]]
        } else {
            set root [list pin "[$inst getName]/[[$iterm getMTerm] getName]" [unit_of $inst]]
        }
    }
    dict set ::roots $name $root
    return $root
}

# Kind of one sink: a clock, test or partition pin, a port group, an SRAM
# pin or a logic pin of a unit
proc sink_kind {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[$iterm isClocked] || [regexp {^([rw]?clk|CLK|cclk|lclk)$} $pin]} {
        return clock
    }
    if {$master eq "qcab_port"} {
        if {[regexp {^(scan_|test_mode)} $pin]} {
            return test
        }
        if {[regexp {_rst_n$} $pin]} {
            return reset
        }
        return partition
    }
    if {$pin in {SI SE}} {
        return test
    }
    if {[regexp {^fake(ram|regfile)_} $master]} {
        return sram:[unit_of $inst]
    }
    return unit:[unit_of $inst]
}

proc port_kind {name} {
    switch -regexp -- $name {
        {^mesh_}               { return mesh }
        {^(link|lclk)[0-3]}    { return link }
        {^(axi_|pclk_phase$)}  { return axi }
        {^scan_}               { return test }
        default                { return other }
    }
}

# Sinks of a net through repeaters, as counts by kind
set loads [dict create]
proc net_loads {net} {
    set name [$net getName]
    if {[dict exists $::loads $name]} {
        return [dict get $::loads $name]
    }
    set counts [dict create]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            dict incr counts port:[port_kind [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out  [pin_of $inst 1]
        if {[is_repeater $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
            dict for {kind count} [net_loads [$out getNet]] {
                dict incr counts $kind $count
            }
        } else {
            dict incr counts [sink_kind $iterm]
        }
    }
    dict set ::loads $name $counts
    return $counts
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------
# The first rule that holds decides. Hold cells and port buffers go by
# their names, the rest by the first cell behind the chain and by what
# the cell itself drives.

proc classify {inst} {
    set ::source -
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        return {hold -}
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
        return {port buffer}
    }

    set input  [pin_of $inst 0]
    set output [pin_of $inst 1]
    set root   {none - -}
    set counts [dict create]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [net_root [$input getNet]]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set counts [net_loads [$output getNet]]
        if {[[$output getNet] getSigType] eq "CLOCK"} {
            dict incr counts clock
        }
    }
    lassign $root kind source source_unit
    set ::source $source
    set port [expr {$kind eq "port" ? [port_kind $source] : ""}]
    set sinks [tcl::mathop::+ 0 {*}[dict values $counts]]

    if {[dict exists $counts clock] || ($kind eq "port" && [regexp {^(cclk|lclk[0-3])$} $source])} {
        return {clock -}
    }
    if {$port eq "test" || ($kind eq "port" && $source in {scan_en test_mode})} {
        return [list test $source]
    }
    set test [expr {[dict exists $counts test] ? [dict get $counts test] : 0}]
    incr test [expr {[dict exists $counts port:test] ? [dict get $counts port:test] : 0}]
    if {$sinks > 0 && $test == $sinks} {
        return {test chain}
    }
    if {($kind eq "port" && [regexp {_rst_n$} $source]) || [regexp {reset_sync\.release_} $source]} {
        return [list reset $source]
    }
    if {$port in {link axi} || [dict exists $counts port:link] || [dict exists $counts port:axi]} {
        return {port net}
    }
    set sram [expr {[llength [dict filter $counts key sram:*]] > 0 || [regexp {fake} $source]}]
    if {[dict exists $counts partition] || [regexp {^u_port[0-3]/} $source]} {
        return [list partition [expr {$sram ? "sram" : "-"}]]
    }
    if {$port eq "mesh" || [dict exists $counts port:mesh]} {
        return [list mesh [expr {$sram ? "sram" : "-"}]]
    }

    # The rest by the unit that takes most of the sinks
    set best ""
    set most 0
    dict for {key count} $counts {
        if {[regexp {^(unit|sram):(.*)$} $key -> type unit] && $count > $most} {
            set best $unit
            set most $count
        }
    }
    if {$best eq ""} {
        set best $source_unit
    }
    set detail [expr {$sram ? "sram" : "-"}]
    switch -- $best {
        u_rob   { return [list rob $detail] }
        u_mbb   { return [list mbb $detail] }
        -       { return {unloaded -} }
        default { return [list unit:$best $detail] }
    }
}

set rows {}
set instances {}
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
        continue
    }
    lassign [classify $inst] class detail
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set out [pin_of $inst 1]
    set fanout 0
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set fanout [expr {[llength [[$out getNet] getITerms]] + [llength [[$out getNet] getBTerms]] - 1}]
    }
    lappend rows [list [$inst getName] [$master getName] $area $class $detail $fanout $::source]
    lappend instances [sta::find_instance [$inst getName]]
}

set file [open $output w]
puts $file "# instance master area_um2 class detail fanout source"
foreach row $rows {
    puts $file [join $row " "]
}
close $file
puts "census: [llength $rows] buffers and inverters classed, wires from $wires"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------
# Default activities at the slow corner: a ranking of the classes, not
# the sign-off figure.

report_power > $::env(CENSUS_OUTPUT).power_total
report_power -instances $instances -digits 6 > $::env(CENSUS_OUTPUT).power
puts "census: power of [llength $instances] cells written"
