source [file dirname [info script]]/settings.tcl

read_db $results/1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
connect_supplies

# RAILS AND STRAPS

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers 1]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $supply_layers lower_straps upper_straps
add_pdn_stripe -grid core -layer $lower_straps -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer $upper_straps -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}] \
    -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Cuts between M8 and M9 at 0.114 um, since closer ones break the spacing of the GDS.
add_pdn_connect -grid core -layers [list $lower_straps $upper_straps] -cut_pitch {0.114 0.114}
pdngen

# VIA STACKS

# The rails and the macros' M4 pins reach the M9 straps through stacks of single cuts that pdngen
# cannot place, because its stacks would sit on reserved M6 and M7 tracks. Each stack stands on the
# M7 track midway between two reserved ones, and jogs on M5 to the M6 track midway between two
# reserved ones that is clear of the other net's M8 straps.

proc midway_tracks {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
    } else {
        set positions [$grid getGridX]
    }
    set half [expr {$::reserved_every / 2}]
    set midway {}
    for {set i $half} {$i < [llength $positions]} {incr i $::reserved_every} {
        lappend midway [lindex $positions $i]
    }
    return $midway
}

proc straps {net_name layer_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

set column_x [midway_tracks M7]
set column_pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set row_y [midway_tracks M6]
set row_pitch [expr {[lindex $row_y 1] - [lindex $row_y 0]}]
set via_names {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89}
set vias [dict create]
foreach name $via_names {
    dict set vias $name [$tech findVia $name]
}
set m5 [$tech findLayer M5]
set edge [dbu 0.06]
# An M8 patch of 0.2 um needs 0.12 um to the next M8 shape.
set m8_clearance [dbu 0.14]
set strap_inset [dbu 0.05]
set cut_clearance [dbu 0.25]
set used_rows [dict create]
set die [$block getDieArea]
set keepout_box [list [expr {[$die xMax] - [dbu $keepout_size]}] [expr {[$die yMax] - [dbu $keepout_size]}]]
set keepout_clearance [dbu 0.2]
set m5_spans [dict create]

# Stack columns under an M9 strap, on the midway M7 tracks inside it, spread evenly over the strap.
proc strap_tracks {strap} {
    lassign $strap x0 y0 x1 y1
    return [lmap x $::column_x {expr {$x >= $x0 + $::edge && $x <= $x1 - $::edge ? $x : [continue]}}]
}

proc strap_columns {strap count} {
    set inside [strap_tracks $strap]
    set available [llength $inside]
    if {$count >= $available} {
        return $inside
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $inside [expr {($i * 2 + 1) * $available / ($count * 2)}]]
    }
    return $picked
}

# The M6 track for a stack from height y. It keeps clear of the other net's M8 straps, and either
# lands inside one of its own net's M8 straps, where the strap's own cuts reach M9, or keeps far
# enough from it that its V8 cut does not crowd the strap's cuts.
proc stack_row {x y blocked own} {
    set first [lindex $::row_y 0]
    set index [expr {round(double($y - $first) / $::row_pitch)}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set candidate [expr {$first + ($index + $step) * $::row_pitch}]
        if {[dict exists $::used_rows "$x $candidate"]} {
            continue
        }
        set state clear
        foreach band $blocked {
            lassign $band low high
            if {$candidate > $low - $::m8_clearance && $candidate < $high + $::m8_clearance} {
                set state blocked
                break
            }
        }
        foreach band $own {
            lassign $band low high
            if {$candidate > $low + $::strap_inset && $candidate < $high - $::strap_inset} {
                set state landed
            } elseif {$candidate > $low - $::cut_clearance && $candidate < $high + $::cut_clearance} {
                set state blocked
            }
        }
        if {$state ne "blocked"} {
            dict set ::used_rows "$x $candidate" 1
            return [list $candidate $state]
        }
    }
    return ""
}

# Metal around each cut of a stack, long enough along its layer's direction for the minimum area.
set patches [dict create M3 {0.009 0.024} M4 {0.048 0.012} M6 {0.040 0.016} M7 {0.016 0.040} M8 {0.100 0.020}]

proc add_patch {swire layer_name x y} {
    lassign [dict get $::patches $layer_name] half_x half_y
    odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer_name] \
        [expr {$x - [dbu $half_x]}] [expr {$y - [dbu $half_y]}] [expr {$x + [dbu $half_x]}] [expr {$y + [dbu $half_y]}] STRIPE
}

