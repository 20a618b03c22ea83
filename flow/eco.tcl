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
read_db $results/route.odb
set ::clock_tree_built 1
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]

# PARASITICS

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$name.spef
    read_spef -corner slow $::results/$name.spef
    read_spef -corner fast $::results/$name.spef
}

extract eco_before
report_checks -path_delay max -corner slow > $results/reports/eco_before_setup.rpt
report_checks -path_delay min -corner fast > $results/reports/eco_before_hold.rpt
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $pins
}

set cells_before [cell_state]
set pins_before [net_pins]

# REPAIR

set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

apply_padding
detailed_placement
check_placement -verbose

# TOUCHED NETS

# A net is rerouted when its pins changed or one of its cells was added, resized or moved.
set cells_after [cell_state]
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}
set pins_after [net_pins]
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set reroute [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set reroute 1
            break
        }
    }
    if {$reroute && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO: [dict size $changed_cells] cells added, resized or moved, $touched nets to reroute"
global_route -end_incremental

# DETAILED ROUTE

detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_stage eco

# REPORTS

extract eco
report_checks -path_delay max -corner slow -format full_clock_expanded > $results/reports/eco_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $results/reports/eco_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
