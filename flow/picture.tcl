source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [env_or FLOW_PICTURE_DEF $results/6_place.def]

# The grid and the track blockages are left out, since at this size they hide the cells. Below about
# 1600 pixels across, the viewer draws no standard cells.
set options {}
foreach {control visible} {
    "Layers/M8" false
    "Layers/M9" false
    "Nets/Power" false
    "Nets/Ground" false
    "Blockages/Routing" false
    "Instances/StdCells/*" true
    "Misc/Instances/Names" false
} {
    lappend options -display_option [list $control $visible]
}
save_image -width 1600 {*}$options [env_or FLOW_PICTURE doc/floorplan.png]
