# ------------------------------------------------------------------
# census_steps.tcl  Stage replay with names after each repair
# ------------------------------------------------------------------

# The stage script runs unchanged. Each command that adds or removes
# repeaters is wrapped so that the instance names are written after it,
# numbered in the order of the calls.

set step_folder $::env(CENSUS_OUTPUT)
set step_count  0
file mkdir $step_folder

proc write_step_names {command} {
    incr ::step_count
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set path  [format "%s/%02d_%s.names" $::step_folder $::step_count $command]
    set file  [open $path w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        puts $file [format "%s %s %.5f" [$inst getName] [$master getName] \
            [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    }
    close $file
    puts "census step: $path"
}

foreach command $::env(CENSUS_COMMANDS) {
    rename $command census_$command
    proc $command {args} [format {
        set result [census_%1$s {*}$args]
        write_step_names %1$s
        return $result
    } $command]
}

source $::env(CENSUS_SCRIPT)
