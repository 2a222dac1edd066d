# ------------------------------------------------------------------
# floorplan.tcl     Port partition outline, rows, taps and pins
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The core holds the standard-cell area at the starting utilization, with
# the planned 120 x 141 um aspect. Each plain flip-flop counts at the area
# of its scan twin, because the swap follows at once and adds about a
# fifth to the synthesized area. The width is capped so that four
# partitions and three 10 um channels fit the 530 um die with 6 um to
# each side. Width snaps to the site, height to row pairs.
set utilization 0.64
set aspect      [expr {141.0 / 120.0}]
set max_width   122.0
set site_width  0.054
set row_height  0.27
set margin_x    [expr {20 * $site_width}]
set margin_y    [expr {4 * $row_height}]

set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])(_ASAP7_75t_.*)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx$size$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area  [expr {$cell_area / $utilization}]
set core_width [expr {min($max_width, sqrt($core_area / $aspect))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells with scan %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# Taps every 50 um in each row, staggered by 25 um between rows, give
# each well a tap every 25 um, so every cell lies within about 13 um of
# a tap along both of its wells (the kit allows 30 um).
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Places ports in the given order, evenly over a stretch of one edge,
# cycling through the layers. Each pin then moves to the nearest free
# track of its layer on the die edge.
proc place_edge {ports edge from to layers} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
        }
        place_pin -pin_name $port -layer [lindex $layers [expr {$index % [llength $layers]}]] \
            -location $location -force_to_die_boundary
        incr index
    }
}

# Ports that match each pattern in turn, buses in bit order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {$name ni $names} {
                lappend matches $name
            }
        }
        lappend names {*}[lsort -dictionary $matches]
    }
    return $names
}

# Clocks at the middle of their edges
set centre [expr {$die_width / 2}]
place_pin -pin_name cclk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
place_pin -pin_name lclk -layer M5 -location [list $centre 0] -force_to_die_boundary

# Core side on the north edge, on M3 and M5 in turn
set north [port_names {
    preq_valid preq_op* preq_tag* preq_len preq_addr* preq_*
    wline_valid wline_half wline_data* wline_mask* wline_*
    cpl_valid cpl_kind cpl_tag* cpl_half cpl_len cpl_status* cpl_data* cpl_*
    csr_*
}]
place_edge $north north 4.0 [expr {$die_width - 4.0}] {M3 M5}

# Link ports on the south edge, in the order of the link interface
set south [port_names {
    link_rx_valid link_rx_hdr link_rx_data* link_rx_tag* link_rx_half link_rx_chunk*
    link_rx_be* link_rx_crd_req* link_rx_crd_wd* link_ready
    link_tx_valid link_tx_hdr link_tx_data* link_tx_tag* link_tx_half link_tx_chunk*
    link_tx_crd_hdr* link_tx_crd_dat* link_*
}]
place_edge $south south 4.0 [expr {$die_width - 4.0}] {M3 M5}

# Resets, test controls and scan inputs on the west edge
set west [port_names {cclk_rst_n lclk_rst_n test_mode scan_en scan_in*}]
place_edge $west west 4.0 [expr {$die_height - 4.0}] {M4}

# Scan outputs on the east edge
set east [port_names {scan_out*}]
place_edge $east east 4.0 [expr {$die_height - 4.0}] {M4}

# Every port has a side
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a side: [lrange $unplaced 0 20]"
}
puts "floorplan: north [llength $north], south [llength $south], west [llength $west], east [llength $east] pins"

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
