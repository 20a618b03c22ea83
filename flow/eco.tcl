source [file dirname [info script]]/settings.tcl

# PASSES

# Hold is mended in four passes, each in a session of its own. The first loads SS and FF and mends
# setup and hold in the functional mode. There the port delays count from one mean clock arrival for
# both corners, so the second pass mends hold at FF alone, as sign-off times it. The last two mend hold
# in the shift mode at SS and at FF, which the other passes never time. There the two clocks are timed
# as one, and the cfg_clk tree is about 160 ps shorter than the clk_core tree.
set pass [env_or FLOW_ECO_PASS func]
switch $pass {
    func {
        set corners {slow fast}
        set sdc [env_or FLOW_SDC constraints/func.sdc]
        set start $results/route.odb
    }
    fast {
        set corners {fast}
        set sdc [env_or FLOW_SDC constraints/func.sdc]
        set start $results/eco.odb
    }
    shift_slow {
        set corners {slow}
        set sdc [env_or FLOW_SHIFT_SDC constraints/shift.sdc]
        set start $results/eco.odb
    }
    shift_fast {
        set corners {fast}
        set sdc [env_or FLOW_SHIFT_SDC constraints/shift.sdc]
        set start $results/eco.odb
    }
    default {
        error "unknown ECO pass $pass"
    }
}

# CORNERS

define_corners {*}$corners
foreach corner $corners {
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
set ::clock_tree_built 1
set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]

set block [ord::get_db_block]

# PARASITICS

# The open extractor with the platform's cut resistances gives the sign-off's parasitics (runs/hold-01.rst).
# It runs in a session of its own on the DEF of the layout as it stands.
set extract_script [file dirname [info script]]/extract.tcl
proc extract {name} {
    write_def $::results/$name.def
    exec env FLOW_EXTRACT_DEF=$::results/$name.def FLOW_EXTRACT_SPEF=$::results/$name.spef \
        [env_or FLOW_EXTRACTOR openroad] -exit -no_init -no_splash \
        $::extract_script >& $::results/logs/extract_$name.log
    file delete $::results/$name.def
    foreach corner $::corners {
        read_spef -corner $corner $::results/$name.spef
    }
    return $::results/$name.spef
}

# Each pass ends on an extraction of the database that it saves, which the next pass starts from.
set previous [dict get {func "" fast func shift_slow fast shift_fast shift_slow} $pass]
set previous_spef $results/eco_$previous.spef
if {$previous ne "" && [file exists $previous_spef] && [file mtime $previous_spef] >= [file mtime $start]} {
    set spef $previous_spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
} else {
    set spef [extract eco_before_$pass]
}

# The port delays count from the register nearest the mean clock arrival, which must be chosen on extracted
# wires, so the constraints follow the parasitics, and the parasitics are read again behind them.
# Our timer and the sign-off's agree within 0.2 ps at FF and 1.0 ps at SS on the routed layout of release
# 1.3 once both read these parasitics (runs/hold-01.rst), so hold keeps 1 ps in hand and the ports none.
set ::hold_in_hand 1
set ::port_hold_margin 0
read_checked_sdc $sdc
set_wire_values
foreach corner $corners {
    read_spef -corner $corner $spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
report_checks -path_delay max -corner $setup_corner > $results/reports/eco_before_${pass}_setup.rpt
report_checks -path_delay min -corner $hold_corner > $results/reports/eco_before_${pass}_hold.rpt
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

# ROUTING RULES

set trunk_nets [clock_trunk_nets]
set trunk_hook [env_or FLOW_TRUNK_HOOK ""]
if {$trunk_hook ne ""} {
    source $trunk_hook
}
set pin_blockages [block_macro_pin_vias]

# PORT BUFFERS

# Repairs may take a port's own buffer away and leave the port on logic, as they did on rst_cfg_n.
# Every input that drives anything but buffers gets one.
if {$pass eq "func"} {
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set on_logic 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
                set on_logic 1
            }
        }
        if {!$on_logic} {
            continue
        }
        # A bus index inside a new name (reg_wdata[10]_buffered) left those nets unread in the DEF.
        set name [$bterm getName]
        set base [regsub -all {\W} $name _]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name port_buffer_$base -net_name port_net_$base
        puts "Input $name gets its port buffer back"
    }
    buffer_outputs
}

# REPAIR

# After the route all but a few ends meet hold by some picoseconds. The repair pads every end below a few
# picoseconds as soon as its margin is zero or more (1,600 delay cells on the layout of release 1.2), so
# the margin stays just below zero and only the misses are mended. Each mended end then has some
# picoseconds in hand.
set hold_margin -0.01
# The passes that load FF alone mend every miss down to a hair below zero of the constraints' margin.
if {$corners eq {fast}} {
    set hold_margin -0.0001
}
global_route -start_incremental
if {$pass eq "func"} {
    # The scan enable tree is constant under the mode's case analysis, so the timer gives its nets no
    # slew and repair skips them, while sign-off reads their slew (0.348 ns against 0.32 on the layout of
    # signoff-03). The constants are lifted for the slew repair, with a margin for the extraction.
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    # Our timer and the sign-off's read SS paths up to 1.0 ps apart (runs/hold-01.rst), and the first layout
    # of the 1.2 GHz grade came out of this pass at +0.13 ps, so setup is repaired to 2 ps in hand.
    repair_timing -setup -setup_margin 2
}

# A pass without SS would size a port buffer down to a delay cell whose slew breaks the SS limit, as
# it did on m_axi_rdata[511], so the delay cells are freed only where SS is loaded.
if {"slow" in $corners} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
}
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

apply_padding
pad_clock_buffers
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

detailed_route -output_drc $results/reports/eco_${pass}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
lift_blockages $pin_blockages
save_stage eco

# REPORTS

extract eco_$pass
report_checks -path_delay max -corner $setup_corner -format full_clock_expanded > $results/reports/eco_${pass}_setup.rpt
report_checks -path_delay min -corner $hold_corner -format full_clock_expanded > $results/reports/eco_${pass}_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
