source [file dirname [info script]]/settings.tcl

read_libraries
read_db [env_or FLOW_ROUTED $results/eco.odb]

# FILL

# Each flavour gets fill of its own implant, since a gap beside an SLVT cell takes fill of that flavour.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# DATABASE AND NETLIST

save_stage final
write_verilog -remove_cells $fill_cells $results/final.v

# GDS

# The merge reads the DEF with the platform's layer map, puts the kit's layout into every standard
# cell and keeps each cell as an instance. The kit has no layout for the fake memories, so they stay
# as empty cells, and any other empty cell stops the merge.
set merge_script $results/merge_gds.py
set script [open $merge_script w]
puts $script {import re
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for gds in gds_files.split():
    layout.read(gds)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if re.fullmatch(allow_empty, cell.name):
            continue
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out)
print("wrote " + out)
}
close $script

set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set gds_files [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
exec klayout -zz \
    -rd lyt=$platform/KLayout/asap7.lyt \
    -rd lefs=[join [lmap lef $lefs {file normalize $lef}] " "] \
    -rd def_file=[file normalize $results/final.def] \
    -rd gds_files=[join $gds_files " "] \
    -rd allow_empty=fake.* \
    -rd out=[file normalize $results/final.gds] \
    -r $merge_script >@ stdout 2>@ stderr
