source [file dirname [info script]]/settings.tcl

# CORNERS

# Setup is repaired at SS and hold at SS and FF, so both corners are loaded.
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    set fast_lib [string map {_SS_ _FF_} $lib]
    if {![file exists $fast_lib]} {
        set fast_lib $lib
    }
    read_liberty -corner fast $fast_lib
}
read_db [env_or FLOW_PLACED $results/placed.odb]
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# The tree builder legalizes its own buffers, so the padding is in force before it runs.
apply_padding
pad_clock_buffers

# TREE

# Macro clock pins stay on the register tree. Balanced with the flops, their inputs need little hold
# padding. Hung on buffers of their own below the leaf level, they came one stage late.
set clock_skew_target 40
set clock_slew_target 55

# Trunks are priced on M6 and M7, where they will be routed.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7

# The tree builder would otherwise spend skew on timing, and the 80 ps budget covers routing too.
# Trunks keep the default spacing, see below.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -max_skew $clock_skew_target -max_slew $clock_slew_target -apply_ndr none
connect_supplies
apply_padding
pad_clock_buffers
detailed_placement

# UNBUFFERED CLOCKS

# A clock with few registers can be left with no tree at all, which sign-off refuses, so every port
# that still drives its sinks directly gets one buffer.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        if {[dict get [clock_nets_below $net] [$net getName]] ne "leaf"} {
            continue
        }
        set name [get_full_name $clock]
        insert_buffer -net [$net getName] -buffer_cell BUFx12_ASAP7_75t_L \
            -buffer_name clkbuf_${name}_root -net_name ${name}_root
        puts "Clock $name had no tree, so it gets a root buffer"
    }
}

# TRUNK NETS

# Trunks get no wider spacing: with it the router could not reach an M6 track straight above a buffer
# pin and left M5 jogs beside the via stacks. Their layers are set at routing.
puts "Clock trunk nets: [llength [clock_trunk_nets]]"

source [file dirname [info script]]/scan_reorder.tcl

# TIMING REPAIR

set ::clock_tree_built 1
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup -setup_margin 0

# The hold delay cells give more delay per cell than buffers, so they are freed for hold repair alone.
# Most hold ends are scan links between flops of different leaf buffers.
# The repair pads every end that meets hold narrowly unless its margin is below zero. Only real misses
# are mended at each stage, and the ECO mends the last ones on extracted parasitics.
set hold_margin -0.1
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# LEGALIZATION

apply_padding
pad_clock_buffers
detailed_placement
check_placement -verbose

# REPORTS

estimate_parasitics -placement
report_clock_skew > $results/reports/cts_skew.rpt
report_clock_latency > $results/reports/cts_latency.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded > $results/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $results/reports/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage cts
