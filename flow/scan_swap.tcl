source [file dirname [info script]]/settings.tcl

read_libraries
read_db $results/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

# SWAP

# Flops with an asynchronous reset have no scan twin and stay as they are, which keeps the reset
# synchronizers plain.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        dict incr kept [$master getName]
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    # The scan input holds the flop's own output until the chains are stitched, so that no input floats.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    dict incr swapped $twin
}

dict for {master count} $swapped {
    puts "Scan flops $master: $count"
}
dict for {master count} $kept {
    puts "Kept $master: $count"
}
if {[dict size $swapped] == 0} {
    error "no flop was swapped"
}

# CHECKS

connect_supplies
save_stage 3_scan_swap
