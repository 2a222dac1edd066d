# ------------------------------------------------------------------
# check_views.tcl   Read-back of a block's abstract and timing models
# ------------------------------------------------------------------

set design  $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)

read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef -library $lef
}
read_lef -library $::env(HANDOFF_LEF)

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(HANDOFF_LIB_[string toupper $corner])
}

read_verilog $::env(HANDOFF_WRAPPER)
link_design ${design}_wrapper

set failed 0

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

set signal_pins {}
set supply_pins {}
array set pins_by_side {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supply_pins "$name [$mterm getSigType] [join [lsort -unique $layers] /] x[llength [$mterm getMPins]]"
        continue
    }
    lappend signal_pins $name
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= 0} {
                set side west
            } elseif {[$box xMax] >= $width} {
                set side east
            } elseif {[$box yMin] <= 0} {
                set side south
            } elseif {[$box yMax] >= $height} {
                set side north
            } else {
                set side inside
            }
            incr pins_by_side($side,$layer)
        }
    }
}

set obstruction_layers {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
        lappend obstruction_layers [$layer getName]
    }
}
set obstruction_layers [lsort -unique -dictionary $obstruction_layers]

puts [format "read-back lef %s: %.3f x %.3f um, %d signal pins" $design \
          [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $signal_pins]]
foreach key [lsort -dictionary [array names pins_by_side]] {
    lassign [split $key ,] side layer
    puts [format "read-back lef %s:   %-6s %-4s %5d" $design $side $layer $pins_by_side($key)]
}
foreach supply $supply_pins {
    puts "read-back lef $design:   supply $supply"
}
puts "read-back lef $design: routing obstructions on [join $obstruction_layers { }]"

if {[array names pins_by_side inside,*] ne ""} {
    puts "read-back FAIL lef $design: pins away from the edges"
    set failed 1
}
foreach supply {POWER GROUND} {
    if {[lsearch -index 1 $supply_pins $supply] < 0} {
        puts "read-back FAIL lef $design: no $supply pin"
        set failed 1
    }
}

# ------------------------------------------------------------------
# Timing models against the abstract
# ------------------------------------------------------------------

proc missing_from {names others} {
    set known [dict create]
    foreach name $others {
        dict set known $name 1
    }
    lsort -dictionary [lmap name $names {expr {[dict exists $known $name] ? [continue] : $name}}]
}

# Pins without an arc, from the model's text: outputs that the model
# marks constant, and inputs that reach no register or output
proc pins_without_arcs {lib} {
    set found {}
    set pin ""
    set stream [open $lib]
    while {[gets $stream line] >= 0} {
        if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set timed 0
            set constant ""
        } elseif {$pin ne "" && [regexp {^    \}} $line]} {
            if {!$timed} {
                lappend found [list $pin $direction $constant]
            }
            set pin ""
        } elseif {$pin ne ""} {
            regexp {^      direction : (\w+);} $line -> direction
            regexp {^      same_signal : "([01])";} $line -> constant
            if {[regexp {^      timing ?\(} $line]} {
                set timed 1
            }
        }
    }
    close $stream
    return $found
}

set instance [get_cells u_block]
foreach corner $corners {
    set cell [lindex [get_lib_cells ${design}_$corner/$design] 0]
    if {$cell eq ""} {
        puts "read-back FAIL lib $design $corner: no cell $design in library ${design}_$corner"
        set failed 1
        continue
    }
    set liberty_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {![regexp {\[} $name] && [llength [get_lib_pins -quiet ${design}_$corner/$design/$name\[*\]]] > 0} {
            continue
        }
        lappend liberty_pins $name
    }
    set only_lef     [missing_from $signal_pins $liberty_pins]
    set only_liberty [missing_from $liberty_pins $signal_pins]
    puts "read-back lib $design $corner: [llength $liberty_pins] pins, [llength $only_lef] only in the LEF,\
          [llength $only_liberty] only in the Liberty"
    set constants {}
    set unused {}
    foreach entry [pins_without_arcs $::env(HANDOFF_LIB_[string toupper $corner])] {
        lassign $entry name direction constant
        if {$direction eq "output" && $constant ne ""} {
            lappend constants $name=$constant
        } elseif {$direction eq "input"} {
            lappend unused $name
        } else {
            puts "read-back FAIL lib $design $corner: $direction pin $name has no arc"
            set failed 1
        }
    }
    puts "read-back lib $design $corner: no arc on [llength $constants] constant outputs and\
          [llength $unused] inputs[expr {[llength $unused] ? " ([join $unused {, }])" : ""}]"
    if {[llength $only_lef] || [llength $only_liberty]} {
        puts "read-back FAIL lib $design $corner: pin sets differ\
              (LEF only: [lrange $only_lef 0 4]; Liberty only: [lrange $only_liberty 0 4])"
        set failed 1
    }
}

# The wrapper links to the abstract and every corner's model.
set unlinked 0
foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq ""} {
        incr unlinked
    }
}
puts "read-back link $design: u_block is [get_property $instance ref_name],\
      [llength [get_pins -of_objects $instance]] pins, $unlinked without a Liberty pin"
if {$unlinked} {
    puts "read-back FAIL link $design: $unlinked pins of u_block have no Liberty pin"
    set failed 1
}

if {$failed} {
    error "read-back of the views of $design failed"
}
puts "read-back views $design: PASS"
