source [file dirname [info script]]/settings.tcl

# CORNERS

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    set fast_lib [string map {_SS_ _FF_} $lib]
    if {![file exists $fast_lib]} {
        set fast_lib $lib
    }
    read_liberty -corner fast $fast_lib
}
read_db $results/cts.odb
set ::clock_tree_built 1
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
set_wire_values
set_dont_use $dont_use_cells

# LAYERS

# Clock nets that reach no register or macro clock pin are the trunks, and they keep to M6 and M7.
# Pin access still drops via stacks to the buffers below.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The global router keeps the trunks on M6 and M7, but the detailed router left its guides in short
# M4 and M5 jogs at the buffer pins and ran whole stretches on M5. Each trunk net, the inputs of the
# clock gates included, therefore gets its layer range in the router's own terms from a hook.
set trunk_nets [clock_trunk_nets]

# TRUNK PIN SPACING

# Two pins of one trunk net in abutting rows, one above the other, can be too close for the wall that keeps
# the router from joining them below M6, and with the clock gates' subtrees there are dozens of such pairs.
# The router joined one of them on M2. Before anything is routed, one cell of each such pair moves along its
# row until the pins' stack reaches no longer meet, and the placement is legalized again.
proc trunk_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [list [$iterm getInst] [$iterm isOutputSignal] [$iterm getBBox] $iterm]
    }
    return $boxes
}

# Where the stack reaches of two pins meet, a wall leaves each stack only part of its reach, and the router
# landed one M5 via 3 nm beyond it beside a wall between two clock gates. Pins whose reaches meet are therefore
# moved apart as well, so that every stack keeps its whole reach.
proc pins_too_close {a b} {
    set reach [dbu 0.1]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    return [expr {$gap_x < 2 * $reach && $gap_y < 2 * $reach}]
}

# Pairs of trunk pins whose stack reaches meet, of one net or of two. Where two nets' reaches meet, both
# frames stay open there, and the router landed stacks beyond a clock gate's reach through such an opening.
proc close_trunk_pins {nets} {
    set block [ord::get_db_block]
    set bucket [dbu 2.0]
    set grid [dict create]
    set boxes {}
    foreach name $nets {
        foreach entry [trunk_pin_boxes [$block findNet $name]] {
            set index [llength $boxes]
            lappend boxes $entry
            set box [lindex $entry 2]
            for {set i [expr {([$box xMin] - $bucket / 2) / $bucket}]} {$i <= ([$box xMax] + $bucket / 2) / $bucket} {incr i} {
                for {set j [expr {([$box yMin] - $bucket / 2) / $bucket}]} {$j <= ([$box yMax] + $bucket / 2) / $bucket} {incr j} {
                    dict lappend grid "$i $j" $index
                }
            }
        }
    }
    set pairs {}
    set seen [dict create]
    dict for {key members} $grid {
        foreach a $members {
            foreach b $members {
                if {$b <= $a || [dict exists $seen "$a $b"]} {
                    continue
                }
                dict set seen "$a $b" 1
                set first [lindex $boxes $a]
                set second [lindex $boxes $b]
                if {[lindex $first 0] eq [lindex $second 0]} {
                    continue
                }
                if {[pins_too_close [lindex $first 2] [lindex $second 2]]} {
                    lappend pairs [list $first $second]
                }
            }
        }
    }
    return $pairs
}

