# CLOCK-PIN SLEW ON ROUTED WIRES
# Sign-off holds every register and macro clock pin to 60 ps of slew at TT. The
# routed top of top-route-12 missed it on 23 pins (txdfe_top-2): three DAC-strip
# registers 106 to 113 um from the tree builder's leaf buffer in the middle
# channel (120.9 ps), ten tile clk pins on the tile's west edge 55 um or more
# from their H-tree leaf (63.6 to 86.0 ps), and NCO registers at the far ends
# of gated leaf nets that span up to 77 um of the west end (60 to 65 ps). The
# slew there is the wire's: the same pins read 1.02 to 1.07 times their TT
# slew at SS and 0.97 to 1.00 times at FF, so a bigger driver does not help.
#
# Each clock net with a register or macro clock pin over CLOCK_SLEW_LIMIT ps
# (at the latest corner loaded, 55 unless set) gets one repeater, which takes
# over the pins over the limit. It stands halfway between the net's driver and
# the centre of those pins: each half of the wire then has a quarter of the RC,
# which is both faster and sharper than one buffer at the pins.
#
# Sourced by eco.tcl after its BEFORE state and before the tile taps are
# balanced, so the tap balance measures the tiles behind their repeaters. Needs
# the routed SPEF read at the corners the session loads. The new nets have no
# parasitics until they are routed, so the figures after it are the session's
# own and sign-off on the routed ECO decides.

set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 55.0}]
set slew_cell [expr {[info exists ::env(CLOCK_SLEW_CELL)] ? $::env(CLOCK_SLEW_CELL) : "BUFx8_ASAP7_75t_SL"}]

proc slew_of {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            error "top_clock_slew: [get_full_name $pin] has no $property"
        }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# {net {{iterm pin} ...}} of the clock pins over the limit, by the net that drives them.
proc slew_over {limit} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        if {[slew_of $pin] <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "top_clock_slew: no database pin for [get_full_name $pin]"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "top_clock_slew: [get_full_name $pin] is not connected"
        }
        dict lappend over [$net getName] [list $iterm $pin]
    }
    return $over
}

proc slew_report {label limit} {
    set count 0
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [slew_of $pin]
        if {$slew > $limit} {
            incr count
        }
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "top_clock_slew: %s: %d clock pins over %.1f ps, worst %.1f ps at %s" \
        $label $count $limit $worst $where]
    return $count
}

proc slew_centre {iterm dbu} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

check_placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slew_before [slew_report before $slew_limit]
set slew_count 0
# Pins over the limit on one net that lie more than slew_reach um from the
# first pin of a group start a group of their own: an H-tree leaf drives one
# tile to the north and one to the south, and a repeater at their centre would
# stand beside the driver.
set slew_reach 30.0
proc slew_groups {pairs dbu reach} {
    set groups {}
    foreach pair $pairs {
        lassign [slew_centre [lindex $pair 0] $dbu] x y
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] gx gy members
            if {abs($x - $gx) + abs($y - $gy) <= $reach} {
                lappend members $pair
                lset groups $i [list $gx $gy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pair]]
        }
    }
    return [lmap group $groups {lindex $group 2}]
}

dict for {name all_pairs} [slew_over $slew_limit] {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "top_clock_slew: clock net $name has no driving cell"
    }
    lassign [slew_centre $driver $dbu] dx dy
    foreach pairs [slew_groups $all_pairs $dbu $slew_reach] {
        set sx 0.0
        set sy 0.0
        set loads {}
        foreach pair $pairs {
            lassign $pair iterm pin
            lassign [slew_centre $iterm $dbu] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend loads $pin
        }
        set sx [expr {$sx / [llength $pairs]}]
        set sy [expr {$sy / [llength $pairs]}]
        set x [expr {($sx + $dx) / 2.0}]
        set y [expr {($sy + $dy) / 2.0}]
        set buffer clk_slew_repeater_${slew_count}_
        # insert_buffer appends a number to the names it is given.
        set made [insert_buffer -net $name -load_pins $loads -buffer_cell $slew_cell -location [list $x $y] \
            -buffer_name $buffer -net_name ${buffer}_out]
        set inst [sta::sta_to_db_inst $made]
        if {$inst eq "NULL" || $inst eq ""} {
            error "top_clock_slew: insert_buffer made no instance for $name"
        }
        set buffer [$inst getName]
        # The global router gives clock nets their own layers (M4 and up).
        [[$inst getFirstOutput] getNet] setSigType CLOCK
        puts [format "top_clock_slew: %s: %d of its pins over the limit, %s at (%.1f, %.1f) um, %.1f um from the driver" \
            $name [llength $pairs] $buffer $x $y [expr {abs($sx - $dx) + abs($sy - $dy)}]]
        incr slew_count
    }
}
# A repeater halfway to a tile's pin can fall on the tile's edge: the
# legaliser moves it to the nearest free site.
detailed_placement
check_placement -verbose
puts "top_clock_slew: $slew_count repeaters on clock nets"
# The new nets have no parasitics yet, so this count is the session's estimate.
slew_report "after, new nets unrouted" $slew_limit
