# ------------------------------------------------------------------
# qcab_port_common.sdc      Partition functional clocks and budgets
# ------------------------------------------------------------------

set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name CCLK -period  740.7 [get_ports cclk]
create_clock -name LCLK -period 1000.0 [get_ports lclk]

set_clock_uncertainty -setup 22.2 [get_clocks CCLK]
set_clock_uncertainty -setup 30.0 [get_clocks LCLK]
set_clock_uncertainty -hold   8.0 [get_clocks {CCLK LCLK}]

# ------------------------------------------------------------------
# Loads and derates
# ------------------------------------------------------------------
set_load 10.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Core-side ports, CCLK
# ------------------------------------------------------------------
# Every preq, wline, cpl and csr bit is registered on both sides of the
# boundary. Of the 718.5 ps that setup uncertainty leaves, 30 ps are the
# skew between the partition's and the top's port registers, 250 ps are
# the partition's and 438.5 ps the top's, so 468.5 ps lie outside. The
# minimums put that skew on the partition's side, so that any hold padding
# on these buses lands here and not in the top's small share of area. An
# output must hold for the 30 ps of skew. An input may change 30 ps before
# the mean edge, less the 20 ps that a top register's clock to output takes
# at the fast corner.
set core_inputs  [get_ports -filter "direction == input"  {preq_* wline_* cpl_*}]
set core_outputs [get_ports -filter "direction == output" {preq_* wline_* cpl_*}]
set core_clock   [at_mean_arrival CCLK]

set_input_delay  {*}$core_clock -max 468.5 $core_inputs
set_input_delay  {*}$core_clock -min -10.0 $core_inputs
set_output_delay {*}$core_clock -max 468.5 $core_outputs
set_output_delay {*}$core_clock -min -30.0 $core_outputs

# The csr ports meet the top's PCLK registers, which are clocked off the
# balance within 50 ps of CCLK, so their minimums carry 50 ps of skew.
set csr_inputs  [get_ports -filter "direction == input"  csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]

set_input_delay  {*}$core_clock -max 468.5 $csr_inputs
set_input_delay  {*}$core_clock -min -30.0 $csr_inputs
set_output_delay {*}$core_clock -max 468.5 $csr_outputs
set_output_delay {*}$core_clock -min -50.0 $csr_outputs

# ------------------------------------------------------------------
# Link ports, LCLK
# ------------------------------------------------------------------
# The top holds no LCLK register and times the link ports from its pin,
# 450 ps each way, and LCLK runs from that pin straight to this one. The
# top's port buffer and channel take up to 50 ps, so these budgets count
# from the edge at the lclk pin too: inputs arrive 500 ps after it and
# outputs are due 500 ps before the next. Every check then holds the
# partition's own LCLK insertion, about 250 ps at the slow corner, as the
# top will see it. An output has 1000 - 30 - 500 - 250 = 220 ps for clock
# to output and wire, and hold padding on an input matches the tree's
# insertion at each corner, which halves at the fast one.
set link_inputs  [get_ports -filter "direction == input"  link_*]
set link_outputs [get_ports -filter "direction == output" link_*]

set_input_delay  -clock LCLK -max 500.0 $link_inputs
set_input_delay  -clock LCLK -min   0.0 $link_inputs
set_output_delay -clock LCLK -max 500.0 $link_outputs
set_output_delay -clock LCLK -min   0.0 $link_outputs

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------
# Bound core-to-link paths to one core cycle, because they carry only Gray
# pointers, Gray credit counts and the ready flag into synchronizers, and
# transmit FIFO rows that the synchronized write pointer guards. The
# shorter period keeps the bits of a Gray word within one sampling edge.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks CCLK] -to [get_clocks LCLK]

# Bound link-to-core paths to one core cycle, because they carry only Gray
# pointers and Gray credit counts into synchronizers, and receive FIFO rows
# that the synchronized write pointer guards.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks LCLK] -to [get_clocks CCLK]

# Drop hold between the asynchronous clocks, where it has no meaning.
set_false_path -hold -from [get_clocks CCLK] -to [get_clocks LCLK]

# Drop hold between the asynchronous clocks, where it has no meaning.
set_false_path -hold -from [get_clocks LCLK] -to [get_clocks CCLK]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
# Bound the raw resets to one core cycle, because they reach only the
# asynchronous clears of the reset synchronizers.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {cclk_rst_n lclk_rst_n}]

# Drop their removal checks, because a release that meets a clock edge
# only unsettles a synchronizer's first stage, which the second resolves.
set_false_path -hold -from [get_ports {cclk_rst_n lclk_rst_n}]
