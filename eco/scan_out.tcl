source [file dirname [info script]]/../flow/settings.tcl

# The routed database of release 1.2 is read as it is, and the ECO writes only into its own folder.
set start [env_or ECO_START build/flow/final.odb]
set gate_master AND2x2_ASAP7_75t_L
set gate_prefix scan_out_gate
set buffer_prefix scan_out_buffer
# Rows next to the south edge in which the new cells may stand, and the sites kept free beside them and
# beside clock cells
set search_rows 8
set fill_margin 2
set clock_margin 6

define_corners slow fast
foreach corner {slow fast} {
    set suffix [dict get {slow _SS_ fast _FF_} $corner]
    foreach lib $lib_files {
        set path [string map [list _SS_ $suffix] $lib]
        if {![file exists $path]} {
            set path $lib
        }
        read_liberty -corner $corner $path
    }
}
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

# SNAPSHOT

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names [lmap iterm [$net getITerms] {$iterm getName}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set places_before [cell_places]
set pins_before [net_pins]

# GATES

# Each chain's output buffer now drives an AND gate whose other input is scan_mode, and a new buffer of the
# same kind drives the pin from the gate, so the pin is low whenever scan_mode is low and keeps a buffer of
# its own. The chain and its long nets stay as they are, so only short nets at the south edge change.
set gate_lib_master [$db findMaster $gate_master]
set mode_net [$block findNet scan_mode]
if {$mode_net eq "NULL"} {
    error "no scan_mode net"
}
set gates {}
set new_cells {}
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {list [$b getName] $b}]] {
    lassign $bterm name bterm
    if {![regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
        continue
    }
    set pin_net [$bterm getNet]
    set pin_iterms [$pin_net getITerms]
    if {[llength $pin_iterms] != 1 || ![[lindex $pin_iterms 0] isOutputSignal]} {
        error "$name: expected one output buffer on the pin's net, found [llength $pin_iterms] pins"
    }
    set buffer_output [lindex $pin_iterms 0]
    set buffer [$buffer_output getInst]
    if {![is_repeater $buffer]} {
        error "$name: [$buffer getName] is not a buffer"
    }

    set chain_net [odb::dbNet_create $block scan_out_chain_$chain]
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    $buffer_output disconnect
    $buffer_output connect $chain_net
    set gate [odb::dbInst_create $block $gate_lib_master ${gate_prefix}_$chain]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $gated_net
    set port_buffer [odb::dbInst_create $block [$buffer getMaster] ${buffer_prefix}_$chain]
    [$port_buffer findITerm A] connect $gated_net
    [$port_buffer findITerm Y] connect $pin_net

    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend gates $gate
    lappend new_cells [list $gate $pin_x] [list $port_buffer $pin_x]
    puts "ECO: $name gated by [$gate getName] behind [$buffer getName], driven by [$port_buffer getName]"
}
if {[llength $gates] != $scan_chains} {
    error "found [llength $gates] scan outputs, expected $scan_chains"
}

# PLACEMENT

# Each new cell goes into the run of fill nearest its pin, in the rows next to the south edge, with a site of
# fill left on each side so that no padded neighbour is touched. Only the fill under the new cells is taken
# out, and every other cell is locked, so legalization can move the new cells alone. Two sites on each side
# moved the cells next to the clk_core root buffer, whose pin wire the router then rewrote.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set low_y [$core yMin]
set high_y [expr {[$core yMin] + $search_rows * $row_height}]

proc fill_runs {block low_y high_y} {
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] >= $low_y && [$box yMin] <= $high_y} {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] isFiller]]
        }
    }
    set runs {}
    dict for {y cells} $rows {
        set start ""
        set end ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x_min x_max filler
            if {$filler && $start ne "" && $x_min == $end} {
                set end $x_max
                continue
            }
            if {$start ne ""} {
                lappend runs [list $y $start $end]
            }
            set start [expr {$filler ? $x_min : ""}]
            set end [expr {$filler ? $x_max : ""}]
        }
        if {$start ne ""} {
            lappend runs [list $y $start $end]
        }
    }
    return $runs
}

set runs [fill_runs $block $low_y $high_y]

