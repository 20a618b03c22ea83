# A copy between two large gated groups (I1 to I2 to I3, C to D to the skid entries) has no logic, so
# its hold margin is the skew between two gated branches. With one gate for 512 registers each gate
# drives a subtree of its own across the die, and the two ends of a copy part near the root. Each such
# gate is therefore split by place into copies of at most gate_clone_limit registers, and each copy
# stands among its registers. Both ends of a copy lie side by side, so the tree builder hangs their two
# gate copies on one leaf net in most cases.

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the longer side of the group's box until every part is within the limit.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set points [lmap item $items {sink_point $item}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach item $items point $points {
        lappend keyed [list [lindex $point $axis] $item]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
        [split_by_place [lrange $sorted $middle end] $limit]]
}

proc centre_of {items} {
    set x 0
    set y 0
    foreach item $items {
        lassign [sink_point $item] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc place_near {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set clone_master [[ord::get_db] findMaster $gate_clone_master]
set gates [lsort [lmap inst [$block getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]]
set split 0
set copies 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] <= $gate_clone_limit} {
        continue
    }
    set parts [split_by_place $sinks $gate_clone_limit]
    $gate swapMaster $clone_master
    place_near $gate [centre_of [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set copy [odb::dbInst_create $block $clone_master "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $copy_net
        }
        place_near $copy [centre_of $part]
        incr copies
    }
    incr split
}
puts "Clock gates split by place: $split, copies added: $copies"
