source [file dirname [info script]]/../flow/settings.tcl

# The layout's own extraction reads the clock wires short against the sign-off's (runs/hold-01.rst), so
# the ECO's timing reads parasitics from this extraction instead.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [env_or ECO_ROUTED_DEF $results/scan_out.def]

# The technology LEF gives no via resistance. The platform's figures are in kilohms.
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {$cuts == 0} {
    error "no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [env_or ECO_SPEF $results/scan_out_rcx.spef]
