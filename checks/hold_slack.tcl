# ------------------------------------------------------------------
# hold_slack.tcl    Worst hold slack of each repair cause
# ------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)

# A bad database made from the final one has no parasitics of its own, so
# it is given none and timed on placement estimates.
if {$::env(CHECK_SPEF) eq "-"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(CHECK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Endpoints of each cause, as the classification session wrote them
set stream [open $::env(CHECK_SINKS)]
set lines [split [string trim [read $stream]] \n]
close $stream
if {[lindex $lines end] ne "end"} {
    error "hold slack: $::env(CHECK_SINKS) ends early"
}
set endpoints [dict create]
foreach line [lrange $lines 0 end-1] {
    lassign [split $line \t] cause kind name
    if {$kind eq "port"} {
        dict lappend endpoints $cause [get_ports $name]
    } elseif {$kind eq "pin"} {
        dict lappend endpoints $cause [get_pins $name]
    } else {
        error "hold slack: unread line '$line'"
    }
}

# Worst slack at the endpoints of each cause. An endpoint that no clock
# checks has no slack and is counted apart.
set output [open $::env(CHECK_OUTPUT) w]
dict for {cause objects} $endpoints {
    set worst ""
    set unchecked 0
    foreach object $objects {
        set slack [get_property $object slack_min]
        if {$slack eq "" || abs($slack) > 1e20} {
            incr unchecked
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set figure [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    puts $output [format "%s\t%s\t%d\t%d" $cause $figure [llength $objects] $unchecked]
}
puts $output end
close $output
