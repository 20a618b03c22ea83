proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [env_or FLOW_THREADS 4]

set database [env_or RULES_DATABASE build/flow/final.odb]
set report [env_or RULES_REPORT build/flow/reports/rules.rpt]
set clock_ports [env_or RULES_CLOCKS {clk_core cfg_clk}]
set reserved_layers {M6 M7}
set reserved_every 4
set trunk_layer M6
# A pin's via stack may land this far outside the pin's own shape.
set stack_reach 0.1

set platform $::env(FLOW_HOME)/platforms/asap7

# DATABASE

if {![file exists $database]} {
    puts "check_rules: $database does not exist"
    exit 2
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
            fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
        read_lef $platform/lef/$name.lef
    }
    read_def $database
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]

proc dbu {microns} {
    return [expr {round($microns * $::units)}]
}

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

# RESERVED TRACKS

# Tracks come from the platform's stock pattern, not from the database, so that a moved or added track
# grid cannot hide a wire. Each band is the track's centre line widened to the layer's wire width.
proc stock_tracks {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set file [open $::platform/openRoad/make_tracks.tcl]
    set text [read $file]
    close $file
    if {![regexp -line "^make_tracks $layer_name .*-x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)" \
            $text -> x_offset x_pitch y_offset y_pitch]} {
        error "no stock tracks for $layer_name"
    }
    set die [$::block getDieArea]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list y [expr {[$die yMin] + [dbu $y_offset]}] [dbu $y_pitch] [$die yMax]]
    }
    return [list x [expr {[$die xMin] + [dbu $x_offset]}] [dbu $x_pitch] [$die xMax]]
}

set bands {}
foreach layer_name $reserved_layers {
    lassign [stock_tracks $layer_name] axis first pitch last
    set half [expr {[[$tech findLayer $layer_name] getWidth] / 2}]
    dict set bands $layer_name [list $axis $first [expr {$pitch * $reserved_every}] $half]
}

# A box meets a band when it overlaps the band by more than nothing.
proc on_reserved_track {layer_name x0 y0 x1 y1} {
    if {![dict exists $::bands $layer_name]} {
        return 0
    }
    lassign [dict get $::bands $layer_name] axis first step half
    if {$axis eq "y"} {
        set low $y0
        set high $y1
    } else {
        set low $x0
        set high $x1
    }
    set index [expr {int(ceil(double($low - $half - $first) / $step))}]
    set centre [expr {$first + $index * $step}]
    if {$centre + $half <= $low} {
        set centre [expr {$centre + $step}]
    }
    return [expr {$centre - $half < $high}]
}

# WIRE SHAPES

# Every shape of a routed net as {layer x0 y0 x1 y1 kind}, where kind is wire or via. A segment runs
# between two points of a path, with its width from the layer or the path's rule and its ends
# extended by half the width unless the point says otherwise.
proc via_boxes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
    }
    return $shapes
}

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set point ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $op \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set point ""
            } \
            $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                if {$rule ne "NULL" && $rule ne ""} {
                    set width [$rule getWidth]
                }
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                if {$op == $::odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                }
                if {$point ne ""} {
                    lassign $point px py pext
                    if {$px != $x || $py != $y} {
                        set half [expr {$width / 2}]
                        if {$py == $y} {
                            set low [expr {min($px, $x)}]
                            set high [expr {max($px, $x)}]
                            set low_ext [expr {$px < $x ? $pext : $extension}]
                            set high_ext [expr {$px < $x ? $extension : $pext}]
                            lappend shapes [list [$layer getName] [expr {$low - $low_ext}] [expr {$y - $half}] \
                                [expr {$high + $high_ext}] [expr {$y + $half}] wire]
                        } else {
                            set low [expr {min($py, $y)}]
                            set high [expr {max($py, $y)}]
                            set low_ext [expr {$py < $y ? $pext : $extension}]
                            set high_ext [expr {$py < $y ? $extension : $pext}]
                            lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$low - $low_ext}] \
                                [expr {$x + $half}] [expr {$high + $high_ext}] wire]
                        }
                    }
                }
                set point [list $x $y $extension]
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                if {$op == $::odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                lassign $point x y
                lappend shapes {*}[via_boxes $via $x $y]
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set point [list $x $y [expr {$width / 2}]]
            } \
            $::odb::dbWireDecoder_RECT {
                lassign [$decoder getRect] dx0 dy0 dx1 dy1
                lassign $point x y
                lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}] wire]
            }
    }
    return $shapes
}

