proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or FLOW_THREADS 4]

set results [env_or FLOW_RESULTS build/flow]
file mkdir $results $results/reports

# PLATFORM

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [lmap macro $macro_masters {string cat $lef_dir/$macro.lef}]

# LVT is the base flavour and SLVT the fast one.
set lib_files {}
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend lib_files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $macro_masters {
    lappend lib_files $lib_dir/$macro.lib
}

# FLOORPLAN

set utilization 0.48
# Release 1.2's die, which the 1.2 GHz grade keeps so that its views swap in place of release 1.2's
set kept_die {347.760 248.400}
set aspect 1.4
# Taps, repair buffers and the clock tree come after the die is sized.
set growth_margin 0.15
set core_margin 2.16
set keepout_size 30.0
set macro_halo 2.0
set channel_width 18.0
set pair_channel 6.0  ;# between the facing pairs of narrow macros
set axi_band 14.0
set east_gap 10.0
set row_min_width 10.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 30.0

# Every fourth M6 and M7 track, from index 0 of the stock pattern at the die origin.
set reserved_layers {M6 M7}
set reserved_every 4

set pin_layers_side {M4 M6}
set pin_layers_south {M5 M7}
# Signals stay within M1 to M7, and the router leaves M1 to the cells' pins.
set signal_layers {M2 M7}
set supply_layers {M8 M9}

# POWER GRID

# Pitches are from one VDD strap to the next. Every macro, 8.36 um and wider, lies under an M9 strap of each net.
# M9 stays below 1.805 um, where a single cut from below would no longer do.
set m9_strap_width 1.6
set m9_strap_pitch 6.0
set m8_strap_width 1.6
set m8_strap_pitch 6.0

# Stack columns under each M9 strap, for the rails and for each macro, from the current (doc/plan.rst, Power and IR).
set rail_stack_columns 2
set macro_stack_columns {fakeram_256x128 2 fakeram7_256x32 4 fakeregfile_64x64 6 fakeregfile_128x64 6}

# SCAN

set scan_chains 12
set lockup_master DLLx1_ASAP7_75t_L
set scan_buffer BUFx4_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
set scan_cluster 24

# PLACEMENT

set place_density 0.60

# CLOCK TREE

# The tree is built of SLVT buffers, which keep the insertion delay well under 350 ps at SS.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root BUFx24_ASAP7_75t_SL
# Two free sites beside each clock buffer let the trunk via stacks rise straight from its pins to M6.
set clock_buffer_padding 2

# TIMING

set dont_use_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4* DLL*}
set slvt_share_max 0.25

proc set_wire_values {} {
    source $::platform/setRC.tcl
    # Clock wires are estimated as M5 and signal wires as the mean of M2 to M6, since the platform's
    # clock figure (51 ohm/um) is far above what the tree will see.
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# COMMON STEPS

proc read_libraries {} {
    suppress_message STA 1212
    foreach lib $::lib_files {
        read_liberty $lib
    }
}

# Warnings of the timer while the SDC is read fail the stage, since they mean a name that matches nothing.
proc read_checked_sdc {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    if {[regexp {(WARNING|ERROR) STA-} $log]} {
        error "$sdc names something that is not in the design"
    }
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $log
}

proc load_stage {odb} {
    read_libraries
    read_db $odb
    read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
    set_wire_values
    set_dont_use $::dont_use_cells
    set_routing_layers -signal [join $::signal_layers -]
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    write_verilog $::results/$name.v
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        return "SDF${edge}x${drive}_ASAP7_75t_$vt"
    }
    return ""
}

proc is_macro {inst} {
    return [expr {[lsearch -exact $::macro_masters [[$inst getMaster] getName]] >= 0}]
}

# One site on each side of every flop, clock gate and cell with five or more signal pins.
proc apply_padding {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL"} {
                    incr signals
                }
            }
            if {[$master isSequential] || $signals >= 5} {
                lappend padded [$master getName]
            }
        }
    }
    set_placement_padding -masters $padded -left 1 -right 1
    return [llength $padded]
}

# Every output gets a buffer of its own in front of the pin. buffer_ports leaves out the outputs that are
# constant under the mode's case analysis (scan_out in func), and repairs may take a buffer away.
proc buffer_outputs {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL" && ![string match *dbBTerm* $driver] && [is_repeater [$driver getInst]]} {
            continue
        }
        set base [regsub -all {\W} [$bterm getName] _]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name port_buffer_$base -net_name port_net_$base
        puts "Output [$bterm getName] gets a port buffer"
    }
}

proc connect_supplies {} {
    clear_global_connect
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are left unconnected"
    }
}

# Cells that are not yet legal sit off the rails, so before legalization only the grid itself is traced.
proc check_supplies {{cells legal}} {
    connect_supplies
    set options [expr {$cells eq "legal" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options -error_file $::results/reports/grid_$net.rpt
    }
}

# Macros stay inside the core, clear of each other and of the keep-out.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set keepout [dbu $::keepout_size]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![is_macro $inst]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMax] > [$die xMax] - $keepout && [$box yMax] > [$die yMax] - $keepout} {
            error "macro $name reaches into the keep-out"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "Macros checked: [llength $boxes]"
}

# Every endpoint timed and every clock defined.
proc check_constraints {} {
    set log [captured {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

proc count_slvt {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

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

proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} {
                continue
            }
            dict for {name kind} [clock_nets_below [$bterm getNet]] {
                if {$kind eq "trunk"} {
                    lappend trunks $name
                }
            }
        }
    }
    return $trunks
}

# CLOCK DOMAINS

# A register's clock is traced back through buffers, inverters and clock gates to its port.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[dict exists $inputs CLK]} {
            set net [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set net [lindex [dict values $inputs] 0]
        } else {
            return ""
        }
    }
    return ""
}

proc clock_of {inst} {
    return [source_port [[$inst findITerm CLK] getNet]]
}

# The first stage of a synchronizer takes its D from a register of the other clock, and the
# synchronizer module calls it meta.
proc synchronizer_input {inst} {
    if {[string match -nocase *meta* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return 0
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
            return [expr {[$source findITerm CLK] ne "NULL" && [clock_of $source] ne [clock_of $inst]}]
        }
        set inputs [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# MACRO PIN ACCESS

# A via dropped onto a macro pin sits closer to the end of the macro's own M4 supply rail than the
# spacing rules allow, and the router could not clear that on the log register file. An M5 blockage
# over the pin column makes every macro pin reached on M4 from outside. It is lifted after routing.
set pin_column_width 0.048

proc block_macro_pin_vias {} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M5]
    set width [dbu $::pin_column_width]
    set blockages {}
    foreach inst [$block getInsts] {
        if {![is_macro $inst]} {
            continue
        }
        set box [$inst getBBox]
        set west 0
        set east 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
                incr west
            } else {
                incr east
            }
        }
        if {$west >= $east} {
            set x0 [$box xMin]
            set x1 [expr {[$box xMin] + $width}]
        } else {
            set x0 [expr {[$box xMax] - $width}]
            set x1 [$box xMax]
        }
        lappend blockages [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
    }
    return $blockages
}

proc lift_blockages {blockages} {
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}

proc pad_clock_buffers {} {
    set masters [concat $::clock_buffers [list $::clock_root]]
    set_placement_padding -masters $masters -left $::clock_buffer_padding -right $::clock_buffer_padding
}
