source [file dirname [info script]]/settings.tcl

load_stage $results/5_scan_stitch.odb
apply_padding

# PORT BUFFERS AND DESIGN RULES

estimate_parasitics -placement
buffer_ports -inputs -outputs
buffer_outputs
repair_design
connect_supplies

# PORT-FED CLOCK GATES

# A gate's clock leads its registers by the depth of its subtree, and the tree moves a gate to the middle of
# its registers. A gate whose enable is an input port's buffer would then get that input across the die
# with little of the cycle left, so it is placed at the buffer, fixed there before the tree, and given the
# SLVT twin of its cell for the shorter setup of its latch.
set block [ord::get_db_block]
set port_gates {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set driver [driver_of [[$inst findITerm ENA] getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]]} {
        continue
    }
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
    if {[llength [$input getBTerms]] == 0} {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} [[$inst getMaster] getName]]]
    $inst setLocation {*}[$buffer getLocation]
    lappend port_gates $inst
    puts "Clock gate [$inst getName] placed at [[lindex [$input getBTerms] 0] getName]"
}

# LEGALIZATION

detailed_placement
foreach inst $port_gates {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# TIMING REPAIR

repair_timing -setup -setup_margin 0
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS

estimate_parasitics -placement
set report $results/reports/6_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $results/reports/6_place_paths.rpt
report_design_area >> $report

lassign [count_slvt] slvt cells
set share [expr {double($slvt) / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100 * $share}]]
set channel [open $report a]
puts $channel [format "slvt_cells %d of %d" $slvt $cells]
close $channel
if {$share > $slvt_share_max} {
    error "SLVT share above [expr {100 * $slvt_share_max}]%"
}

# CHECKS

check_macros
check_supplies
check_constraints
save_stage 6_place
