# ------------------------------------------------------------------
# port_margins.tcl  Worst slack of each port group, one mode and corner
# ------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Port groups, each a name and its input and output patterns
set groups {
    mesh_req_out     {}          {mesh_req_*}
    mesh_credit_in   {mesh_*_crd} {}
    mesh_wdat_out    {}          {mesh_wdat_*}
    mesh_rsp_in      {mesh_rsp_*} {}
    mesh_rsp_crd_out {}          {mesh_rsp_*}
    link_in          {link*}     {}
    link_out         {}          {link*}
    axi_in           {axi_*}     {}
    axi_out          {}          {axi_*}
    pclk_phase       {}          {pclk_phase}
    resets           {*_rst_n}   {}
    scan_in          {scan_in*}  {}
    scan_out         {}          {scan_out*}
}

proc worst {delay direction patterns} {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend ports $port
            }
        }
    }
    if {![llength $ports]} {
        return "-"
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -path_delay $delay $option $ports -group_path_count 1 \
                          -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format "%.1f" [expr {[get_property $path slack]}]]
}

set report [open $::env(HANDOFF_OUTPUT) w]
foreach {name inputs outputs} $groups {
    set setup {}
    set hold {}
    foreach {patterns direction} [list $inputs input $outputs output] {
        if {[llength $patterns]} {
            lappend setup [worst max $direction $patterns]
            lappend hold  [worst min $direction $patterns]
        }
    }
    puts $report [format "%-18s setup %-10s hold %-10s" $name [join $setup /] [join $hold /]]
}
close $report
