source [file dirname [info script]]/settings.tcl

# CORNERS

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    set fast_lib [string map {_SS_ _FF_} $lib]
    if {![file exists $fast_lib]} {
        set fast_lib $lib
    }
    read_liberty -corner fast $fast_lib
}
read_db $results/cts.odb
set ::clock_tree_built 1
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
set_wire_values
set_dont_use $dont_use_cells

# LAYERS

# Clock nets that reach no register or macro clock pin are the trunks, and they keep to M6 and M7.
# Pin access still drops via stacks to the buffers below.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The global router keeps the trunks on M6 and M7, but the detailed router left its guides in short
# M4 and M5 jogs at the buffer pins and ran whole stretches on M5. Each trunk net, the inputs of the
# clock gates included, therefore gets its layer range in the router's own terms from a hook.
set trunk_nets [clock_trunk_nets]
set trunk_hook [env_or FLOW_TRUNK_HOOK ""]
if {$trunk_hook ne ""} {
    source $trunk_hook
} else {
    puts "WARNING: no trunk layer hook, so the trunks have only the global router's layer range"
}
puts "Clock trunk nets: [llength $trunk_nets]"
set pin_blockages [block_macro_pin_vias]

# GLOBAL ROUTE

# An overflow stops the stage here, with the congested routes saved for a look.
proc route_globally {name args} {
    set report $::results/reports/${name}_congestion.rpt
    if {[catch {global_route -congestion_report_file $report {*}$args} message]} {
        write_db $::results/${name}_overflow.odb
        error "global routing left overflow ($message), see $report"
    }
}

route_globally groute
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repairs on global routes see the wires that the placement could only guess.
# As at the tree, only real misses are mended.
set hold_margin -0.1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
apply_padding
pad_clock_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow > $results/reports/groute_setup.rpt
report_checks -path_delay min -corner fast > $results/reports/groute_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage groute

# ANTENNAS

check_antennas -report_file $results/reports/antenna_before.rpt
repair_antennas -ratio_margin 10
apply_padding
pad_clock_buffers
detailed_placement
check_placement -verbose
check_antennas -report_file $results/reports/antenna.rpt
save_stage antenna

# DETAILED ROUTE

detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
lift_blockages $pin_blockages
save_stage route

# REPORTS

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_checks -path_delay max -corner slow -format full_clock_expanded > $results/reports/route_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $results/reports/route_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
