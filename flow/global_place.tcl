source [file dirname [info script]]/settings.tcl

load_stage $results/3_scan_swap.odb

# INPUT REGISTERS AT THEIR PINS

# The R hold register's gate takes m_axi_rvalid alone, but its clock leads the registers by its own
# subtree. Kept beside the R pins with its registers, the gate gets the enable from the pin at once and
# a short subtree. The region spans the pins' height, from the east macros to the core's edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {![string match $hold_register_pins [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
}
set region_x0 [$core xMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[is_macro $inst] && [$box yMin] < $pin_high && [$box yMax] > $pin_low} {
        set region_x0 [expr {max($region_x0, [$box xMax] + [dbu $macro_halo])}]
    }
}
set region_y0 [expr {max([$core yMin], $pin_low - [dbu $hold_register_reach])}]
set region_y1 [expr {min([$core yMax], $pin_high + [dbu $hold_register_reach])}]
set region [odb::dbRegion_create $block hold_register]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x0 $region_y0 [$core xMax] $region_y1
set group [odb::dbGroup_create $region hold_register]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $hold_register_cells {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
puts [format "R hold register: %d cells in %.1f x %.1f um at x %.1f" $members \
    [microns [expr {[$core xMax] - $region_x0}]] [microns [expr {$region_y1 - $region_y0}]] [microns $region_x0]]
if {$members == 0} {
    error "no cell matches $hold_register_cells"
}

# GLOBAL PLACEMENT

puts "Padded masters: [apply_padding]"
global_placement -timing_driven -routability_driven -density $place_density

# The placed views of the CI flow are legalized, since global placement leaves a few of the
# buffers that it adds on the keep-out and on macro halos.
detailed_placement
check_placement

# CHECKS

check_macros
check_supplies
check_constraints
estimate_parasitics -placement
report_worst_slack -max > $results/reports/4_global_place.rpt
report_tns >> $results/reports/4_global_place.rpt
save_stage 4_global_place
