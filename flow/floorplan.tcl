source [file dirname [info script]]/settings.tcl

# DESIGN

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog [env_or FLOW_NETLIST build/synth/awsb.v]
link_design awsb

# The reset synchronizers' scan bypass cells stay as synthesized.
set_dont_touch [get_cells -hierarchical {*u_bypass* *u_axi_bypass*}]
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]

set block [ord::get_db_block]
set db [ord::get_db]

# DIE SIZE

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
    }
}

set planned_cells [expr {($cell_area + $scan_area) * (1.0 + $growth_margin)}]
set core_target [expr {($planned_cells + $macro_area) / $utilization}]

# Width on the site grid, and height in steps of eight rows (2.16 um), which keeps a macro that is
# flush with the north edge on the M4 track grid.
set site_width 0.054
set row_height 0.27
set height_step [expr {8 * $row_height}]

# The outline is 1.4:1, not the core, so the die height H solves (aspect H - 2m)(H - 2m) = core area.
set quad_b [expr {-2.0 * $core_margin * ($aspect + 1.0)}]
set quad_c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set outline_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]
set core_height [expr {ceil(($outline_height - 2 * $core_margin) / $height_step) * $height_step}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {round(($aspect * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "Die for this netlist %.3f x %.3f um" $die_width $die_height]

# A grade that keeps an earlier release's outline takes that die instead.
if {[llength $kept_die] == 2} {
    lassign $kept_die die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
}

puts [format "Netlist cells %.0f um2, scan swap %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "Die %.3f x %.3f um (%.3f:1, %.0f um2), core %.3f x %.3f um for %.1f%% with a margin of %.0f%% on the cells" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    $core_width $core_height [expr {100 * $utilization}] [expr {100 * $growth_margin}]]
puts [format "Planned utilization of the core %.1f%%" \
    [expr {100.0 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# MACROS

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Bank and slice come from the instance name, as in u_data_2_1 or bank_2/slice_1.
proc bank_slice {inst} {
    set name [$inst getName]
    if {[regexp -nocase {bank\D*?(\d+)} $name -> bank] && [regexp -nocase {slice\D*?(\d+)} $name -> slice]} {
        return [list $bank $slice]
    }
    set digits [regexp -all -inline {\d+} $name]
    if {[llength $digits] < 2} {
        error "cannot tell bank and slice of $name"
    }
    return [lrange $digits 0 1]
}

set data_rams [macros_of fakeram_256x128]
set crc_rams [macros_of fakeram7_256x32]
set pointer_rams [macros_of fakeregfile_64x64]
set log_rams [macros_of fakeregfile_128x64]
if {[llength $data_rams] != 16 || [llength $crc_rams] != 4 || [llength $pointer_rams] != 2 || [llength $log_rams] != 1} {
    error "expected 16 + 4 + 2 + 1 macros"
}

set data_width [microns [[[lindex $data_rams 0] getMaster] getWidth]]
set data_height [microns [[[lindex $data_rams 0] getMaster] getHeight]]
set crc_width [microns [[[lindex $crc_rams 0] getMaster] getWidth]]

# East side: two columns facing a pin channel, with the AXI registers between them and the edge.
set east_column_b [expr {$core_x1 - $axi_band - $crc_width}]
set east_column_a [expr {$east_column_b - $pair_channel - $crc_width}]
set columns [list \
    [list $east_column_a MY [list [lindex $crc_rams 0] [lindex $crc_rams 1] [lindex $log_rams 0]]] \
    [list $east_column_b R0 [list [lindex $crc_rams 2] [lindex $crc_rams 3]]]]
foreach column $columns {
    lassign $column x orient stack
    set y $core_y0
    foreach inst $stack {
        put_macro $inst $x $y $orient
        set y [expr {$y + [microns [[$inst getMaster] getHeight]] + 2 * $macro_halo}]
    }
}

# Two rows of data SRAMs. Pair s faces channel s, which serves slice s of all four banks, with banks
# 0 and 1 in the north row and banks 2 and 3 in the south row.
set pair_width [expr {2 * $data_width + $channel_width}]
set rows_width [expr {4 * $pair_width}]
set rows_x1 [expr {$east_column_a - $east_gap}]
set rows_x0 [expr {$rows_x1 - $rows_width}]
set west_width [expr {$rows_x0 - $core_x0}]
if {$west_width < 20.0} {
    error [format "west region is %.1f um wide, too narrow for the ingress logic" $west_width]
}
puts [format "West region %.1f um, channels %.1f um, east region %.1f um" \
    $west_width $channel_width [expr {$core_x1 - $rows_x1}]]

foreach inst $data_rams {
    lassign [bank_slice $inst] bank slice
    set pair_x [expr {$rows_x0 + $slice * $pair_width}]
    set y [expr {$bank < 2 ? $core_y1 - $data_height : $core_y0}]
    if {$bank % 2 == 0} {
        put_macro $inst $pair_x $y MY
    } else {
        put_macro $inst [expr {$pair_x + $data_width + $channel_width}] $y R0
    }
}

# Pointer table in the middle of the band, beside the conflict table.
set band_y0 [expr {$core_y0 + $data_height}]
set band_y1 [expr {$core_y1 - $data_height}]
set pointer_width [microns [[[lindex $pointer_rams 0] getMaster] getWidth]]
set pointer_height [microns [[[lindex $pointer_rams 0] getMaster] getHeight]]
set pointer_x [expr {($rows_x0 + $rows_x1) / 2.0}]
set pointer_y [expr {($band_y0 + $band_y1 - $pointer_height) / 2.0}]
put_macro [lindex $pointer_rams 0] [expr {$pointer_x - $pair_channel / 2.0 - $pointer_width}] $pointer_y MY
put_macro [lindex $pointer_rams 1] [expr {$pointer_x + $pair_channel / 2.0}] $pointer_y R0

foreach inst [concat $data_rams $crc_rams $pointer_rams $log_rams] {
    $inst setPlacementStatus FIRM
}
check_macros

# KEEP-OUT

set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
set keepout_dbu [lmap value $keepout {dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout_dbu
}

# ROWS AND TAPS

# Rows go around the macros with their halo and stop at the keep-out. Rows narrower than an M9 strap
# pitch are dropped, since no strap of one net or the other might cross them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
lassign $keepout_dbu keepout_x0 keepout_y0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
        continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set sites [expr {($keepout_x0 - [$box xMin]) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# A row that the tap pass leaves without cover (short rows beside macros) gets a tap at each end.
set reach [dbu $tap_reach]
set tap [$db findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}

proc row_covered {box xs reach tap_width} {
    set inside [lsort -integer [lmap x $xs {expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]}}]]
    if {[llength $inside] == 0} {
        return 0
    }
    if {[lindex $inside 0] - [$box xMin] > $reach || [$box xMax] - [lindex $inside end] - $tap_width > $reach} {
        return 0
    }
    foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
        if {$right - $left > 2 * $reach} {
            return 0
        }
    }
    return 1
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
    if {[row_covered $box $xs $reach [$tap getWidth]]} {
        continue
    }
    foreach x [list [$box xMin] [expr {[$box xMax] - [$tap getWidth]}]] {
        set inst [odb::dbInst_create $block $tap "TAP_SHORT_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        dict lappend taps_by_row [$box yMin] $x
    }
    if {![row_covered $box [dict get $taps_by_row [$box yMin]] $reach [$tap getWidth]]} {
        error "row [$row getName] has no tap within $tap_reach um"
    }
}
puts "Taps added in short rows: $added"

# RESERVED TRACKS

# Every fourth M6 and M7 track carries the die-level routing, so each is blocked over the whole die.
proc block_reserved_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set die [$block getDieArea]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    foreach position $positions {
        if {$count % $::reserved_every == 0} {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] \
                    [$die xMax] [expr {$position + $half}]
            } else {
                odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] \
                    [expr {$position + $half}] [$die yMax]
            }
        }
        incr count
    }
    return [expr {($count + $::reserved_every - 1) / $::reserved_every}]
}

foreach layer_name $reserved_layers {
    puts "Reserved $layer_name tracks: [block_reserved_tracks $layer_name]"
}

# PINS

proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $found $name] < 0 && [lsearch -exact $group $name] < 0} {
                lappend group $name
            }
        }
        lappend found {*}[lsort -dictionary $group]
    }
    return $found
}

