# CHAINS AS STITCHED

# Scan loads behind buffers and inverters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master)} {
                lappend found $iterm
            } elseif {([is_repeater $inst] || ([scan_out_gate $inst] && $pin eq "A")) && [output_net $inst] ne ""} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

proc scan_pin {inst} {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm D]
    }
    return $pin
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The gate on scan_mode that the stitch puts in front of each scan output
proc scan_out_gate {inst} {
    return [string match scan_out_gate_* [$inst getName]]
}

# The gate and the buffers in front of a scan output that drive nothing else stay with the port, so a
# chain's tail is the gate's chain input, or the input of the first buffer.
proc port_tail {bterm} {
    set load $bterm
    while {1} {
        set net [$load getNet]
        set driver [driver_of $net]
        if {[llength [$net getBTerms]] + [llength [input_loads $net]] != 1 || $driver eq "NULL" ||
            [string match *dbBTerm* $driver]} {
            return $load
        }
        set inst [$driver getInst]
        if {[scan_out_gate $inst]} {
            return [$inst findITerm A]
        }
        if {![is_repeater $inst]} {
            return $load
        }
        set load [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    }
}

# From scan_in to scan_out
proc trace_chain {chain} {
    set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
    set elements {}
    set seen {}
    set head ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain reaches [llength $loads] scan loads after [llength $elements] cells"
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$load getName]"
            }
            return [dict create head $head elements $elements tail [port_tail $load]]
        }
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} {
            error "chain $chain loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        if {$head eq ""} {
            set head [$load getNet]
        }
        lappend elements $inst
        set net [output_net $inst]
        if {$net eq ""} {
            error "[$inst getName] on chain $chain drives no net"
        }
    }
}

set stitched {}
set cfg_chain -1
set latch ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set trace [trace_chain $chain]
    lappend stitched $trace
    foreach inst [dict get $trace elements] {
        if {[[$inst getMaster] getName] eq $lockup_master} {
            set cfg_chain $chain
            set latch $inst
        }
    }
}

# CLOCK TREES

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
    }
}

set clocked {}
foreach flop $flops {
    dict lappend clocked [[[$flop findITerm CLK] getNet] getName] $flop
}

# Child nets, flop count and location sum
proc measure_tree {net} {
    set name [$net getName]
    set count 0
    set sum_x 0
    set sum_y 0
    if {[dict exists $::clocked $name]} {
        foreach flop [dict get $::clocked $name] {
            lassign [$flop getLocation] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
    }
    set children {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {!([is_repeater $inst] || [is_clock_gate $inst])} {
            continue
        }
        set child [output_net $inst]
        if {$child eq "" || [dict exists $::tree [$child getName]]} {
            continue
        }
        lassign [measure_tree $child] child_count child_x child_y
        if {$child_count > 0} {
            lappend children $child
            incr count $child_count
            incr sum_x $child_x
            incr sum_y $child_y
        }
    }
    dict set ::tree $name [dict create children $children count $count x $sum_x y $sum_y]
    return [list $count $sum_x $sum_y]
}

set tree {}
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            measure_tree [$bterm getNet]
            dict set roots [$bterm getName] [$bterm getNet]
        }
    }
}

set lost [lmap flop $flops {expr {[dict exists $tree [[[$flop findITerm CLK] getNet] getName]] ? [continue] : $flop}}]
if {[llength $lost] > 0} {
    error "[llength $lost] scan flops hang on no clock tree, [[lindex $lost 0] getName] among them"
}

# LEAF ARRIVALS

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early arrival at the fast corner
set arrival {}
foreach name [dict keys $clocked] {
    set driver [driver_of [$block findNet $name]]
    if {[string match *dbBTerm* $driver]} {
        dict set arrival $name 0.0
    } else {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        dict set arrival $name [get_property $pin arrival_min_rise]
    }
}

# ORDER

# Each tree is walked depth first, so that consecutive leaves share as much of the tree as they can
# and differ little in arrival. At every net the walk goes on to the nearest subtree or the net's own
# flops, and inside a leaf to the nearest flop.
proc distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc nearest {points} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $points]} {incr index} {
        set gap [distance {*}$::here {*}[lindex $points $index]]
        if {$gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
    }
    return $best
}

proc order_leaf {leaf} {
    set left [dict get $::clocked $leaf]
    set order {}
    while {[llength $left] > 0} {
        set index [nearest [lmap flop $left {$flop getLocation}]]
        set flop [lindex $left $index]
        set left [lreplace $left $index $index]
        lappend order $flop
        set ::here [$flop getLocation]
    }
    return $order
}

