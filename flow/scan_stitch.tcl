source [file dirname [info script]]/settings.tcl

load_stage $results/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN CELLS

set core_cells {}
set cfg_cells {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_of $inst] {
        clk_core { lappend core_cells $inst }
        cfg_clk { lappend cfg_cells $inst }
        default { error "scan flop [$inst getName] has no clock port" }
    }
}
set total [expr {[llength $core_cells] + [llength $cfg_cells]}]
puts "Scan flops: [llength $core_cells] on clk_core, [llength $cfg_cells] on cfg_clk"

proc x_of {inst} { return [lindex [$inst getLocation] 0] }
proc y_of {inst} { return [lindex [$inst getLocation] 1] }
proc by_x {a b} { return [expr {[x_of $a] - [x_of $b]}] }
proc by_y {a b} { return [expr {[y_of $a] - [y_of $b]}] }

# CHAIN LENGTHS

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}

# The cfg_clk flops open the chain whose strip holds their centre.
set core_cells [lsort -command by_x $core_cells]
set cfg_chain 0
if {[llength $cfg_cells] > 0} {
    set centre [expr {[tcl::mathop::+ {*}[lmap inst $cfg_cells {x_of $inst}]] / [llength $cfg_cells]}]
    set rank 0
    foreach inst $core_cells {
        if {[x_of $inst] >= $centre} {
            break
        }
        incr rank
    }
    set cfg_chain [expr {min($scan_chains - 1, $rank * $scan_chains / max(1, [llength $core_cells]))}]
}

# CHAIN ORDER

# Each chain takes a strip of the die from west to east, runs north on the west half of the strip
# and comes back south on the east half, so that both of its ends lie near the south edge.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $cfg_chain} {
        set count [expr {$count - [llength $cfg_cells]}]
    }
    set strip [lsort -command by_x [lrange $core_cells $start [expr {$start + $count - 1}]]]
    incr start $count
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]] \
        [lreverse [lsort -command by_y [lrange $strip $half end]]]]
    if {$chain == $cfg_chain && [llength $cfg_cells] > 0} {
        set order [concat [lsort -command by_y $cfg_cells] [list LOCKUP] $order]
    }
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [lindex $order $last] ne "LOCKUP" && [synchronizer_input [lindex $order $last]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    }
    if {[synchronizer_input [lindex $order end]]} {
        error "chain $chain ends on a synchronizer"
    }
    lappend chains $order
}

# STITCH

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the netlist has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        if {$net eq "NULL"} {
            error "a net named $name is left behind"
        }
        $bterm connect $net
    }
    return $net
}

# The buffers and tie that held a scan output low go once the port is taken off its net.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set used 0
            set inputs {}
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL"} {
                    continue
                }
                if {[$other isOutputSignal] && $other_net ne $net} {
                    set used 1
                } elseif {[$other isInputSignal]} {
                    lappend inputs $other_net
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
                lappend pending {*}$inputs
            }
        }
        odb::dbNet_destroy $net
    }
}

set scan_out_gate_master [$db findMaster $scan_out_gate]
if {[llength $cfg_cells] > 0} {
    set lockup_clock [[[lindex $cfg_cells end] findITerm CLK] getNet]
}
set report [open $results/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net scan_in\[$chain\]]
    set order [lindex $chains $chain]
    foreach element $order {
        if {$element eq "LOCKUP"} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$chain]
            lassign [[lindex $cfg_cells end] getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect $lockup_clock
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            continue
        }
        set scan_input [$element findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$element findITerm QN] getNet]
    }
    # The chain's output is held low by scan_mode outside shift, as the RTL holds the port.
    free_output scan_out\[$chain\]
    set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_mode]
    [$gate findITerm Y] connect [port_net scan_out\[$chain\]]
    set flops [expr {[llength $order] - ($chain == $cfg_chain && [llength $cfg_cells] > 0 ? 1 : 0)}]
    puts $report "chain $chain length $flops first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
puts $report "cfg_clk segment on chain $cfg_chain, [llength $cfg_cells] flops behind the lockup latch"
close $report

set sizes [lmap order $chains {llength [lsearch -all -inline -not -exact $order LOCKUP]}]
set longest [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
puts "Chain lengths: $sizes"
if {$longest - $shortest > 0.1 * $longest} {
    error "chains differ by more than 10%"
}

# SCAN ENABLE TREE

# Every chain gets its own buffer from scan_en, which drives one buffer for each run of
# consecutive flops along the chain.
set enable_root [port_net scan_en]
set buffer_master [$db findMaster $scan_buffer]

proc add_buffer {name input x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_y]
    [$buffer findITerm Y] connect $output
    return $output
}

proc centre {insts} {
    set count [llength $insts]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $insts {x_of $inst}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $insts {y_of $inst}]] / $count}]
    return [list $x $y]
}

set enable_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lsearch -all -inline -not -exact [lindex $chains $chain] LOCKUP]
    set chain_net [add_buffer scan_en_chain_$chain $enable_root {*}[centre $flops]]
    incr enable_buffers
    for {set first 0} {$first < [llength $flops]} {incr first $scan_cluster} {
        set cluster [lrange $flops $first [expr {$first + $scan_cluster - 1}]]
        set cluster_net [add_buffer scan_en_${chain}_[expr {$first / $scan_cluster}] $chain_net {*}[centre $cluster]]
        incr enable_buffers
        foreach flop $cluster {
            set enable [$flop findITerm SE]
            $enable disconnect
            $enable connect $cluster_net
        }
    }
}
puts "Scan enable buffers: $enable_buffers"

# CLOCK GATES

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [[$inst findITerm SE] getNet]
    if {$test_enable eq "NULL" || [source_port $test_enable] ne "scan_en"} {
        error "clock gate [$inst getName] has lost scan_en on its test enable"
    }
    incr gates
}
puts "Clock gates on scan_en: $gates"

# CHECKS

check_supplies unplaced
check_constraints
save_stage 5_scan_stitch
