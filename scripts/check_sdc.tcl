proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or FLOW_THREADS 4]

set sdc [env_or SDC_FILE build/flow/views/func.sdc]
set record [env_or SDC_RECORD build/flow/reports/sdc_func.txt]
set database [env_or SDC_DATABASE build/flow/final.odb]
set spef [env_or SDC_SPEF build/flow/views/awsb_SS.spef]
set report [env_or SDC_REPORT build/flow/reports/sdc_func.rpt]
# Slacks are written with six digits, so anything beyond rounding is a real difference.
set tolerance 0.001

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach path [list $sdc $record $database $spef] {
    if {![file exists $path]} {
        puts "check_sdc: $path does not exist"
        exit 2
    }
}

# SELF-CONTAINED

set faults {}
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
    {(^|[;\[])\s*source\s} "sources a file"
    {/opt/} "names an installed path"
    {at_mean_arrival|mean_clock_arrival} "calls the port reference procedures"
} {
    if {[regexp -line $pattern $text]} {
        lappend faults "$sdc $what"
    }
}

# TIMING AGAINST THE ORIGINAL

set file [open $record]
set original [read $file]
close $file
if {![regexp {mode (\S+) corner (\S+) setup (\S+) hold (\S+)} $original -> mode corner setup hold]} {
    puts "check_sdc: $record holds no slacks"
    exit 2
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
read_spef $spef
read_sdc $sdc

set lines [list "mode $mode at $corner, $sdc against the original constraints"]
foreach {side before} [list setup $setup hold $hold] {
    set after [worst_slack -[expr {$side eq "setup" ? "max" : "min"}]]
    set difference [expr {$after - $before}]
    lappend lines [format "  worst %-5s slack  original %10.4f  stand-alone %10.4f  difference %8.4f" \
        $side $before $after $difference]
    if {abs($difference) > $tolerance} {
        lappend faults "worst $side slack differs by $difference"
    }
}
foreach fault $faults {
    lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] ? "FAIL" : "pass"}]

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
