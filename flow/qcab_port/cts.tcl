# ------------------------------------------------------------------
# cts.tcl           Port partition clock trees, timing and hold repair
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/clock_reports.tcl
source $::env(FLOW_COMMON)/hold_causes.tcl

set report_dir $::env(REPORT_DIR)
set stage      $::env(LAYOUT_STAGE)

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The trees are routed on M4 to M6 and estimated as M5, whose resistance
# is under half of what the platform's estimate assumes.
set_wire_rc -clock -layer M5

# The skew bound keeps the builder from spending skew on data paths, and
# leaves part of the 60 ps allowed in each domain for routing.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -max_skew $::env(CTS_MAX_SKEW)

report_cts -out_file $report_dir/${stage}_cts.rpt

# Chains again, leaf by leaf
set scan_by_leaf 1
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Port delays count from the mean arrival at the registers from here on.
set ::clock_tree_built 1

# ------------------------------------------------------------------
# LCLK root delay
# ------------------------------------------------------------------

# The link budgets hold about 250 ps of LCLK insertion at SS, as the top
# times the link ports from the lclk pin, but the tree alone gives about
# 155 ps. BUFx4 stages of about 25 ps go between the pin and the tree's
# root, each nearer the pin than the last, until the mean arrival at the
# registers is within half a stage of 250 ps. Repair must keep them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lclk_pin  [[$block findBTerm lclk] getBBox]
set lclk_root [[lindex [[[$block findBTerm lclk] getNet] getITerms] 0] getInst]
lassign [$lclk_root getLocation] root_x root_y
set pin_x [expr {double([$lclk_pin xMin] + [$lclk_pin xMax]) / 2 / $dbu}]
set pin_y [expr {double([$lclk_pin yMin] + [$lclk_pin yMax]) / 2 / $dbu}]
set root_x [expr {double($root_x) / $dbu}]
set root_y [expr {double($root_y) / $dbu}]

set lclk_insertion 250.0
set stage_delay    25.0
set stages         0
estimate_parasitics -placement
while {[mean_clock_arrival LCLK ss] < $lclk_insertion - $stage_delay / 2} {
    if {$stages == 8} {
        error "LCLK root delay: 8 stages leave the mean arrival at [mean_clock_arrival LCLK ss] ps"
    }
    set fraction [expr {max(0.1, 0.85 - 0.15 * $stages)}]
    set location [list [expr {$pin_x + $fraction * ($root_x - $pin_x)}] \
                       [expr {$pin_y + $fraction * ($root_y - $pin_y)}]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
                    -net [get_nets -of_objects [get_ports lclk]] \
                    -location $location -buffer_name lclk_delay -net_name lclk_delay_net]
    set_dont_touch $buffer
    incr stages
    estimate_parasitics -placement
}
puts "LCLK root delay: $stages stages, mean arrival [format %.1f [mean_clock_arrival LCLK ss]] ps at SS"

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every port that switches gets a buffer or inverter at its pin. Ports
# that meet logic directly (resets, valid and credit bits, test_mode, and
# the scan outputs behind their lockup latches) get a BUFx2 beside the
# pin, which repair must keep. Inputs that meet only registers are left to
# hold repair, which pads every one of them at its pin, because buffers on
# all 700 of them crowded the north edge until global routing overflowed.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {cclk lclk}} {
        continue
    }
    set direction [$bterm getIoType]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]] ||
            ($direction eq "INPUT" && [regexp {^SDFH} [$master getName]])} {
            continue
        }
        if {($direction eq "INPUT" && [$iterm isInputSignal]) ||
            ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    if {$direction eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
                        -net [get_nets -of_objects [get_ports [$bterm getName]]] \
                        -location $location -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
                        -location $location -buffer_name port_buffer -net_name port_net]
    }
    set_dont_touch $buffer
    incr port_buffers
}
puts "port buffers: $port_buffers"
detailed_placement

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_trees $report_dir/${stage}_clocks.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup repair pads hold as well, so the count of hold cells starts
# ahead of it.
set before [instance_names]
repair_design
repair_timing -setup

# Hold at both corners. The delay cells serve hold alone, and are
# otherwise barred with the other cells of less than one track's drive.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_hold_causes $before $report_dir/${stage}_hold_causes.rpt

detailed_placement
check_placement

source $::env(FLOW_COMMON)/reports.tcl
report_clock_trees $report_dir/${stage}_clocks.rpt

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