# Legalization can put a moved cell back beside its partner, so the moves repeat with longer steps.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set moved 0
set round 0
foreach sites {8 12 16 24 32 48} {
    set pairs [close_trunk_pins $trunk_nets]
    if {[llength $pairs] == 0} {
        break
    }
    incr round
    foreach pair $pairs {
        lassign $pair first second
        # A load moves, never a driver, and the one to the right moves right. Where both are loads, the
        # other one moves in every second round, since legalization may have held the first one back.
        set mover [expr {[lindex $first 1] ? $second : $first}]
        if {![lindex $first 1] && ![lindex $second 1] && $round % 2 == 0} {
            set mover $second
        }
        set other [expr {$mover eq $first ? $second : $first}]
        set inst [lindex $mover 0]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set step [expr {$sites * $site_width}]
        if {[[lindex $mover 2] xMin] < [[lindex $other 2] xMin]} {
            set step [expr {-$step}]
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        incr moved
    }
    apply_padding
    pad_clock_buffers
    detailed_placement
}
puts "Trunk pin pairs after moves along the rows: $moved moves, [llength [close_trunk_pins $trunk_nets]] pairs left"

# In a dense knot of clock gates and buffers the legalizer keeps putting the cells back, so a cell still
# in a pair goes to the nearest free legal place where none of its trunk pins comes near another. There
# it is locked, as is every other cell with a trunk pin, so that the legalizations of the later repairs
# keep the spacing. Before detailed routing the flow stops if a pair is left.
proc padding_sites {master} {
    set name [$master getName]
    if {[dict exists $::padding_of $name]} {
        return [dict get $::padding_of $name]
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    set sites [expr {[$master isSequential] || $signals >= 5 ? 1 : 0}]
    if {$name in [concat $::clock_buffers [list $::clock_root]]} {
        set sites $::clock_buffer_padding
    }
    dict set ::padding_of $name $sites
    return $sites
}
set ::padding_of [dict create]

proc padded_span {inst x} {
    set master [$inst getMaster]
    set pad [expr {[padding_sites $master] * $::site_width}]
    return [list [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]]
}

proc span_free {spans span} {
    lassign $span x0 x1
    foreach other $spans {
        lassign $other ox0 ox1
        if {$x0 < $ox1 && $ox0 < $x1} {
            return 0
        }
    }
    return 1
}

# Trunk pins by the 2 um tiles that they touch
proc trunk_pin_grid {nets} {
    set block [ord::get_db_block]
    set tile [dbu 2.0]
    set grid [dict create]
    foreach name $nets {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [$iterm getBBox]
            for {set i [expr {[$box xMin] / $tile}]} {$i <= [$box xMax] / $tile} {incr i} {
                for {set j [expr {[$box yMin] / $tile}]} {$j <= [$box yMax] / $tile} {incr j} {
                    dict lappend grid "$i $j" $iterm
                }
            }
        }
    }
    return $grid
}

proc pins_clear {inst nets grid} {
    set tile [dbu 2.0]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $nets} {
            continue
        }
        set box [$iterm getBBox]
        for {set i [expr {[$box xMin] / $tile - 1}]} {$i <= [$box xMax] / $tile + 1} {incr i} {
            for {set j [expr {[$box yMin] / $tile - 1}]} {$j <= [$box yMax] / $tile + 1} {incr j} {
                if {![dict exists $grid "$i $j"]} {
                    continue
                }
                foreach other [dict get $grid "$i $j"] {
                    if {[$other getInst] ne $inst && [pins_too_close $box [$other getBBox]]} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

set block [ord::get_db_block]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict lappend occupied $y [concat [padded_span $inst $x] [list $inst]]
    }
}

# The supply stacks that rise from the rails block the pins below them, as cells would.
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] ni {M2 M3} || [$box xMax] - [$box xMin] > [dbu 1.0]} {
                continue
            }
            foreach y [dict keys $rows] {
                if {$y < [$box yMax] && [$box yMin] < $y + $row_height} {
                    dict lappend occupied $y [list [$box xMin] [$box xMax] $net_name]
                }
            }
        }
    }
}

# Places to try, nearest first, up to 16.2 um along the row and 48 rows (13 um) up or down, since a pair
# in a pin channel may have to leave the channel
set search_rows 48
set search_steps {}
for {set dx -300} {$dx <= 300} {incr dx} {
    for {set dy -$search_rows} {$dy <= $search_rows} {incr dy} {
        if {$dx != 0 || $dy != 0} {
            lappend search_steps [list $dx $dy [expr {abs($dx) * $site_width + abs($dy) * $row_height}]]
        }
    }
}
set search_steps [lsort -integer -index 2 $search_steps]

