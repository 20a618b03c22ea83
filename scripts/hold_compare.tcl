proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [env_or HOLD_DATABASE build/flow/final.odb]
set report [env_or HOLD_REPORT build/hold_compare.rpt]
set libraries [env_or HOLD_LIBRARIES flow]
set spef [env_or HOLD_SPEF ""]
set cut_resistance [env_or HOLD_CUT_RESISTANCE 0]
set extract_options [env_or HOLD_EXTRACT_OPTIONS ""]
set sdc_late [env_or HOLD_SDC_LATE 0]
set inputs [env_or HOLD_INPUTS {257 461 250 450 267}]
set copies [env_or HOLD_COPIES {422 393}]
set ends [env_or HOLD_ENDS 0]
foreach file [list $database {*}$spef] {
    if {![file exists $file]} {
        puts "hold_compare: $file does not exist"
        exit 2
    }
}

# LIBRARIES

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set groups {SEQ INVBUF SIMPLE AO OA}
switch $libraries {
    flow {
        set flavours {LVT SLVT}
    }
    all {
        set flavours {RVT LVT SLVT}
    }
    default {
        puts "hold_compare: HOLD_LIBRARIES is flow or all, not $libraries"
        exit 2
    }
}
set seq_dir [env_or HOLD_SEQ_DIR $lib_dir]
set lib_files {}
foreach vt $flavours {
    foreach group $groups {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
            set lib [string map {_SS_ _FF_} $lib]
            if {$group eq "SEQ"} {
                set lib $seq_dir/[file tail $lib]
            }
            lappend lib_files $lib
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    lappend lib_files $lib_dir/$macro.lib
}

define_corners fast
suppress_message STA 1212
foreach lib $lib_files {
    read_liberty -corner fast $lib
}
read_db $database
set ::clock_tree_built 1

# The repair's extra hold uncertainty and port margin are left out, so the constraints read as at sign-off.
set ::hold_in_hand 0
set ::port_hold_margin 0

proc read_constraints {} {
    read_sdc constraints/func.sdc
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
}

if {!$sdc_late} {
    read_constraints
}

# PARASITICS

# The database holds no via resistance, since the technology LEF gives none. Sign-off sets each cut layer
# to the platform's via figure before it extracts.
if {$spef eq ""} {
    if {$cut_resistance} {
        foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    set spef [file rootname $report].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
    write_spef $spef
}
read_spef -corner fast $spef

# Arrivals asked for while the constraints are read keep each net's reduced model, so the parasitics are
# read again after them.
if {$sdc_late} {
    read_constraints
    read_spef -corner fast $spef
}

# REPORT

set out [open $report w]
puts $out "database $database"
puts $out "libraries $libraries, parasitics $spef, cut resistance $cut_resistance, extraction options {$extract_options}"
puts $out "constraints after parasitics $sdc_late"
set nearest [lindex [at_mean_arrival clk_core] end]
puts $out "register nearest the mean arrival now [get_full_name $nearest]"
close $out

proc append_report {script} {
    sta::redirect_string_begin
    uplevel 1 $script
    set text [sta::redirect_string_end]
    set out [open $::report a]
    puts $out $text
    close $out
}

foreach bit $inputs {
    append_report {
        report_checks -path_delay min -from [get_ports m_axi_rdata\[$bit\]] -to [get_pins u_read.r_data\[$bit\]\$_DFF_P_/D] \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 4
    }
}
foreach bit $copies {
    append_report {
        report_checks -path_delay min -from [get_pins u_ingress.i2_data\[$bit\]\$_DFF_P_/CLK] \
            -to [get_pins u_ingress.i3_data_n\[$bit\]\$_DFF_P_/D] -format full_clock_expanded -fields {slew cap input_pins} -digits 4
    }
}

if {$ends > 0} {
    append_report {
        report_checks -path_delay min -group_path_count $ends -endpoint_path_count 1 -format end -digits 4
    }
}

# Port delays count from the reference register's clock pin.
write_sdc -no_timestamp [file rootname $report].sdc
