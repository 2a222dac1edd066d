# ------------------------------------------------------------------
# picture.tcl       Picture of a placed level
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Units in colour, each by the start of its cells' names
set group 0
foreach unit $::env(PICTURE_UNITS) {
    select -type Inst -name "${unit}.*" -highlight [expr {$group % 8}]
    incr group
}

# Cells and pins, without the supply grid
gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# About 700 pixels along the longer side
set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
save_image -resolution [expr {max($width, $height) / 700.0}] \
    -area [list 0 0 $width $height] $::env(PICTURE)
exit