proc on_track {layer_name position} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set first [lindex $positions 0]
    set pitch [expr {[lindex $positions 1] - $first}]
    set index [expr {round(double($position - $first) / $pitch)}]
    if {[lsearch -exact $::reserved_layers $layer_name] >= 0 && $index % $::reserved_every == 0} {
        incr index
    }
    return [expr {$first + $index * $pitch}]
}

# Pins spread evenly from the start to the end of a side, alternating between two layers.
proc place_side {names side layers start end} {
    set count [llength $names]
    set step [expr {double($end - $start) / $count}]
    set depth [dbu 0.24]
    for {set i 0} {$i < $count} {incr i} {
        set layer_name [lindex $layers [expr {$i % 2}]]
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set width [$layer getWidth]
        set position [on_track $layer_name [expr {round($start + ($i + 0.5) * $step)}]]
        set die [[ord::get_db_block] getDieArea]
        switch $side {
            west  { set x [$die xMin]; set y $position; set size [list $depth $width] }
            east  { set x [$die xMax]; set y $position; set size [list $depth $width] }
            south { set x $position; set y [$die yMin]; set size [list $width $depth] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list [microns $x] [microns $y]] \
            -pin_size [lmap value $size {microns $value}] -force_to_die_boundary
    }
    return $count
}

# Ports by interface, listed from the north end of the west and east sides and from the west end of
# the south side, where the clock comes last, below the middle of the SRAM rows.
set west_pins [ports_like {in_valid in_ready in_first in_last in_count* in_tag* in_addr* in_crc* in_data*
    st_* rd_req_* rd_rsp_*}]
set east_pins [ports_like {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r*}]
set south_pins [ports_like {rst_cfg_n cfg_clk reg_* scan_mode scan_en scan_in* scan_out* clk_core rst_core_n}]

set west_count [place_side [lreverse $west_pins] west $pin_layers_side [dbu $core_y0] [dbu $core_y1]]
set east_count [place_side [lreverse $east_pins] east $pin_layers_side [dbu $core_y0] \
    [dbu [expr {$die_height - $keepout_size - 1.0}]]]
set south_count [place_side $south_pins south $pin_layers_south [dbu $core_x0] [dbu [expr {$core_x0 + $west_width + $rows_width / 2.0}]]]
puts "Pins: west $west_count, east $east_count, south $south_count"

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a side: [lrange $unplaced 0 9]"
}

# CHECKS

connect_supplies
check_constraints
save_stage 1_floorplan
