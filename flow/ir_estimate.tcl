source [file dirname [info script]]/settings.tcl

set database [env_or IR_DATABASE $results/6_place.odb]
set sources [env_or IR_SOURCES $results/reports/ir_sources_NET.csv]
set report_dir [env_or IR_REPORTS $results/reports]
set supply 0.7

# TYPICAL CORNER

# Power is estimated at TT with the default activity. The macros add the specification's figures on top of
# their Liberty power: 8 mW for each 256x128 and 3 mW for each other macro.
foreach lib $lib_files {
    set path [string map {_SS_ _TT_} $lib]
    if {![file exists $path]} {
        set path $lib
    }
    read_liberty $path
}
read_db $database
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
set_wire_values

set macro_mw {fakeram_256x128 8.0 fakeram7_256x32 3.0 fakeregfile_64x64 3.0 fakeregfile_128x64 3.0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} {
        continue
    }
    set liberty [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
    set watts [expr {$liberty + [dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    puts [format "macro %s %s %.2f mW" [$inst getName] $master [expr {$watts * 1e3}]]
}

# RESISTANCES

# The kit's extraction values for M1 to M7 and the cuts, in ohms per square and per cut. M8 and M9 have none in
# the platform, so they take M7's sheet resistance.
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set tech [[ord::get_db] getTech]
dict for {name value} [dict merge $sheet $cut] {
    [$tech findLayer $name] setResistance $value
}

# DROP

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc [string map [list NET $net] $sources] \
        -voltage_file $report_dir/ir_$net.voltage.csv
}