proc find_free_place {mover} {
    upvar 1 occupied occupied rows rows row_height row_height trunk_nets trunk_nets
    lassign [$mover getLocation] x0 y0
    set orient0 [$mover getOrient]
    set status0 [$mover getPlacementStatus]
    $mover setPlacementStatus PLACED
    set width [[$mover getMaster] getWidth]
    set grid [trunk_pin_grid $trunk_nets]
    set spans [dict create]
    for {set dy -$::search_rows} {$dy <= $::search_rows} {incr dy} {
        set y [expr {$y0 + $dy * $row_height}]
        if {[dict exists $occupied $y]} {
            dict set spans $y [lmap entry [dict get $occupied $y] {expr {[lindex $entry 2] eq $mover ? [continue] : [lrange $entry 0 1]}}]
        }
    }
    foreach step $::search_steps {
        lassign $step dx dy
        set y [expr {$y0 + $dy * $row_height}]
        set x [expr {$x0 + $dx * $::site_width}]
        if {![dict exists $rows $y]} {
            continue
        }
        set inside ""
        foreach row [dict get $rows $y] {
            lassign $row rx0 rx1 orient
            if {$x >= $rx0 && $x + $width <= $rx1} {
                set inside $orient
            }
        }
        if {$inside eq "" || ![span_free [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}] [padded_span $mover $x]]} {
            continue
        }
        $mover setOrient $inside
        $mover setLocation $x $y
        if {[pins_clear $mover $trunk_nets $grid]} {
            dict set occupied $y0 [lmap entry [dict get $occupied $y0] {expr {[lindex $entry 2] eq $mover ? [continue] : $entry}}]
            dict lappend occupied $y [concat [padded_span $mover $x] [list $mover]]
            return 1
        }
        $mover setOrient $orient0
        $mover setLocation $x0 $y0
    }
    $mover setPlacementStatus $status0
    return 0
}

set relocated 0
for {set round 0} {$round < 8} {incr round} {
    set pairs [close_trunk_pins $trunk_nets]
    if {[llength $pairs] == 0} {
        break
    }
    foreach pair $pairs {
        lassign $pair first second
        # An earlier move may have parted this pair already.
        if {![pins_too_close [[lindex $first 3] getBBox] [[lindex $second 3] getBBox]]} {
            continue
        }
        # A load moves first, and the driver where no place is found for the load.
        set candidates [expr {[lindex $first 1] ? [list $second $first] : [list $first $second]}]
        foreach candidate $candidates {
            set mover [lindex $candidate 0]
            # A cell that an earlier move locked may move again, since its new place is judged against
            # every trunk pin.
            if {[$mover getPlacementStatus] in {FIRM COVER}} {
                continue
            }
            if {[find_free_place $mover]} {
                $mover setPlacementStatus LOCKED
                incr relocated
                break
            }
        }
    }
}
set locked 0
foreach name $trunk_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
}
check_placement -verbose
puts "Trunk pin pairs too close for a wall: $relocated cells placed apart, $locked more cells with trunk pins\
    locked, [llength [close_trunk_pins $trunk_nets]] pairs left"

set trunk_hook [env_or FLOW_TRUNK_HOOK ""]
if {$trunk_hook ne ""} {
    source $trunk_hook
} else {
    puts "WARNING: no trunk layer hook, so the trunks have only the global router's layer range"
}
puts "Clock trunk nets: [llength $trunk_nets]"
set pin_blockages [block_macro_pin_vias]

# GLOBAL ROUTE

# An overflow stops the stage here, with the congested routes saved for a look.
proc route_globally {name args} {
    set report $::results/reports/${name}_congestion.rpt
    if {[catch {global_route -congestion_report_file $report {*}$args} message]} {
        write_db $::results/${name}_overflow.odb
        error "global routing left overflow ($message), see $report"
    }
}

