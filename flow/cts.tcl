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

# CLOCK NETWORK

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Nets of the tree below a net, each with its kind: leaf where it feeds a sink, trunk where it feeds
# only repeaters and clock gates.
proc clock_nets_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        set kind trunk
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst] || [is_clock_gate $inst]} {
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend queue $next
                }
            } else {
                set kind leaf
            }
        }
        dict set found [$net getName] $kind
    }
    return $found
}

proc feeds_registers {net} {
    dict for {name kind} [clock_nets_below $net] {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_macro $inst] && ![is_repeater $inst] && ![is_clock_gate $inst]} {
                return 1
            }
        }
    }
    return 0
}

# MACRO CLOCK PINS

# The tree builder would put the SRAMs and register files on a tree of their own, clocked well ahead
# of the flops. Their clock pins are taken off now and hung on the register tree once it stands.
# A gated clock that reaches macros alone keeps them, since there is no register tree to hang them on.
set macro_clock_pins {}
set kept 0
foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![feeds_registers $net]} {
            incr kept
            continue
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
    }
}
foreach entry $macro_clock_pins {
    [lindex $entry 0] disconnect
}
puts "Macro clock pins taken off the tree: [llength $macro_clock_pins], left on their own gated clock: $kept"

# TREE

set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx24_ASAP7_75t_L
set clock_skew_target 40
set clock_slew_target 55

# The tree builder would otherwise spend skew on timing, and the 80 ps budget covers routing too.
# The trunk rule is given by hand below, so the builder adds none of its own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -max_skew $clock_skew_target -max_slew $clock_slew_target -apply_ndr none

# MACRO CLOCK PINS ON THE TREE

proc distance {iterm_a iterm_b} {
    set a [$iterm_a getBBox]
    set b [$iterm_b getBBox]
    return [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

# A macro clock pin loads as much as fifty flops, so each gets a buffer of its own beside the leaf
# buffer that passes nearest. It then sits one level down the register tree like the flops.
set macro_count 0
foreach entry $macro_clock_pins {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    set best ""
    set best_distance 0
    dict for {name kind} [clock_nets_below $root] {
        if {$kind ne "leaf"} {
            continue
        }
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            continue
        }
        foreach other [$net getITerms] {
            set gap [distance $iterm $other]
            if {$best eq "" || $gap < $best_distance} {
                set best $driver
                set best_distance $gap
            }
        }
    }
    if {$best eq ""} {
        $iterm connect $root
        continue
    }
    set leaf_buffer [$best getInst]
    incr macro_count
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$macro_count]
    set net [odb::dbNet_create $block clknet_macro_$macro_count]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            foreach input [$leaf_buffer getITerms] {
                if {[$input isInputSignal]} {
                    $pin connect [$input getNet]
                }
            }
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    $iterm connect $net
    set box [$iterm getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s gets %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$buffer getName] [$leaf_buffer getName] [microns $best_distance]]
}
connect_supplies
apply_padding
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

# TRUNK RULE

# Trunk nets get double spacing. Their layers (M6 and M7) are set at global routing.
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk_count 0
set leaf_count 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} {
            continue
        }
        dict for {name kind} [clock_nets_below [$bterm getNet]] {
            if {$kind eq "trunk"} {
                assign_ndr -ndr clock_trunk -net $name
                incr trunk_count
            } else {
                incr leaf_count
            }
        }
    }
}
puts "Clock nets: $trunk_count trunk, $leaf_count leaf"

# TIMING REPAIR

set ::clock_tree_built 1
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

set hold_margin 15
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION

apply_padding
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
