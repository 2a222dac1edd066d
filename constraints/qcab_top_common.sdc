# ------------------------------------------------------------------
# qcab_top_common.sdc       Top-level functional clocks and budgets
# ------------------------------------------------------------------

set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
create_clock -name CCLK  -period  740.7 [get_ports cclk]
create_clock -name LCLK0 -period 1000.0 [get_ports lclk0]
create_clock -name LCLK1 -period 1000.0 [get_ports lclk1]
create_clock -name LCLK2 -period 1000.0 [get_ports lclk2]
create_clock -name LCLK3 -period 1000.0 [get_ports lclk3]

# Create PCLK on the clock mux output, a gate after the divider register,
# because the tree builder fails on a generated clock at a divider's own
# output. With test_mode at 0 the mux passes only the divider. The gate is
# found by its instance name alone, since synthesis sees the hierarchy and
# layout and sign-off a flat netlist.
set pclk_mux [get_cells -hierarchical *u_select_gate]

create_generated_clock -name PCLK -source [get_ports cclk] -divide_by 2 \
    [get_pins -of_objects $pclk_mux -filter "direction == output"]

set_clock_uncertainty -setup 22.2 [get_clocks CCLK]
set_clock_uncertainty -setup 44.4 [get_clocks PCLK]
set_clock_uncertainty -setup 30.0 [get_clocks {LCLK0 LCLK1 LCLK2 LCLK3}]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ------------------------------------------------------------------
# Loads and derates
# ------------------------------------------------------------------
set_load 10.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The kit gives the SRAMs a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Mesh channels, CCLK
# ------------------------------------------------------------------
set mesh_inputs  [get_ports -filter "direction == input"  mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set core_clock   [at_mean_arrival CCLK]

set_input_delay  {*}$core_clock -max 480.0 $mesh_inputs
set_input_delay  {*}$core_clock -min  40.0 $mesh_inputs
set_output_delay {*}$core_clock -max 480.0 $mesh_outputs
set_output_delay {*}$core_clock -min -30.0 $mesh_outputs

# ------------------------------------------------------------------
# Link ports, LCLK0 to LCLK3
# ------------------------------------------------------------------
# The top holds no LCLK register, so each group is timed from its clock
# pin, and the partition's views carry its own insertion delay.
foreach port {0 1 2 3} {
    set link_inputs  [get_ports -filter "direction == input"  link${port}_*]
    set link_outputs [get_ports -filter "direction == output" link${port}_*]
    set link_clock   [at_mean_arrival LCLK$port]

    set_input_delay  {*}$link_clock -max 450.0 $link_inputs
    set_input_delay  {*}$link_clock -min   0.0 $link_inputs
    set_output_delay {*}$link_clock -max 450.0 $link_outputs
    set_output_delay {*}$link_clock -min   0.0 $link_outputs
}

# ------------------------------------------------------------------
# AXI4-Lite register port, PCLK
# ------------------------------------------------------------------
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set axi_clock   [at_mean_arrival PCLK]

set_input_delay  {*}$axi_clock -max 740.0 $axi_inputs
set_input_delay  {*}$axi_clock -min   0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 740.0 $axi_outputs
set_output_delay {*}$axi_clock -min   0.0 $axi_outputs

# pclk_phase tells the AXI master which core edge PCLK rises on, so it is
# a CCLK output with half a core cycle outside.
set_output_delay {*}$core_clock -max 370.0 [get_ports pclk_phase]
set_output_delay {*}$core_clock -min   0.0 [get_ports pclk_phase]

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------
# The top's own logic never crosses between the core and link clocks. The
# paths that do are scan hops, sampled only in scan shift. Chains 0 to 4
# leave each partition from a lockup latch on its LCLK and enter the next
# partition, or scan_out, at a CCLK register. The top's own segments run
# on CCLK and PCLK and enter u_port0 at a CCLK register too, so no
# core-to-link path exists at this level and only the link-to-core
# direction is bounded. The raw resets and test controls that reach a
# partition's LCLK logic from their ports keep their own bounds.

# Bound link-to-core paths to one core cycle, because they carry only scan
# data.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks {LCLK0 LCLK1 LCLK2 LCLK3}] -to [get_clocks {CCLK PCLK}]

# Drop hold between the asynchronous clocks, where it has no meaning.
set_false_path -hold -from [get_clocks {LCLK0 LCLK1 LCLK2 LCLK3}] -to [get_clocks {CCLK PCLK}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------
set reset_ports [get_ports {cclk_rst_n pclk_rst_n lclk0_rst_n lclk1_rst_n lclk2_rst_n lclk3_rst_n}]

# Bound the raw resets to one core cycle, because they reach only the
# asynchronous clears of the reset synchronizers, here and in the partitions.
set_max_delay 740.7 -ignore_clock_latency -from $reset_ports

# Drop their removal checks, because a release that meets a clock edge
# only unsettles a synchronizer's first stage, which the second resolves.
set_false_path -hold -from $reset_ports
