source [file dirname [info script]]/../flow/settings.tcl

# The worst path to every clk_core endpoint below a slack bound, at SS in func, with its logic levels and
# its cell and wire delay, for scripts/path_groups.py.
set odb [env_or PATH_DB $results/final.odb]
set spef [env_or PATH_SPEF ""]
set bound [env_or PATH_SLACK_BOUND 0]
set out [env_or PATH_OUT $results/reports/path_list.tsv]

define_corners SS
read_libraries
read_db $odb
# Once the tree is built the port delays count from its mean arrival.
if {$spef ne "" || [env_or PATH_TREE 0]} {
    set ::clock_tree_built 1
}
if {$spef ne ""} {
    read_spef -corner SS $spef
}
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
set_wire_values
if {$spef ne ""} {
    read_spef -corner SS $spef
} else {
    estimate_parasitics -placement
}

set channel [open $out w]
puts $channel [join {slack start end levels cell_ps wire_ps launch_ps} "\t"]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
foreach path $paths {
    set points [get_property $path points]
    set cell 0.0
    set wire 0.0
    set levels 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - [lindex $previous 1]}]
            if {[get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $step}]
                incr levels
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_property [lindex $points 0] arrival]
    puts $channel [join [list [format %.1f [get_property $path slack]] $start $end $levels \
        [format %.1f $cell] [format %.1f $wire] [format %.1f $launch]] "\t"]
}
close $channel
puts "PATH LIST [llength $paths] endpoints below $bound ps in $out"