proc add_stack {swire x y bottom blocked own} {
    set row [stack_row $x $y $blocked $own]
    if {$row eq ""} {
        return 0
    }
    lassign $row top_y state

    # The keep-out takes no metal below M8, so a stack that would reach into it is left out.
    lassign $::keepout_box keepout_x0 keepout_y0
    if {$x + $::keepout_clearance > $keepout_x0 && max($y, $top_y) + $::keepout_clearance > $keepout_y0} {
        dict unset ::used_rows "$x $top_y"
        return 0
    }
    if {$bottom eq "M2"} {
        odb::dbSBox_create $swire [dict get $::vias VIA23] $x $y STRIPE
        add_patch $swire M3 $x $y
        odb::dbSBox_create $swire [dict get $::vias VIA34] $x $y STRIPE
    }
    add_patch $swire M4 $x $y
    odb::dbSBox_create $swire [dict get $::vias VIA45] $x $y STRIPE
    set reach [dbu 0.048]
    dict lappend ::m5_spans $x [list [expr {min($y, $top_y) - $reach}] [expr {max($y, $top_y) + $reach}]]
    odb::dbSBox_create $swire [dict get $::vias VIA56] $x $top_y STRIPE
    add_patch $swire M6 $x $top_y
    odb::dbSBox_create $swire [dict get $::vias VIA67] $x $top_y STRIPE
    add_patch $swire M7 $x $top_y
    odb::dbSBox_create $swire [dict get $::vias VIA78] $x $top_y STRIPE
    if {$state ne "landed"} {
        add_patch $swire M8 $x $top_y
        odb::dbSBox_create $swire [dict get $::vias VIA89] $x $top_y STRIPE
        # The next columns stand too close for another patch in this row.
        dict set ::used_rows "[expr {$x - $::column_pitch}] $top_y" 1
        dict set ::used_rows "[expr {$x + $::column_pitch}] $top_y" 1
    }
    return 1
}

# The M5 pieces of one column are joined wherever they come closer than the end-of-line rules allow.
proc add_m5_spans {swire} {
    set half [dbu 0.012]
    set gap [dbu 0.3]
    dict for {x spans} $::m5_spans {
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] low high
        foreach span [lrange $spans 1 end] {
            lassign $span next_low next_high
            if {$next_low - $high < $gap} {
                set high [expr {max($high, $next_high)}]
                continue
            }
            odb::dbSBox_create $swire $::m5 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
            lassign $span low high
        }
        odb::dbSBox_create $swire $::m5 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
    }
    set ::m5_spans [dict create]
}

proc supply_pins {inst net_name} {
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set width [$master getWidth]
    set orient [$inst getOrient]
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                switch $orient {
                    R0 { set x0 [expr {$origin_x + [$box xMin]}]; set x1 [expr {$origin_x + [$box xMax]}] }
                    MY { set x0 [expr {$origin_x + $width - [$box xMax]}]; set x1 [expr {$origin_x + $width - [$box xMin]}] }
                    default { error "macro [$inst getName] has orientation $orient" }
                }
                lappend pins [list $x0 [expr {$origin_y + [$box yMin]}] $x1 [expr {$origin_y + [$box yMax]}]]
            }
        }
    }
    return $pins
}

# Strap bands are taken before any stack adds M8 metal of its own.
foreach net_name {VDD VSS} {
    dict set m8_bands $net_name [lmap strap [straps $net_name M8] {list [lindex $strap 1] [lindex $strap 3]}]
}

foreach net_name {VDD VSS} {
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set blocked [dict get $m8_bands $other]
    set own [dict get $m8_bands $net_name]
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    set columns {}
    set m9_straps [straps $net_name M9]
    foreach strap $m9_straps {
        lappend columns {*}[strap_columns $strap $rail_stack_columns]
    }

    # rails
    set rail_stacks 0
    set bare_rails 0
    foreach rail [straps $net_name M2] {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set placed 0
        foreach x $columns {
            if {$x > $x0 + $edge && $x < $x1 - $edge} {
                incr placed [add_stack $swire $x $y M2 $blocked $own]
            }
        }
        incr rail_stacks $placed
        if {$placed == 0} {
            incr bare_rails
        }
    }

    # macro pins
    set macro_stacks 0
    foreach inst [$block getInsts] {
        if {![is_macro $inst]} {
            continue
        }
        set placed 0
        set count [dict get $macro_stack_columns [[$inst getMaster] getName]]
        set macro_columns {}
        foreach strap $m9_straps {
            lappend macro_columns {*}[strap_columns $strap $count]
        }
        foreach pin [supply_pins $inst $net_name] {
            lassign $pin x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            foreach x $macro_columns {
                if {$x > $x0 + $edge && $x < $x1 - $edge} {
                    incr placed [add_stack $swire $x $y M4 $blocked $own]
                }
            }
        }
        if {$placed == 0} {
            error "macro [$inst getName] has no $net_name stack"
        }
        incr macro_stacks $placed
    }
    add_m5_spans $swire
    puts "$net_name stacks: $rail_stacks on rails, $macro_stacks on macro pins, $bare_rails rails without one"
}

# CHECKS

check_supplies unplaced
save_stage 2_pdn
