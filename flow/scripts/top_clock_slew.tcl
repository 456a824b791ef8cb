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
# Each clock net with a register or macro clock pin that the TT session
# (top_clock_slew_list.tcl) lists over its limit gets one repeater for each
# group of those pins within 30 um of each other. It stands halfway between the
# net's driver and the centre of the group: each half of the wire then has a
# quarter of the RC, which is both faster and sharper than one buffer at the
# pins.
#
# Sourced by eco.tcl after its BEFORE state and before the tile taps are
# balanced, so the tap balance measures the tiles behind their repeaters. Needs
# the routed SPEF read at the corners the session loads. The new nets have no
# parasitics until they are routed, so the figures after it are the session's
# own and sign-off on the routed ECO decides.

set slew_cell [expr {[info exists ::env(CLOCK_SLEW_CELL)] ? $::env(CLOCK_SLEW_CELL) : "BUFx8_ASAP7_75t_SL"}]
set slew_list $::env(RESULTS_DIR)/7_0_clock_slew.txt
if {![file readable $slew_list]} {
    error "top_clock_slew: no list of clock pins over the TT limit, $slew_list"
}
set slew_listed {}
set stream [open $slew_list]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "top_clock_slew: cannot read line '$line' of $slew_list"
    }
    dict set slew_listed [lindex $line 0] [lindex $line 1]
}
close $stream

# {net {{iterm pin} ...}} of the listed clock pins, by the net that drives them.
proc slew_over {listed} {
    set over {}
    set found 0
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $listed [get_full_name $pin]]} {
            continue
        }
        incr found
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
    if {$found != [dict size $listed]} {
        error "top_clock_slew: $found of the [dict size $listed] listed pins found among the clock pins"
    }
    return $over
}

proc slew_centre {iterm dbu} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

check_placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts "top_clock_slew: [dict size $slew_listed] clock pins over the limit at TT"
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

dict for {name all_pairs} [slew_over $slew_listed] {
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
        puts [format "top_clock_slew: %s: %d of its pins listed, %s at (%.1f, %.1f) um, %.1f um from the driver" \
            $name [llength $pairs] $buffer $x $y [expr {abs($sx - $dx) + abs($sy - $dy)}]]
        incr slew_count
    }
}
# A repeater halfway to a tile's pin can fall on the tile's edge: the
# legaliser moves it to the nearest free site.
detailed_placement
check_placement -verbose
puts "top_clock_slew: $slew_count repeaters on clock nets"
