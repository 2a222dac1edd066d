# ------------------------------------------------------------------
# hold_share.tcl    Hold-repair cells of one level by cause
# ------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_COMMON)/hold_causes.tcl

# The repair names every cell that it adds holdN, so the cells standing
# before it are all the others.
set before [dict create]
set repair 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr repair
    } else {
        dict set before [$inst getName] 1
    }
}
if {$repair == 0} {
    error "hold share: no hold-repair cell in $::env(CHECK_ODB)"
}

report_hold_causes $before $::env(CHECK_OUTPUT) $::env(CHECK_SINKS)
