# ------------------------------------------------------------------
# qcab_port.sdc             Partition constraints for the flow
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] qcab_port_common.sdc]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------
# scan_en and test_mode stay free here, so that placement, the tree builder
# and hold repair see the shift paths through open clock gates. Sign-off
# holds them by case analysis in each mode.
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_clock 0.0 $test_controls

# Bound both controls to 1500 ps from this pin to their last sink, in place
# of the core cycle, because no core edge ever samples a change on them.
# Both stay at 0 while the functional clocks run. The tester sets test_mode
# before the first pattern and moves scan_en only between shift and capture,
# and both shift and capture run on the 5000 ps tester clock. A change comes
# at most 2000 ps after a tester edge, the input budget of every pin, so it
# has 5000 - 150 - 2000 = 2850 ps to the next edge. The partition takes
# 1500 ps of that, to its clock gates, scan flops and reset synchronizers,
# and the top 1350 ps, from its pin to this one.
set_max_delay 1500.0 -ignore_clock_latency -from $test_controls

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
