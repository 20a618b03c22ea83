source [file dirname [info script]]/settings.tcl

load_stage $results/5_scan_stitch.odb
apply_padding

# PORT BUFFERS AND DESIGN RULES

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
connect_supplies

# LEGALIZATION

detailed_placement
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
