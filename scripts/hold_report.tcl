proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [env_or HOLD_DATABASE build/flow/final.odb]
set report [env_or HOLD_REPORT build/flow/reports/hold_cells.rpt]
if {![file exists $database]} {
    puts "hold_report: $database does not exist"
    exit 2
}
read_db $database
set block [ord::get_db_block]

# The timing repair names every delay cell that it adds for hold hold<N>.
proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# What drives a chain: a register (also through one inverter), a macro, an input or logic
proc source_kind {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return [expr {[llength [$net getBTerms]] > 0 ? "input" : "none"}]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return register
    }
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
        set before [driver_of [input_net $inst]]
        if {$before ne "NULL" && [is_register [$before getInst]]} {
            return register
        }
    }
    # A port's own buffer counts as the port.
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [[input_net $inst] getBTerms]] > 0} {
        return input
    }
    return logic
}

# What a chain feeds, by its first sink in this order
proc sink_kind {net} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend kinds macro
        } elseif {[is_register $inst]} {
            lappend kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
        } elseif {[string match BUF* [[$inst getMaster] getName]] && [llength [[output_net $inst] getBTerms]] > 0} {
            lappend kinds output
        } else {
            lappend kinds logic
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend kinds output
    }
    foreach kind {scan register macro output logic} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return none
}

set names {
    "register register" "copy from register to register"
    "register scan" "scan link"
    "register logic" "register into logic"
    "logic register" "logic into register"
    "logic scan" "logic into scan link"
    "macro register" "macro into register"
    "register macro" "register into macro"
    "logic macro" "logic into macro"
    "input logic" "input into logic"
    "input register" "input into register"
    "input macro" "input into macro"
    "register output" "register to output"
    "logic output" "logic to output"
}

set cells 0
set chains [dict create]
set lengths [dict create]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr cells
    set net [input_net $inst]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
        continue
    }
    set length 1
    set last $inst
    while {1} {
        set next ""
        foreach iterm [[output_net $last] getITerms] {
            if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        set last $next
        incr length
    }
    set key "[source_kind $net] [sink_kind [output_net $last]]"
    set kind [expr {[dict exists $names $key] ? [dict get $names $key] : "other ($key)"}]
    dict incr chains $kind
    dict incr lengths $kind $length
}

set file [open $report w]
puts $file "database $database"
puts $file [format "%-34s %7s %7s" "kind of path" chains cells]
foreach kind [lsort [dict keys $chains]] {
    puts $file [format "%-34s %7d %7d" $kind [dict get $chains $kind] [dict get $lengths $kind]]
}
puts $file [format "%-34s %7d %7d" total [tcl::mathop::+ 0 {*}[dict values $chains]] $cells]
close $file
puts [exec cat $report]
