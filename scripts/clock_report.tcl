proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or FLOW_THREADS 4]

set corner [env_or CLOCK_CORNER SS]
set database [env_or CLOCK_DATABASE build/flow/final.odb]
set sdc [env_or CLOCK_SDC constraints/func.sdc]
set spef [env_or CLOCK_SPEF ""]
set report [env_or CLOCK_REPORT build/flow/reports/clock_$corner.rpt]
set insertion_limit 350.0
set skew_limit 80.0
# Sign-off holds the slew at register clock pins to this at the typical corner.
set sink_slew_limit 60.0
set sink_slew_corner TT

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES

# Before routing the report goes by the flow's own estimate, with trunks priced on M6 and M7.
set estimate [expr {$spef eq "estimate"}]
foreach path [list $database $sdc {*}[expr {$estimate ? "" : $spef}]] {
    if {![file exists $path]} {
        puts "clock_report: $path does not exist"
        exit 2
    }
}
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
            fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
        read_lef $platform/lef/$name.lef
    }
    read_def $database
}

# The SDC's limit on clock-path slew is taken as the SDC sets it.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        foreach word $args {
            if {[string is double -strict $word]} {
                set ::clock_slew_limit $word
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# PARASITICS

if {$estimate} {
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
    set_routing_layers -signal M2-M7 -clock M6-M7
    estimate_parasitics -placement
} elseif {$spef eq ""} {
    set spef [file rootname $report].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
if {!$estimate} {
    read_spef $spef
}

# CLOCK PINS

proc property {pin name} {
    set value [get_property $pin $name]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

set block [ord::get_db_block]
set lines {}
set failures {}
set worst_slew 0.0
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock] && $name in [lmap c [get_property $pin clocks] {get_full_name $c}]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    if {[dict size $sinks] == 0} {
        lappend failures "$name reaches no register"
        continue
    }

    set latest ""
    set earliest ""
    set sink_slew {0.0 none}
    dict for {label pin} $sinks {
        foreach side {slew_max_rise slew_max_fall} {
            set slew [property $pin $side]
            if {$slew ne "" && $slew > [lindex $sink_slew 0]} {
                set sink_slew [list $slew $label]
            }
        }
        set arrival [property $pin arrival_max_rise]
        if {$arrival eq ""} {
            lappend failures "$name has no arrival at $label"
            continue
        }
        set arrival [expr {$arrival - $edge}]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $label]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $label]
        }
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lappend lines [format "%-9s %-3s sinks %5d  insertion %6.1f ps  skew %5.1f ps  earliest %6.1f at %s  latest %6.1f at %s" \
        $name $corner [dict size $sinks] $insertion $skew {*}$earliest {*}$latest]
    lappend lines [format "%-9s %-3s worst slew at a sink %5.1f ps at %s" $name $corner {*}$sink_slew]
    if {$corner eq $sink_slew_corner && [lindex $sink_slew 0] > $sink_slew_limit} {
        lappend failures [format "%s slew %.1f ps at %s over %.0f ps" $name {*}$sink_slew $sink_slew_limit]
    }
    if {$insertion > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %.0f ps" $name $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.0f ps" $name $skew $skew_limit]
    }
}

# SLEW ON THE TREE

foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} {
        continue
    }
    foreach side {slew_max_rise slew_max_fall} {
        set slew [property $pin $side]
        if {$slew eq ""} {
            continue
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
            lappend failures [format "slew %.1f ps at %s over the limit of %s ps" $slew [get_full_name $pin] $clock_slew_limit]
        }
    }
}
if {$worst_slew > 0} {
    lappend lines [format "worst clock slew %.1f ps at %s (limit %s)" $worst_slew $worst_pin \
        [expr {$clock_slew_limit eq "" ? "none in the SDC" : "$clock_slew_limit ps"}]]
} else {
    lappend failures "no slew was found on the clock tree"
}

# REPORT

set file [open $report w]
puts $file "database $database, corner $corner, parasitics $spef"
puts $file [join $lines \n]
puts $file [join $failures \n]
close $file
puts [join $lines \n]
if {[llength $failures] > 0} {
    puts [join [lrange $failures 0 19] \n]
    puts "CLOCKS FAIL at $corner: [llength $failures] problems, see $report"
    exit 1
}
puts "CLOCKS PASS at $corner"