proc centre {flops} {
    set x [tcl::mathop::+ {*}[lmap flop $flops {lindex [$flop getLocation] 0}]]
    set y [tcl::mathop::+ {*}[lmap flop $flops {lindex [$flop getLocation] 1}]]
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc walk {net} {
    set name [$net getName]
    set items {}
    set centres {}
    foreach child [dict get $::tree $name children] {
        set subtree [dict get $::tree [$child getName]]
        set count [dict get $subtree count]
        lappend items $child
        lappend centres [list [expr {[dict get $subtree x] / $count}] [expr {[dict get $subtree y] / $count}]]
    }
    if {[dict exists $::clocked $name]} {
        lappend items LEAF
        lappend centres [centre [dict get $::clocked $name]]
    }
    set order {}
    while {[llength $items] > 0} {
        set index [nearest $centres]
        set item [lindex $items $index]
        set items [lreplace $items $index $index]
        set centres [lreplace $centres $index $index]
        if {$item eq "LEAF"} {
            lappend order {*}[order_leaf $name]
        } else {
            lappend order {*}[walk $item]
        }
    }
    return $order
}

# The cfg_clk walk starts at the chain's first stitched flop, and the core walk in the south-west
# corner, as the stitch does.
set cfg_flops {}
set cfg_port ""
if {$cfg_chain >= 0} {
    set cfg_port [source_port [[$latch findITerm CLK] getNet]]
    set ::here [[lindex [dict get [lindex $stitched $cfg_chain] elements] 0] getLocation]
    set cfg_flops [walk [dict get $roots $cfg_port]]
}

set core_roots {}
dict for {port net} $roots {
    if {$port ne $cfg_port && [dict get $tree [$net getName] count] > 0} {
        lappend core_roots $net
    }
}
if {[llength $core_roots] != 1} {
    error "scan flops hang on [llength $core_roots] clocks besides the lockup latch's"
}
set ::here [list [[$block getDieArea] xMin] [[$block getDieArea] yMin]]
set core_flops [walk [lindex $core_roots 0]]

set total [expr {[llength $cfg_flops] + [llength $core_flops]}]
set chained [llength [lsearch -all -inline -not -exact [concat {*}[lmap trace $stitched {dict get $trace elements}]] $latch]]
if {$total != $chained} {
    error "the clock trees hold $total scan flops and the chains $chained"
}

# CHAIN CUTS

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    if {$chain == $cfg_chain} {
        set count [expr {$length - [llength $cfg_flops]}]
        set order [concat $cfg_flops [list $latch] [lrange $core_flops $start [expr {$start + $count - 1}]]]
    } else {
        set count $length
        set order [lrange $core_flops $start [expr {$start + $count - 1}]]
    }
    incr start $count

    # A synchronizer's first stage never ends a chain, so the last flop that is not one moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [lindex $order $last] ne $latch && [synchronizer_input [lindex $order $last]]} {
        incr last -1
    }
    if {$last < 0 || [lindex $order $last] eq $latch} {
        error "chain $chain has no flop to end on"
    }
    lappend chains [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# STITCH

# Old links
set emptied {}
foreach trace $stitched {
    foreach inst [dict get $trace elements] {
        set pin [scan_pin $inst]
        dict set emptied [[$pin getNet] getName] 1
        $pin disconnect
    }
    set tail [dict get $trace tail]
    dict set emptied [[$tail getNet] getName] 1
    $tail disconnect
}

# New links
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set trace [lindex $stitched $chain]
    set previous [dict get $trace head]
    foreach inst [lindex $chains $chain] {
        [scan_pin $inst] connect $previous
        set previous [output_net $inst]
    }
    [dict get $trace tail] connect $previous
}

# Repair buffers and inverters left with no load
set removed 0
set pending [dict keys $emptied]
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [input_loads $net]] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "Scan reorder: $removed buffers and inverters left with no load were removed"

# CHECKS

# Chains traced again from the ports
set sizes {}
set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set trace [trace_chain $chain]
    set elements [dict get $trace elements]
    if {$elements ne [lindex $chains $chain]} {
        error "chain $chain does not follow the new order"
    }
    set previous [dict get $trace head]
    foreach inst $elements {
        if {[[scan_pin $inst] getNet] ne $previous} {
            error "[$inst getName] on chain $chain is not driven straight from the cell before it"
        }
        set previous [output_net $inst]
        dict incr seen [$inst getName]
    }
    if {[synchronizer_input [lindex $elements end]]} {
        error "chain $chain ends on a synchronizer"
    }
    lappend sizes [llength [lsearch -all -inline -not -exact $elements $latch]]
}

# Every scan flop on one chain
foreach flop $flops {
    if {![dict exists $seen [$flop getName]] || [dict get $seen [$flop getName]] != 1} {
        error "scan flop [$flop getName] is on no chain or on several"
    }
}

# Lengths within 10%
set longest [tcl::mathfunc::max {*}$sizes]
if {$longest - [tcl::mathfunc::min {*}$sizes] > 0.1 * $longest} {
    error "chains differ by more than 10%"
}

# REPORT

# A hop links flops of different leaves, and its gap is the difference of their leaves' arrivals.
proc summary {orders} {
    set hops 0
    set gaps {}
    set length 0
    foreach order $orders {
        set leaf ""
        set location ""
        foreach inst $order {
            if {$location ne ""} {
                set length [expr {$length + [distance {*}$location {*}[$inst getLocation]]}]
            }
            set location [$inst getLocation]
            if {[$inst findITerm SI] eq "NULL"} {
                set leaf ""
                continue
            }
            set previous $leaf
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $previous ne $leaf} {
                incr hops
                lappend gaps [expr {abs([dict get $::arrival $leaf] - [dict get $::arrival $previous])}]
            }
        }
    }
    set mean [expr {[llength $gaps] ? [tcl::mathop::+ {*}$gaps] / [llength $gaps] : 0}]
    set worst [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
    return [format "%d leaf hops, arrival gap mean %.1f ps and largest %.1f ps, links %.0f um" \
        $hops $mean $worst [microns $length]]
}

puts "Scan reorder: [dict size $clocked] leaves, chains of $sizes flops"
puts "Scan reorder: as stitched [summary [lmap trace $stitched {dict get $trace elements}]]"
puts "Scan reorder: reordered [summary $chains]"

# The chain report is written anew, since the shift simulation reads it beside the final netlist.
set report [open $results/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    puts $report "chain $chain length [lindex $sizes $chain] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
if {$cfg_chain >= 0} {
    puts $report "cfg_clk segment on chain $cfg_chain, [llength $cfg_flops] flops behind the lockup latch"
}
close $report
