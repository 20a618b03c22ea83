source [file dirname [info script]]/../flow/settings.tcl

# One mode at one corner per session, since with several corners loaded the mean-arrival reference and
# the fast corner's delays mix.
set mode [env_or ECO_MODE func]
set corner [env_or ECO_CORNER SS]
set sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set spef [env_or ECO_SPEF $results/scan_out_rcx.spef]
set report $results/reports/eco_timing_${mode}_$corner.rpt

define_corners $corner
suppress_message STA 1212
foreach lib $lib_files {
    set path [string map [list _SS_ _${corner}_] $lib]
    if {$corner ne "SS" && ![string match *fake* $lib] && $path eq $lib} {
        error "no $corner library for $lib"
    }
    read_liberty -corner $corner $path
}
read_db [env_or ECO_ROUTED $results/scan_out.odb]
set ::clock_tree_built 1

# After the two fixes of runs/hold-01.rst the timers agree within 0.2 ps at FF, and within 1.0 ps at SS on
# the worst port path of release 1.2 (u_read.r_data[201]), so the ECO keeps 1 ps of hold in hand and times
# the ports as the sign-off does.
set ::hold_in_hand [env_or ECO_HOLD_IN_HAND 1.0]
set ::port_hold_margin 0

# The port delays count from the register nearest the mean clock arrival, which must be chosen on
# extracted wires, so the constraints follow the parasitics. Arrivals asked for while the constraints
# are read keep each net's reduced model, so the parasitics are read once more behind them.
read_spef -corner $corner $spef
read_checked_sdc $sdc
set_wire_values
read_spef -corner $corner $spef

# REPORTS

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay max -to [get_ports scan_out*] -format full_clock_expanded >> $report
report_checks -path_delay min -to [get_ports scan_out*] -format full_clock_expanded >> $report

# The block meets setup at SS and hold at every corner, in both modes.
set failed 0
set checks [list min]
if {$corner eq "SS"} {
    lappend checks max
}
foreach check $checks {
    set slack ""
    foreach path [find_timing_paths -path_delay $check -sort_by_slack] {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    if {$slack eq ""} {
        error "no $check path timed in $mode at $corner"
    }
    set kind [dict get {max setup min hold} $check]
    puts "ECO TIMING $mode $corner $kind worst [format %.2f $slack] ps"
    if {$slack < 0} {
        set failed 1
    }

    # In func the pins are held low by scan_mode, so no path reaches them.
    set path [lindex [find_timing_paths -path_delay $check -to [get_ports scan_out*]] 0]
    if {$path eq ""} {
        puts "ECO TIMING $mode $corner $kind scan_out constant"
    } else {
        set port_slack [get_property $path slack]
        puts "ECO TIMING $mode $corner $kind scan_out [format %.2f $port_slack] ps"
        if {$port_slack < 0} {
            set failed 1
        }
    }
}
if {$failed} {
    error "the ECO misses timing in $mode at $corner"
}
