# ------------------------------------------------------------------
# pdn.tcl           Port partition power grid, pins on M6
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# Rails on M1 and M2 follow the rows. Vertical M5 straps collect the
# rails, and horizontal M6 straps carry the supply across the partition
# and are its power pins, which the top reaches from M7. Most of the
# static drop lies in the thin rails between M5 vias, so the M5 pairs
# stand every 2.7 um, which keeps the partition near half of its 1.0%
# share of the drop for 12% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Pins over straps
# An M5 pin in line with an M5 strap could reach the core only by a jog
# in the margin below the strap's end, so it moves to M3 at the same place.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set keep   [expr {round(0.072 * $dbu)}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
            }
        }
    }
}

set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            foreach strap $straps {
                if {[$box xMax] > [lindex $strap 0] && [$box xMin] < [lindex $strap 1]} {
                    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    place_pin -pin_name [$bterm getName] -layer M3 -location [list $x $y] \
                        -force_to_die_boundary
                    incr moved
                    break
                }
            }
        }
    }
}
puts "pdn: $moved pins moved from M5 to M3 clear of the straps"

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
