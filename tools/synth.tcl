# ------------------------------------------------------------------
# synth.tcl         Synthesis of one level at the slow corner
# ------------------------------------------------------------------

set top    $::env(SYNTH_TOP)
set outdir $::env(SYNTH_DIR)
file mkdir $outdir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file gives the units, so the LVT sequential library leads.
read_liberty $::env(SYNTH_LIBS)
set_dont_use $::env(DONT_USE_CELLS)

# Wires
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEFS)
source $::env(SET_RC_TCL)

# Registers
# Every register of the source keeps its cell and its polarity, so that
# sign-off can pair registers by name with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Logic is optimised across module borders and then grouped back into
# its modules, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# Sources
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list

set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources
link_design $top

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $outdir/stages

write_netlist -flat -paths $outdir/synth.v
write_register_record -flat $outdir/registers.tsv

# Reports
report_results > $outdir/results.rpt
report_cell_usage > $outdir/cells_by_module.rpt
report_cell_usage -flat > $outdir/cells.rpt
report_checks -path_delay max -group_path_count 20 > $outdir/timing.rpt
report_estimate -path_count 4 > $outdir/estimate.rpt

# Cells by unit and threshold voltage
# Buffers and inverters are counted apart because layout rebuilds most of
# them. A cell belongs to the unit that its hierarchical name begins with.
# Macros and hardened blocks are counted, without area.
set columns {cells buffers registers gates macros L R SL area}
set units   {}
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit   "($top)"
    set slash [string first / $name]
    if {$slash > 0} {
        set unit [string range $name 0 [expr {$slash - 1}]]
    }
    if {![dict exists $units $unit]} {
        foreach column $columns {
            dict set units $unit $column 0
        }
    }
    set counts [list cells]
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq "" || ![string match *_ASAP7_75t_* $master]} {
        lappend counts macros
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend counts buffers
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend counts registers
    } elseif {[regexp {^ICG} $master]} {
        lappend counts gates
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        lappend counts $vt
    }
    foreach column $counts {
        dict set units $unit $column [expr {[dict get $units $unit $column] + 1}]
    }
    if {$lib_cell ne ""} {
        set cell_area [get_property $lib_cell area]
        dict set units $unit area [expr {[dict get $units $unit area] + $cell_area}]
    }
}

set total [dict create]
foreach column $columns {
    dict set total $column 0
}
dict for {unit figures} $units {
    foreach column $columns {
        dict set total $column [expr {[dict get $total $column] + [dict get $figures $column]}]
    }
}

set line [string repeat - 117]
set report [open $outdir/cells_by_unit.rpt w]
puts $report [format "%-28s %8s %8s %9s %6s %6s %7s %7s %7s %11s" \
    unit cells buffers registers gates macros LVT RVT SLVT area_um2]
puts $report $line
foreach unit [lsort [dict keys $units]] {
    set figures [dict get $units $unit]
    puts $report [format "%-28s %8d %8d %9d %6d %6d %7d %7d %7d %11.2f" $unit \
        {*}[lmap column $columns {dict get $figures $column}]]
}
puts $report $line
puts $report [format "%-28s %8d %8d %9d %6d %6d %7d %7d %7d %11.2f" total \
    {*}[lmap column $columns {dict get $total $column}]]
set cells [expr {max(1, [dict get $total cells])}]
puts $report [format "%-28s %8s %8s %9s %6s %6s %6.1f%% %6.1f%% %6.1f%%" share {} {} {} {} {} \
    {*}[lmap vt {L R SL} {expr {100.0 * [dict get $total $vt] / $cells}}]]
puts $report [format "cells without buffers and inverters: %d" \
    [expr {[dict get $total cells] - [dict get $total buffers]}]]
close $report

# The specification allows SLVT on at most 35% of a level's cells.
set slvt_share [expr {100.0 * [dict get $total SL] / $cells}]
if {$slvt_share > 35.0} {
    flow_warning [format "SLVT cells are %.1f%% of the netlist, above 35%%" $slvt_share]
}