# Clock cells keep their pin wires: the router rewrote the clk_core root buffer's when a cell went beside it.
set clock_clear [expr {$clock_margin * $site_width}]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $low_y || [$box yMin] > $high_y} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend taken [list [$box yMin] [expr {[$box xMin] - $clock_clear}] [expr {[$box xMax] + $clock_clear}]]
            break
        }
    }
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach entry $new_cells {
    lassign $entry cell target_x
    set target_y [$core yMin]
    set width [[$cell getMaster] getWidth]
    set margin [expr {$fill_margin * $site_width}]
    set need [expr {$width + 2 * $margin}]
    set best ""
    foreach run $runs {
        lassign $run y start end
        if {$end - $start < $need} {
            continue
        }
        # Site-aligned origin nearest the pin, the margin in from each end of the run
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($start + $margin, min($end - $margin - $width, $x))}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        if {$x < $start + $margin} {
            incr x $site_width
        }
        set clash 0
        foreach other $taken {
            lassign $other other_y other_low other_high
            if {$other_y == $y && $x - $margin < $other_high && $other_low < $x + $width + $margin} {
                set clash 1
            }
        }
        if {$clash} {
            continue
        }
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y $x]
        }
    }
    if {$best eq ""} {
        error "no run of fill for [$cell getName] near its pin"
    }
    lassign $best cost y x
    lappend taken [list $y $x [expr {$x + $width}]]
    # The orientation first, since setting it moves a flipped cell's box off the location
    $cell setOrient [dict get $row_orient $y]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

set near_fill {}
foreach inst [$block getInsts] {
    set y [[$inst getBBox] yMin]
    if {[[$inst getMaster] isFiller] && $y >= $low_y && $y <= $high_y} {
        lappend near_fill $inst
    }
}
set removed_fill {}
foreach entry $new_cells {
    set box [[lindex $entry 0] getBBox]
    set kept {}
    foreach inst $near_fill {
        set fill [$inst getBBox]
        if {[$fill yMin] == [$box yMin] && [$fill xMax] > [$box xMin] && [$fill xMin] < [$box xMax]} {
            lappend removed_fill [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $inst
        }
    }
    set near_fill $kept
}
puts "ECO: [llength $removed_fill] fill cells taken out"

set new_names [lmap entry $new_cells {[lindex $entry 0] getName}]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
apply_padding
pad_clock_buffers
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# CONSTRAINTS

set ::clock_tree_built 1
read_checked_sdc [env_or FLOW_SHIFT_SDC constraints/shift.sdc]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7

# ROUTING

set trunk_nets [clock_trunk_nets]
set trunk_hook [env_or FLOW_TRUNK_HOOK ""]
if {$trunk_hook ne ""} {
    source $trunk_hook
}
set pin_blockages [block_macro_pin_vias]

# A net is rerouted when its pins changed or one of its cells was added or moved.
global_route -start_incremental
set places_after [cell_places]
set pins_after [net_pins]
set moved {}
dict for {name state} $places_after {
    if {![dict exists $places_before $name]} {
        continue
    }
    if {[dict get $places_before $name] ne $state} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "cells moved by legalization: [lrange $moved 0 9]"
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "ECO: [llength $rerouted] nets to route: [lsort -dictionary $rerouted]"
global_route -end_incremental

detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
lift_blockages $pin_blockages
save_stage scan_out

set report [open $results/reports/eco_changes.rpt w]
puts $report "cells [join $new_names { }]"
puts $report "fill_removed [llength $removed_fill] [join $removed_fill { }]"
puts $report "nets_routed [llength $rerouted] [join [lsort -dictionary $rerouted] { }]"
close $report

# TIMING OF THE CHANGE

# The new cells sit on the scan outputs only, which are timed in the shift mode alone, since the
# functional mode holds scan_mode low.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/eco.spef
}
set ports [get_ports {scan_out*}]
report_checks -path_delay max -corner slow -to $ports -format full_clock_expanded > $results/reports/eco_scan_out_setup.rpt
report_checks -path_delay min -corner fast -to $ports -format full_clock_expanded > $results/reports/eco_scan_out_hold.rpt
foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $ports] 0]
    set slack [get_property $path slack]
    puts "ECO: scan_out $delay slack at $corner [format %.1f $slack] ps"
    if {$slack < 0} {
        error "scan_out misses $delay timing at $corner"
    }
}