# A point comes as an object or as a plain {x y} list, depending on the database binding.
proc point_xy {point} {
    if {[llength $point] == 2} {
        return $point
    }
    return [list [$point getX] [$point getY]]
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [point_xy [$box getViaXY]] x y
                lappend shapes {*}[via_boxes $via $x $y]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
            }
        }
    }
    return $shapes
}

proc port_shapes {net} {
    set shapes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
            }
        }
    }
    return $shapes
}

# CLOCK TRUNKS

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc passes_clock {inst} {
    return [expr {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]}]
}

# Nets from a clock port down through repeaters and clock gates. A net that feeds anything else (a
# register, a macro or other logic) is a leaf, and all others are trunk.
proc trunk_nets {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port is not in the design"
    }
    set trunks {}
    set seen {}
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![passes_clock $inst]} {
                set leaf 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

# Pin shapes of a net's cells and ports, grown by the reach of a via stack.
proc stack_areas {net} {
    set reach [dbu $::stack_reach]
    set areas {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach shape [port_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        lappend areas [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    return $areas
}

proc inside_any {areas x0 y0 x1 y1} {
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
            return 1
        }
    }
    return 0
}

# COUNTS

set lines {}
set reserved_count 0
set reserved_nets {}
foreach net [$block getNets] {
    set shapes [concat [wire_shapes $net] [special_shapes $net] [port_shapes $net]]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 kind
        if {[on_reserved_track $layer $x0 $y0 $x1 $y1]} {
            incr reserved_count
            dict set reserved_nets [$net getName] 1
            lappend lines [format "reserved %-4s %-5s %-40s (%.3f %.3f) (%.3f %.3f)" $kind $layer [$net getName] \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
    }
}

set trunk_level [[$tech findLayer $trunk_layer] getRoutingLevel]
set trunk_count 0
set trunk_length 0
set trunk_total 0
foreach port $clock_ports {
    foreach net [trunk_nets $port] {
        incr trunk_total
        set areas [stack_areas $net]
        foreach shape [wire_shapes $net] {
            lassign $shape layer x0 y0 x1 y1 kind
            if {[[$tech findLayer $layer] getRoutingLevel] >= $trunk_level} {
                continue
            }
            if {[inside_any $areas $x0 $y0 $x1 $y1]} {
                continue
            }
            incr trunk_count
            set trunk_length [expr {$trunk_length + max($x1 - $x0, $y1 - $y0)}]
            lappend lines [format "trunk    %-4s %-5s %-40s (%.3f %.3f) (%.3f %.3f)" $kind $layer [$net getName] \
                [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
    }
}

# REPORT

set summary [list \
    "database $database" \
    "reserved tracks: every $reserved_every of $reserved_layers from index 0 of the stock pattern" \
    [format "shapes on reserved tracks: %d on %d nets" $reserved_count [dict size $reserved_nets]] \
    [format "clock trunk shapes below %s outside pin via stacks: %d (%.3f um) on %d trunk nets" \
        $trunk_layer $trunk_count [microns $trunk_length] $trunk_total]]
set file [open $report w]
puts $file [join $summary \n]
puts $file ""
puts $file [join $lines \n]
close $file

foreach line [lrange $summary 2 end] {
    puts $line
}
if {$trunk_total == 0} {
    puts "RULES FAIL: no clock trunk net was found"
    exit 1
}
if {$reserved_count > 0 || $trunk_count > 0} {
    puts "RULES FAIL: see $report"
    exit 1
}
puts "RULES PASS"
