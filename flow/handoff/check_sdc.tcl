# ------------------------------------------------------------------
# check_sdc.tcl     Read-back of a hand-off SDC on its netlist
# ------------------------------------------------------------------

set design $::env(HANDOFF_DESIGN)
set sdc    $::env(HANDOFF_SDC)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
    read_lef -library $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# The make rule fails on any warning or unfound object printed between
# these two lines.
puts "read-back sdc start $sdc"
read_sdc $sdc
puts "read-back sdc end $sdc"

puts "read-back sdc $design [file tail $sdc]: [llength [all_clocks]] clocks,\
      [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
