# ------------------------------------------------------------------
# clock_reports.tcl Skew and insertion delay of each clock
# ------------------------------------------------------------------

# Writes the skew at setup and hold checks, and the earliest and latest
# arrival at register clock pins, of each clock at each corner of the
# session.
proc report_clock_trees {file} {
    set report [open $file w]
    foreach corner $::env(CORNERS) {
        foreach clock [get_clocks *] {
            puts $report "clock [get_name $clock] corner $corner"
            with_output_to_variable text {
                report_clock_latency -clock $clock -corner $corner -digits 1
            }
            puts $report $text
            with_output_to_variable text {
                report_clock_skew -setup -clock $clock -corner $corner -digits 1
            }
            puts $report $text
            with_output_to_variable text {
                report_clock_skew -hold -clock $clock -corner $corner -digits 1
            }
            puts $report $text
        }
    }
    close $report
}
