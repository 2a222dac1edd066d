# ------------------------------------------------------------------
# pdn.tcl           Top power grid, M1 to M9
# ------------------------------------------------------------------

source $::env(FLOW_COMMON)/setup.tcl

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# The top's share of the static drop is 2.0% of the supply, 14 mV at the
# typical corner, and its grid also feeds the partitions through their
# M6 pins. The drop gathers where the logic is densest, so the pitch of
# the lower straps decides it. On a placed top, with its cells at the
# analysis' default activity (about 220 mW), 2.5 and 1.5 mW per macro
# and 23 mW per partition (1.6 W/mm2), the worst drop on VDD was:
#
#   pitch M5   M6     M7     M8, M9   worst drop
#         10.8 10.8   10.8   21.6     45 mV
#         5.4  5.4    10.8   21.6     19 mV
#         2.7  5.4    10.8   21.6     10 mV
#         2.7  5.4    10.8   10.8      8 mV
#
# The last is used. It came to 7 mV on VDD and 10 mV on VSS (1.0% and
# 1.5% of the supply) on a later placement, which leaves room for the
# feed points and for the workload's own activity. M7 keeps the wide pitch
# because it carries the top's long signals; M8 and M9 carry none. The
# straps take about 14% of the tracks of M5 and of M6 and 12% of M7.

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 2.7  -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.8 -offset 5.4

# Vias from M6 to M7 and from M8 to M9 are drawn at a wider cut pitch,
# because pdngen's default arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------
# Each partition's grid ends in M6 pins. The top's M7 straps cross them
# and drop vias onto them.

define_pdn_grid -name partitions -macro -cells {qcab_port} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. M5
# straps over each macro take them up to the core grid's M6.

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo {1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $::env(LAYOUT_OUTPUT).odb
write_def $::env(LAYOUT_OUTPUT).def
