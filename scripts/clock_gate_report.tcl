proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or FLOW_THREADS 4]

set corner [env_or GATE_CORNER SS]
set database [env_or GATE_DATABASE build/flow/final.odb]
set sdc [env_or GATE_SDC constraints/func.sdc]
set spef [env_or GATE_SPEF ""]
set report [env_or GATE_REPORT build/flow/reports/clock_gates_$corner.rpt]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES

foreach path [list $database $sdc {*}[expr {$spef in {"" estimate} ? "" : $spef}]] {
    if {![file exists $path]} {
        puts "clock_gate_report: $path does not exist"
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
read_db $database
set ::clock_tree_built 1

# PARASITICS AND CONSTRAINTS

# The port delays count from a register chosen on the routed tree, so extracted parasitics come before the
# constraints and are read again behind them, as in the repair after routing.
if {$spef ni {"" estimate}} {
    read_spef $spef
}
read_sdc $sdc
source $platform/setRC.tcl
if {$spef eq "estimate"} {
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
    set_routing_layers -signal M2-M7 -clock M6-M7
    estimate_parasitics -placement
} elseif {$spef ne ""} {
    read_spef $spef
}

# GATES AND THEIR REGISTERS

proc number {pin name} {
    set value [get_property $pin $name]
    if {![string is double -strict $value]} {
        return ""
    }
    return $value
}

# Clock pins below a gate, through the tree's buffers and inverters.
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_below [$out getNet]]
                }
            }
        } elseif {[regexp {^(DFF|SDF)} $master] || [[$inst getMaster] isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

set block [ord::get_db_block]
set classes {}
set gated_flops 0
set failures {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set class [regsub -all {\[[0-9]+\]} [regsub {\.u_icg$} [string map {\\ ""} $name] ""] {[*]}]
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks [expr {$gclk eq "NULL" ? {} : [sinks_below $gclk]}]
    incr gated_flops [llength $sinks]
    set enable [get_pins $name/ENA]
    set slack [number $enable slack_max]
    set gate_arrival [number [get_pins $name/CLK] arrival_max_rise]
    set total 0.0
    set counted 0
    foreach sink $sinks {
        set arrival [number [get_pins $sink] arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr counted
        }
    }
    set gate_lead [expr {$counted && $gate_arrival ne "" ? $total / $counted - $gate_arrival : ""}]
    if {$slack eq ""} {
        lappend failures "$name has no timed enable"
    } elseif {$slack < 0} {
        lappend failures [format "%s enable misses by %.1f ps" $name [expr {-$slack}]]
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create gates 0 flops 0 worst "" gate "" lead {}]
    }
    dict with classes $class {
        incr gates
        incr flops [llength $sinks]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set gate $name
        }
        if {$gate_lead ne ""} {
            lappend lead $gate_lead
        }
    }
}

set registers 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        incr registers
    }
}

# REPORT

set file [open $report w]
puts $file "database $database, corner $corner, parasitics [expr {$spef eq "" ? "none" : $spef}]"
puts $file [format "%-52s %5s %6s %12s %10s  %s" class gates flops "enable ps" "lead ps" "worst gate"]
foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
        set mean_lead [expr {[llength $lead] ? [tcl::mathop::+ {*}$lead] / [llength $lead] : 0.0}]
        puts $file [format "%-52s %5d %6d %12.1f %10.1f  %s" $class $gates $flops $worst $mean_lead $gate]
    }
}
puts $file [format "flops and macro clock pins behind a gate: %d of %d flops (%.1f%%)" $gated_flops $registers \
    [expr {100.0 * $gated_flops / max($registers, 1)}]]
puts $file [join $failures \n]
close $file
puts [exec cat $report]
if {[llength $failures] > 0} {
    exit 1
}
