# TILE TAPS ON ROUTED WIRES
# The tree step balances the H-tree's taps on placement estimates, and neither
# they nor the global router's layer assignment show the detailed router's
# detours: top-route-6's taps spread over 51.9 ps as routed against 14.7 ps at
# global route on the same tree, and padding at global route moved every tap
# without closing the spread. So the routed top's ECO measures the arrival at
# each tile's clk pin on the routed parasitics and puts delay buffers in front
# of the early tiles' pins, until the taps spread over no more than TAP_WINDOW
# ps, the plan's 20 ps between tiles unless set otherwise. On top-route-12's
# global route one buffer in front of a tile's pin added 14.0 to 23.6 ps at SS,
# depending on the cell (BUFx2 to BUFx24, SLVT); BUFx4f added 15.5 ps, which
# sets how close the taps can come.
#
# Sourced by eco.tcl after its BEFORE state, so the new buffers and the nets
# they split are routed again with the rest of the ECO. Needs the routed SPEF
# read at the corners the session loads; the latest corner's arrival counts.

set tap_window [expr {[info exists ::env(TAP_WINDOW)] ? $::env(TAP_WINDOW) : 20.0}]
set tap_cell [expr {[info exists ::env(TAP_CELL)] ? $::env(TAP_CELL) : "BUFx4f_ASAP7_75t_SL"}]
set tap_rounds 4

proc tap_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "txdfe_tile"} {
            set pin [get_pins -quiet "[$inst getName]/clk"]
            if {$pin eq ""} {
                error "top_tap_balance: no timing pin [$inst getName]/clk"
            }
            lappend pins $inst $pin
        }
    }
    if {![llength $pins]} {
        error "top_tap_balance: no txdfe_tile instance"
    }
    return $pins
}

proc tap_arrivals {} {
    set arrivals {}
    foreach {inst pin} [tap_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "top_tap_balance: [$inst getName]/clk has no clock arrival"
        }
        lappend arrivals $inst $arrival
    }
    return $arrivals
}

proc tap_report {label arrivals} {
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "top_tap_balance: %s: tile taps %.1f to %.1f ps, spread %.1f ps" $label $low $high \
        [expr {$high - $low}]]
    return [expr {$high - $low}]
}

# The taps aim at the latest one as measured first. A tap gets one buffer a
# round while it lies more than half a buffer's delay before that aim, so it
# ends within half a buffer of it on either side. The delay of a buffer is the
# mean that the previous round's buffers added, 20 ps before the first.
# insert_buffer legalises its cell, so the placer's grid is set up first.
check_placement
set tap_count 0
set arrivals [tap_arrivals]
set tap_before [tap_report before $arrivals]
set aim [tcl::mathfunc::max {*}[dict values $arrivals]]
set unit 20.0
# Taps already within the window are left alone (a second ECO round).
if {$tap_before <= $tap_window} {
    set tap_rounds 0
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 0} {$round < $tap_rounds} {incr round} {
    set padded {}
    dict for {inst arrival} $arrivals {
        if {$aim - $arrival <= $unit / 2.0} {
            continue
        }
        # One buffer a round, next to the tile's clk pin, on the leaf net.
        set iterm [$inst findITerm clk]
        set box [$iterm getBBox]
        set name clk_tap_delay_$tap_count
        insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins "[$inst getName]/clk"] \
            -buffer_cell $tap_cell -location [list [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}]] -buffer_name $name -net_name ${name}_out
        puts [format "top_tap_balance: %s/clk %.1f ps before the aim, %s added" \
            [$inst getName] [expr {$aim - $arrival}] $name]
        incr tap_count
        dict set padded $inst $arrival
    }
    if {![dict size $padded]} {
        break
    }
    set arrivals [tap_arrivals]
    set sum 0.0
    dict for {inst arrival} $padded {
        set sum [expr {$sum + [dict get $arrivals $inst] - $arrival}]
    }
    set unit [expr {$sum / [dict size $padded]}]
    puts [format "top_tap_balance: round %d: %d buffers, %.1f ps each on average" $round [dict size $padded] $unit]
}
set tap_after [tap_report after $arrivals]
puts "top_tap_balance: $tap_count delay buffers at the tile clock pins"
if {$tap_after > $tap_window} {
    puts [format "top_tap_balance: taps spread over %.1f ps, more than %.1f ps" $tap_after $tap_window]
}
if {$tap_after > $tap_before} {
    error [format "top_tap_balance: the taps spread over %.1f ps after padding, %.1f ps before" \
        $tap_after $tap_before]
}
