# ------------------------------------------------------------------
# qcab_top.sdc              Top-level constraints for the flow
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# PCLK mux
# ------------------------------------------------------------------
# Cut the test route through the PCLK mux, because with test_mode free
# CCLK would reach the PCLK registers through it and give PCLK an early
# latency that skips the divider. Scan shift times that route in sign-off.
set_disable_timing -from A1 -to Y [get_cells -hierarchical *u_select_gate]

# ------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] qcab_top_common.sdc]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------
# scan_en and test_mode stay free here, so that placement, the tree builder
# and hold repair see the shift paths through open clock gates. Sign-off
# holds them by case analysis in each mode. Both are static while the
# functional clocks run, so they are timed from the core clock's edge with
# a whole cycle for their buffer trees.
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_clock 0.0 $test_controls

# Drop their hold checks, so that the flow spends no padding on pins that
# never change while it times them.
set_false_path -hold -from $test_controls

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# The chain ends are timed from the core clock's edge with nothing outside,
# which is scan shift's minimum, so that hold repair covers them too.
set_input_delay  {*}$core_clock 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock 0.0 [get_ports scan_out*]

# ------------------------------------------------------------------
# Mesh inputs in scan shift
# ------------------------------------------------------------------
# Scan shift drives the mesh inputs with no minimum delay, 40 ps below the
# functional minimum, so the flow repairs hold against that.
set_input_delay {*}$core_clock -min 0.0 $mesh_inputs