route_globally groute
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repairs on global routes see the wires that the placement could only guess.
# As at the tree, only real misses are mended.
set hold_margin -0.1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
apply_padding
pad_clock_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow > $results/reports/groute_setup.rpt
report_checks -path_delay min -corner fast > $results/reports/groute_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage groute

# ANTENNAS

check_antennas -report_file $results/reports/antenna_before.rpt
repair_antennas -ratio_margin 10
apply_padding
pad_clock_buffers
detailed_placement
check_placement -verbose
check_antennas -report_file $results/reports/antenna.rpt
save_stage antenna

# The repairs above moved no cell with a trunk pin, so no pair may be left now.
set pairs_left [llength [close_trunk_pins $trunk_nets]]
foreach pair [close_trunk_pins $trunk_nets] {
    puts "Trunk pins too close: [lmap entry $pair {[lindex $entry 3] getName}]"
}
if {$pairs_left > 0} {
    error "$pairs_left pairs of trunk pins are too close for a wall, so the trunks could be joined below M6"
}

# TRUNK STACKS

# Trunk wire below M6 must lie within 0.1 um of a pin of its net, but the router landed a trunk stack
# on whatever M6 track was free nearby and jogged to it on M5, and it joined two abutting trunk pins
# of one net on M2. The trunks are therefore routed alone before every other net, with M2 to M5 closed
# in a thin frame around the reach of each trunk pin. Where the reaches of two trunk pins meet, a wall
# between them keeps the router from joining the pins below M6, and keeps each pin's stacks within its own
# reach. Pins of two cells are moved apart above, so such pins of two nets are the two pins of one clock
# gate or buffer (CLK and GCLK of a gate whose output feeds a buffer), and without the wall the router
# landed a CLK stack 4 nm beyond its reach, towards the gate's GCLK.
set stack_reach [dbu 0.1]
set frame_width [dbu 0.05]
set wall_width [dbu 0.03]
set wall_room [dbu 0.04]  ;# least reach left beside a pin by a wall, so that a wall fits between CLK and GCLK of ICGx1 (0.114 um)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reaches {}
foreach name $trunk_nets {
    set net [$block findNet $name]
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pins {*}[$bpin getBoxes]
        }
    }
    foreach pin $pins {
        set x0 [$pin xMin]
        set y0 [$pin yMin]
        set x1 [$pin xMax]
        set y1 [$pin yMax]
        lappend reaches [list $name [list $x0 $y0 $x1 $y1] [list [expr {$x0 - $stack_reach}] [expr {$y0 - $stack_reach}] \
            [expr {$x1 + $stack_reach}] [expr {$y1 + $stack_reach}]]]
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Walls between trunk pins whose reaches meet
set walls 0
for {set i 0} {$i < [llength $reaches]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $reaches]} {incr j} {
        lassign [lindex $reaches $i] name pin_a reach_a
        lassign [lindex $reaches $j] other_name pin_b reach_b
        if {![overlap $reach_a $reach_b]} {
            continue
        }
        # The wall crosses the wider of the two gaps between the pins, at its middle.
        lassign $pin_a ax0 ay0 ax1 ay1
        lassign $pin_b bx0 by0 bx1 by1
        set axis [expr {max($bx0 - $ax1, $ax0 - $bx1) >= max($by0 - $ay1, $ay0 - $by1) ? 0 : 1}]
        set low $i
        set high $j
        if {[lindex $pin_a $axis] > [lindex $pin_b $axis]} {
            set low $j
            set high $i
        }
        set low_edge [lindex $reaches $low 1 [expr {$axis + 2}]]
        set high_edge [lindex $reaches $high 1 $axis]
        if {$high_edge - $low_edge < $wall_width + 2 * $wall_room} {
            puts "WARNING: trunk pins of $name and $other_name at ([microns $ax0] [microns $ay0]) and\
                ([microns $bx0] [microns $by0]) are too close for a wall"
            continue
        }
        set middle [expr {($low_edge + $high_edge) / 2}]
        lset reaches $low 2 [expr {$axis + 2}] [expr {min([lindex $reaches $low 2 [expr {$axis + 2}]], $middle - $wall_width / 2)}]
        lset reaches $high 2 $axis [expr {max([lindex $reaches $high 2 $axis], $middle + $wall_width / 2)}]
        incr walls
    }
}

