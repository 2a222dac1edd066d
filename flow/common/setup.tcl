# ------------------------------------------------------------------
# setup.tcl         Libraries, design and constraints of a stage
# ------------------------------------------------------------------

set design $::env(DESIGN)
set input  $::env(LAYOUT_INPUT)

# The layout tool's own commands, behind procs
source $::env(LAYOUT_HOOKS)

# Libraries by corner
# One corner is read without a corner name, because several corners in
# one session mix their clock latencies in the views and reports.
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_name [string toupper $corner]
    foreach lib [concat $::env(LIBS_$corner_name) $::env(MACRO_LIBS_$corner_name)] {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}

# Design
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef -tech $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef -library $lef
    }
    read_verilog $input
    link_design $design
}

# Constraints
read_sdc $::env(SDC_FILE)

# Wires, from the platform's fitted values
source $::env(PLATFORM_DIR)/setRC.tcl

# Signal wires of a level whose long nets run on the upper layers are
# estimated from those layers. The platform's signal value is that of M3,
# about three times the resistance of M6 and M7.
if {[info exists ::env(SIGNAL_WIRE_LAYERS)]} {
    set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}

# Routing layers, once the floorplan has made tracks
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers \
        -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Cells kept out of repair
set_dont_use $::env(DONT_USE_CELLS)
