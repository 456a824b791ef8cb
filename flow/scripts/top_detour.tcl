# Detoured nets on a routed top, and their guides for the ECO's route.
#
# The ECO's global route is a fresh route of every net at the top's derating,
# and it routes the nets that an ECO touches over that model. Where the model
# fills up, at the mouth of the middle channel by the west end, it sent two
# nets whose drivers the fourth round's legaliser had moved by one row round
# the north row of tiles: net8424 and net8434 ran 449.8 and 436.6 um for a
# half-perimeter of 36.7 and 37.0 um (eco-route-11), where the same nets had
# been routed in 41.8 and 55.8 um before (eco-route-10). Their far ends saw
# 0.92 and 0.82 ns of slew through the wire's resistance (txdfe_top-7).
#
# A net counts as detoured when its routed length exceeds three times the
# half-perimeter of its pins plus 100 um (TOP_DETOUR_FACTOR, TOP_DETOUR_EXTRA).
# No Steiner tree needs that much: on eco-route-10 the longest route over its
# half-perimeter is 86.5 um more (net9942, 119.4 over 32.9 um), and no net
# there meets the rule; on eco-route-11 exactly the two nets above meet it.
#
# Such a net loses its wires, and its guide becomes the box of its pins grown by
# three global-routing cells (1.71 um) on each side (TOP_DETOUR_GROW), on M2 to
# M5, so that the detailed router, which judges the tracks themselves, routes it
# inside its own box. After the
# route every listed net is measured again and the session fails if one still
# meets the rule.

proc top_detour_factor {} {
    return [expr {[info exists ::env(TOP_DETOUR_FACTOR)] ? $::env(TOP_DETOUR_FACTOR) : 3.0}]
}

proc top_detour_grow {} {
    return [expr {[info exists ::env(TOP_DETOUR_GROW)] ? $::env(TOP_DETOUR_GROW) : 3}]
}

proc top_detour_extra {} {
    return [expr {[info exists ::env(TOP_DETOUR_EXTRA)] ? $::env(TOP_DETOUR_EXTRA) : 100.0}]
}

# Box of a net's pins in database units: {xmin ymin xmax ymax}, or {} with
# fewer than two pins.
proc top_detour_pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return {}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Length of a wire in database units: the sum of its segments, read with the
# wire decoder (this OpenROAD's Tcl gives dbWire::getLength as a bare pointer).
# A path, junction or short starts a new run of points; a via keeps the point.
proc top_detour_wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0])
                                  + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    return $length
}

# {length hpwl} in um of a routed net, or {} for a net without wires or pins.
proc top_detour_measure {net} {
    set wire [$net getWire]
    set box [top_detour_pin_box $net]
    if {$wire eq "NULL" || $box eq {}} {
        return {}
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    return [list [expr {double([top_detour_wire_length $wire]) / $dbu}] [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]]
}

proc top_detour_is_detour {length hpwl} {
    return [expr {$length > [top_detour_factor] * $hpwl + [top_detour_extra]}]
}

# Names of the routed signal nets that meet the rule.
proc top_detour_find {} {
    set found {}
    set checked 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set measure [top_detour_measure $net]
        if {$measure eq {}} {
            continue
        }
        incr checked
        lassign $measure length hpwl
        if {[top_detour_is_detour $length $hpwl]} {
            puts [format "top_detour: %s routed %.1f um over a half-perimeter of %.1f um" \
                [$net getName] $length $hpwl]
            lappend found [$net getName]
        }
    }
    if {$checked == 0} {
        error "top_detour: no routed signal net to measure"
    }
    puts "top_detour: [llength $found] of $checked routed nets detoured"
    return $found
}

# Replaces each named net's guides by its pin box grown by TOP_DETOUR_GROW cells
# of the global-routing grid, on M2 to M5, and on M1 at each pin's cell.
proc top_detour_guides {names} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "top_detour: the database has no global-routing grid"
    }
    set gx [$grid getGridX]
    set gy [$grid getGridY]
    set step_x [expr {[lindex $gx 1] - [lindex $gx 0]}]
    set step_y [expr {[lindex $gy 1] - [lindex $gy 0]}]
    if {[lindex $gx 0] != 0 || [lindex $gy 0] != 0 || $step_x <= 0 || $step_y <= 0} {
        error "top_detour: the global-routing grid does not start at the origin with a fixed step"
    }
    set die [$block getDieArea]
    set layers {}
    foreach name {M2 M3 M4 M5} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "top_detour: no layer $name"
        }
        lappend layers $layer
    }
    set m1 [$tech findLayer M1]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "top_detour: no net $name"
        }
        set box [top_detour_pin_box $net]
        lassign $box x0 y0 x1 y1
        set grow [top_detour_grow]
        set x0 [expr {max([$die xMin], ($x0 / $step_x - $grow) * $step_x)}]
        set y0 [expr {max([$die yMin], ($y0 / $step_y - $grow) * $step_y)}]
        set x1 [expr {min([$die xMax], ($x1 / $step_x + 1 + $grow) * $step_x)}]
        set y1 [expr {min([$die yMax], ($y1 / $step_y + 1 + $grow) * $step_y)}]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            set cx [expr {(([$pin xMin] + [$pin xMax]) / 2) / $step_x * $step_x}]
            set cy [expr {(([$pin yMin] + [$pin yMax]) / 2) / $step_y * $step_y}]
            set rect [odb::Rect]
            $rect init $cx $cy [expr {$cx + $step_x}] [expr {$cy + $step_y}]
            odb::dbGuide_create $net $m1 [lindex $layers 0] $rect 0
        }
        foreach layer $layers {
            set rect [odb::Rect]
            $rect init $x0 $y0 $x1 $y1
            odb::dbGuide_create $net $layer $layer $rect 0
        }
        set dbu [$block getDbUnitsPerMicron]
        puts [format "top_detour: %s guided in (%.2f %.2f) (%.2f %.2f) on M2 to M5" $name \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}

# Fails if a named net is not routed or still meets the rule.
proc top_detour_check {names} {
    set block [ord::get_db_block]
    set bad 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "top_detour: no net $name after the route"
        }
        set measure [top_detour_measure $net]
        if {$measure eq {}} {
            puts "top_detour: $name has no wires after the route"
            incr bad
            continue
        }
        lassign $measure length hpwl
        set verdict [expr {[top_detour_is_detour $length $hpwl] ? "still detoured" : "direct"}]
        puts [format "top_detour: %s routed %.1f um over a half-perimeter of %.1f um, %s" $name $length $hpwl $verdict]
        if {$verdict ne "direct"} {
            incr bad
        }
    }
    if {$bad} {
        error "top_detour: $bad of [llength $names] nets detoured or open after the route"
    }
}