# A rectangle less another, as up to four rectangles.
proc cut_out {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
        if {![overlap $rect $hole]} {
            lappend pieces $rect
            continue
        }
        lassign $rect x0 y0 x1 y1
        if {$y0 < $hy0} {
            lappend pieces [list $x0 $y0 $x1 $hy0]
        }
        if {$hy1 < $y1} {
            lappend pieces [list $x0 $hy1 $x1 $y1]
        }
        set low [expr {max($y0, $hy0)}]
        set high [expr {min($y1, $hy1)}]
        if {$x0 < $hx0} {
            lappend pieces [list $x0 $low $hx0 $high]
        }
        if {$hx1 < $x1} {
            lappend pieces [list $hx1 $low $x1 $high]
        }
    }
    return $pieces
}

# Frames, open where another trunk pin's reach meets them
set frames {}
foreach reach $reaches {
    lassign [lindex $reach 2] x0 y0 x1 y1
    set outer [list [expr {$x0 - $frame_width}] [expr {$y0 - $frame_width}] [expr {$x1 + $frame_width}] [expr {$y1 + $frame_width}]]
    lassign $outer ox0 oy0 ox1 oy1
    set sides [list [list $ox0 $oy0 $ox1 $y0] [list $ox0 $y1 $ox1 $oy1] [list $ox0 $y0 $x0 $y1] [list $x1 $y0 $ox1 $y1]]
    foreach other $reaches {
        if {[overlap $outer [lindex $other 2]]} {
            set sides [cut_out $sides [lindex $other 2]]
        }
    }
    lappend frames {*}$sides
}

set stack_frames {}
foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    foreach frame $frames {
        set obstruction [odb::dbObstruction_create $block $layer {*}$frame]
        # Spacing to a frame is that of a thin wire, not of the frame's whole width.
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend stack_frames $obstruction
    }
}
puts "Trunk pins: [llength $reaches], walls: $walls, frame pieces: [llength $frames]"

# TRUNK ROUTE

# The router leaves special nets as they are. The other nets are special while the trunks are routed
# alone, and the trunks are special while the other nets are routed around them, which keeps their
# stacks where they were put. Special nets also lose their global routes, so these are kept in a file.
write_guides $results/groute.guide
set trunks {}
set others {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getName] in $trunk_nets} {
        lappend trunks $net
    } else {
        lappend others $net
    }
}

foreach net $others {
    $net setSpecial
}
detailed_route -output_drc $results/reports/trunk_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach net $others {
    $net clearSpecial
}
lift_blockages $stack_frames
read_guides $results/groute.guide

# A trunk left with violations must be mended by the full route, even if that moves a stack.
set trunk_violations [detailed_route_num_drvs]
if {$trunk_violations > 0} {
    puts "WARNING: the trunk route left $trunk_violations violations, so the trunks are routed again with the other nets"
    set trunks {}
}

# TRUNK SPACING

# Held as special nets, the trunks got signal wires on the tracks right beside them, which the router
# keeps clearer of when it routes a clock with the rest, and their capacitance rose by about 15%. The
# M6 and M7 tracks beside every long trunk wire are therefore closed for the full route, clear of the
# other trunk shapes and the ports.
set die [$block getDieArea]
set occupied [dict create]
set runs {}
set shape [odb::dbShape]
foreach net $trunks {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
            lappend runs [concat $layers $box]
        }
        foreach layer_name $layers {
            dict lappend occupied $layer_name $box
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend occupied [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Boxes of each layer by the tiles they touch
set tile [dbu 2.0]
set tiles [dict create]
foreach layer_name {M6 M7} {
    foreach box [dict get $occupied $layer_name] {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
            for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
                dict lappend tiles "$layer_name $i $j" $box
            }
        }
    }
}

