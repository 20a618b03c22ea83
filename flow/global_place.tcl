source [file dirname [info script]]/settings.tcl

load_stage $results/3_scan_swap.odb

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
