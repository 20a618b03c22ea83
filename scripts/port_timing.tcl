proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or FLOW_THREADS 4]

set corner [env_or PORTS_CORNER SS]
set database [env_or PORTS_DATABASE build/flow/final.odb]
set sdc [env_or PORTS_SDC build/flow/views/func_${corner}_undriven.sdc]
set spef [env_or PORTS_SPEF build/flow/views/awsb_$corner.spef]
set report [env_or PORTS_REPORT build/flow/reports/ports_$corner.txt]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Three inputs and three outputs on each interface, with the clock that their port delays count from.
set ports {
    west  clk_core {in_valid in_data[0] rd_req_addr[5]} {in_ready st_tag[0] rd_rsp_data[100]}
    east  clk_core {m_axi_awready m_axi_rdata[17] m_axi_bvalid} {m_axi_awvalid m_axi_wdata[200] m_axi_araddr[12]}
    south cfg_clk  {reg_req reg_write reg_wdata[3]} {reg_ack reg_rdata[0] reg_rdata[31]}
}

# LIBRARIES AND DESIGN

foreach path [list $database $sdc $spef] {
    if {![file exists $path]} {
        puts "port_timing: $path does not exist"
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
read_sdc $sdc
read_spef $spef

# PORT TIMING

# Each port gets a delay of 0 from the clock at its pin, as the timing view counts from there. The
# view leaves the clock uncertainty to the chip, so it is taken out here too.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set rows {}
foreach {side clock inputs outputs} $ports {
    set period [get_property [get_clocks $clock] period]
    foreach name $inputs {
        set port [get_ports $name]
        set_input_delay 0 -clock $clock $port
        set setup [expr {$period - [get_property $port slack_max]}]
        set hold [expr {-[get_property $port slack_min]}]
        lappend rows [format "%-6s %-18s %-8s setup %9.2f hold %9.2f" $side $name $clock $setup $hold]
    }
    foreach name $outputs {
        set port [get_ports $name]
        set_output_delay 0 -clock $clock $port
        set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
        set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
        lappend rows [format "%-6s %-18s %-8s late %9.2f early %9.2f" $side $name $clock $late $early]
    }
}

set file [open $report w]
puts $file "corner $corner database $database sdc $sdc parasitics $spef"
puts $file [join $rows \n]
close $file
puts [join $rows \n]