# Pieces keep clear of every other trunk shape by more than the corner and end-of-line rules ask.
set clearance [dbu 0.05]
set spacers {}
foreach run $runs {
    lassign $run layer_name x0 y0 x1 y1
    if {$layer_name ni {M6 M7}} {
        continue
    }
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    set half [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    if {$length < 6 * $pitch || $length < ($horizontal ? $y1 - $y0 : $x1 - $x0)} {
        continue
    }
    # The ends stay open, where the run turns or drops to a pin.
    set inset [expr {2 * $pitch}]
    foreach side {-1 1} {
        if {$horizontal} {
            set centre [expr {($y0 + $y1) / 2 + $side * $pitch}]
            set pieces [list [list [expr {$x0 + $inset}] [expr {$centre - $half}] [expr {$x1 - $inset}] [expr {$centre + $half}]]]
        } else {
            set centre [expr {($x0 + $x1) / 2 + $side * $pitch}]
            set pieces [list [list [expr {$centre - $half}] [expr {$y0 + $inset}] [expr {$centre + $half}] [expr {$y1 - $inset}]]]
        }
        lassign [lindex $pieces 0] px0 py0 px1 py1
        if {$px0 < [$die xMin] || $py0 < [$die yMin] || $px1 > [$die xMax] || $py1 > [$die yMax]} {
            continue
        }
        set nearby {}
        for {set i [expr {($px0 - $clearance) / $tile}]} {$i <= ($px1 + $clearance) / $tile} {incr i} {
            for {set j [expr {($py0 - $clearance) / $tile}]} {$j <= ($py1 + $clearance) / $tile} {incr j} {
                if {[dict exists $tiles "$layer_name $i $j"]} {
                    lappend nearby {*}[dict get $tiles "$layer_name $i $j"]
                }
            }
        }
        foreach box [lsort -unique $nearby] {
            if {$box eq [list $x0 $y0 $x1 $y1]} {
                continue
            }
            lassign $box bx0 by0 bx1 by1
            set pieces [cut_out $pieces [list [expr {$bx0 - $clearance}] [expr {$by0 - $clearance}] \
                [expr {$bx1 + $clearance}] [expr {$by1 + $clearance}]]]
        }
        foreach piece $pieces {
            set obstruction [odb::dbObstruction_create $block $layer {*}$piece]
            $obstruction setEffectiveWidth [$layer getWidth]
            lappend spacers $obstruction
        }
    }
}
puts "Trunk spacers: [llength $spacers]"

# DETAILED ROUTE

foreach net $trunks {
    $net setSpecial
}
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach net $trunks {
    $net clearSpecial
}
lift_blockages $spacers
lift_blockages $pin_blockages
save_stage route

# REPORTS

# The report reads the open extractor's parasitics with the platform's cut resistances, as the repair after
# routing and the sign-off do, from a session of its own on the saved DEF. The constraints come after them,
# so that the port delays count from the routed tree.
exec env FLOW_EXTRACT_DEF=$results/route.def FLOW_EXTRACT_SPEF=$results/route.spef \
    [env_or FLOW_EXTRACTOR openroad] -exit -no_init -no_splash \
    [file dirname [info script]]/extract.tcl >& $results/logs/extract_route.log
foreach corner {slow fast} {
    read_spef -corner $corner $results/route.spef
}
read_checked_sdc [env_or FLOW_SDC constraints/func.sdc]
set_wire_values
foreach corner {slow fast} {
    read_spef -corner $corner $results/route.spef
}
report_checks -path_delay max -corner slow -format full_clock_expanded > $results/reports/route_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $results/reports/route_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
