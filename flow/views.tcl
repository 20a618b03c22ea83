source [file dirname [info script]]/settings.tcl

set views $results/views
file mkdir $views
set corner [env_or VIEW_CORNER ""]
set mode [env_or VIEW_MODE ""]

# ABSTRACT AND NETLISTS

if {$corner eq "" && $mode eq ""} {
    read_db $results/final.odb

    # The routing blockages on the reserved tracks and over the keep-out hold no metal. Dropped here,
    # in this session only, they stay out of the shapes from which the abstract is made.
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[$obstruction getInstance] eq "NULL"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef -bloat_factor 0 $results/abstract_shapes.lef
    exec python3 [file dirname [info script]]/../scripts/abstract_lef.py \
        --shapes $results/abstract_shapes.lef --def $results/final.def --tech $tech_lef \
        --reserved {*}$reserved_layers --every $reserved_every --keepout $keepout_size \
        --supply {*}$supply_layers --out $views/awsb.lef >@ stdout 2>@ stderr

    file copy -force $results/final.v $views/awsb.v
    # LVS needs every cell of the layout, fill and taps too, with its supply pins.
    write_verilog -include_pwr_gnd $views/awsb_lvs.v
    file copy -force $results/final.gds $views/awsb.gds
    exit
}

# LIBRARIES AND LAYOUT

foreach lib $lib_files {
    set path [string map [list _SS_ _${corner}_] $lib]
    if {$corner ne "SS" && ![string match *fake* $lib] && $path eq $lib} {
        error "no $corner library for $lib"
    }
    read_liberty $path
}
read_db $results/final.odb
set ::clock_tree_built 1

# STAND-ALONE CONSTRAINTS

# Each mode's SDC is read with its port reference procedures and written out again, which fixes
# every reference pin and value. The parasitics come first, so that the procedures pick their
# reference pins on the routed tree. The worst slacks go beside the file for its check.
if {$mode ne ""} {
    read_spef $views/awsb_$corner.spef
    read_checked_sdc constraints/$mode.sdc
    write_sdc -digits 6 $views/$mode.sdc
    set record [open $results/reports/sdc_$mode.txt w]
    puts $record "mode $mode corner $corner setup [worst_slack -max] hold [worst_slack -min]"
    close $record
    exit
}

# The timing model would count the input driving cell into every arc, so the view is made from a copy
# of the SDC without it.
set source [open [env_or FLOW_SDC constraints/func.sdc]]
set lines [split [read $source] \n]
close $source
set view_sdc $views/func_${corner}_undriven.sdc
set sink [open $view_sdc w]
puts $sink [join [lmap line $lines {expr {[string match "set_driving_cell*" [string trim $line]] ? [continue] : $line}}] \n]
close $sink

# PARASITICS AND TIMING MODEL

# The parasitics are the open extractor's with the platform's cut resistances, extracted once from the final
# DEF (flow/extract.tcl), as the repair after routing and the sign-off read them. The kit's extraction rules
# hold a single model, the nominal one, so every corner's SPEF is the same file and only the cells' Liberty
# differs. The constraints follow the parasitics, so that the port delays count from the routed tree.
file copy -force $::env(VIEW_SPEF) $views/awsb_$corner.spef
read_spef $views/awsb_$corner.spef
read_checked_sdc $view_sdc
set_wire_values
read_spef $views/awsb_$corner.spef
report_worst_slack -max
report_worst_slack -min
# One corner a session, since with several loaded every view takes the slow clock-to-output.
write_timing_model -library_name awsb_$corner -cell_name awsb $views/awsb_$corner.lib
