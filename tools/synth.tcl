lassign $argv out_dir ct_depth threads sdc
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES

# The first library sets the units (ps, fF), and the macros' own views in ns come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}

# CELLS

# DFFHQx4 has no scan twin, and flops must stay DFFHQN so that the layout can swap them for SDFH.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN

read_rtl -top awsb -parameter CT_DEPTH=$ct_depth {*}$sources

# Registers keep their names and stay apart, so that the sign-off's RTL comparison pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronizers keep their scan bypass cells, so the raw reset reaches no flop in func mode.
set_dont_touch {u_core_reset u_cfg_reset}

read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS

synthesize -stages $out_dir/stages
write_netlist $out_dir/awsb.v

# REPORTS

report_results > $out_dir/results.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
