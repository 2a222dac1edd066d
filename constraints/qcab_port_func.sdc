# ------------------------------------------------------------------
# qcab_port_func.sdc        Partition functional mode for sign-off
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------
# Hold test_mode at 0, because functional operation never sets it.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0, because functional operation never sets it.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source [file join [file dirname [info script]] qcab_port_common.sdc]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
# Bound scan_in to one core cycle with no hold check, because it carries
# data only in scan shift, which times it against the tester clock.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports scan_in*]

# Drop its hold check, for the same reason.
set_false_path -hold -from [get_ports scan_in*]

# Bound scan_out to one core cycle with no hold check, because it carries
# data only in scan shift, which times it against the tester clock.
set_max_delay 740.7 -ignore_clock_latency -to [get_ports scan_out*]

# Drop its hold check, for the same reason.
set_false_path -hold -to [get_ports scan_out*]
