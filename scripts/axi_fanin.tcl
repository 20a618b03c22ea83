source [file dirname [info script]]/../flow/settings.tcl

# AXI inputs arrive 500 ps after the clock, too late for a gate enable or for a select that fans out to many
# registers. Every clock-gate enable whose fan-in holds an AXI input fails, and so does an AXI input that
# reaches more register inputs than the limit.
set def [env_or FANIN_DEF $results/6_place.def]
set limit [env_or FANIN_LIMIT 40]
set out [env_or FANIN_OUT $results/reports/axi_fanin.rpt]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_def $def

set inputs [get_ports -quiet {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp* m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
if {[llength $inputs] == 0} {
    error "no AXI input in $def"
}
set enables [get_pins -quiet -hierarchical */ENA]
if {[llength $enables] == 0} {
    error "no clock-gate enable in $def"
}

set input_names [dict create]
foreach port $inputs {
    dict set input_names [get_full_name $port] 1
}

set channel [open $out w]
puts $channel "layout $def, [llength $enables] gate enables, [llength $inputs] AXI inputs, register limit $limit"
set failures 0

# ENABLES
foreach enable $enables {
    set late {}
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
        if {[dict exists $input_names [get_full_name $start]]} {
            lappend late [get_full_name $start]
        }
    }
    if {[llength $late] > 0} {
        puts $channel "FAIL enable [get_full_name $enable] has [join [lsort $late] { }]"
        incr failures
    }
}

# REGISTERS REACHED
puts $channel [format "%-20s %9s" input registers]
foreach port $inputs {
    set ends [get_fanout -from $port -endpoints_only -flat]
    set count [llength $ends]
    set verdict [expr {$count > $limit ? "FAIL" : ""}]
    if {$count > $limit} {
        incr failures
    }
    if {$count > 1 || $verdict ne ""} {
        puts $channel [format "%-20s %9d %s" [get_full_name $port] $count $verdict]
    }
}
puts $channel "AXI FANIN [expr {$failures == 0 ? "PASS" : "FAIL"}] $failures"
close $channel
puts "AXI FANIN [expr {$failures == 0 ? "PASS" : "FAIL"}] $failures failures in $out"
if {$failures > 0} {
    exit 1
}
