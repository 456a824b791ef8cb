# TILE TAPS TRIMMED TO THE EARLIEST BALANCE
# The tap balance of the first round padded every tap toward the latest one, and
# the later rounds' clock-slew repeaters then made some padded taps later still:
# on eco-route-10 each tile had one to three delay buffers in front of its clk
# pin, the taps spread over 10.3 ps, and the latest, 348.8 ps at SS, put the
# insertion over both levels at 591.2 ps against 590. This step takes delay
# buffers out again, from the source end of each tap's chain, so that the
# latest tap is as early as the unpadded taps allow while the taps still spread
# over no more than TAP_TRIM_WINDOW ps. The window is 4 ps under the plan's
# 20 ps, since the estimate below ignores the change of load that a removed
# buffer leaves. The buffers add 18 to 27 ps each, so a window of 14 ps kept
# every one of them.
#
# Sourced by eco.tcl after its BEFORE state, on the routed parasitics. The nets
# that lose a buffer are listed in tap_trim_nets for the ECO's route.

set trim_window [expr {[info exists ::env(TAP_TRIM_WINDOW)] ? $::env(TAP_TRIM_WINDOW) : 16.0}]
set trim_prefix clk_tap_delay
set tap_trim_nets {}

proc trim_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [get_pins -quiet -of_objects $net -filter "direction==output"]
}

# CHAINS
# Each tile's delay buffers, from its clk pin back toward the tree, and the
# late arrival at SS at the chain's input and at the tile pin.
set block [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "txdfe_tile"} {
        continue
    }
    set tile [$inst getName]
    set pin [get_pins "$tile/clk"]
    set tap [get_property $pin arrival_max_rise]
    set pads {}
    set input $pin
    while {1} {
        set driver [trim_driver $input]
        if {[llength $driver] != 1} {
            break
        }
        set buffer [get_cells -of_objects $driver]
        if {![string match ${trim_prefix}* [get_full_name $buffer]]} {
            break
        }
        lappend pads [get_full_name $buffer]
        set input [get_pins -of_objects $buffer -filter "direction==input"]
    }
    set base [get_property $input arrival_max_rise]
    if {![string is double -strict $tap] || ![string is double -strict $base]} {
        error "top_tap_trim: $tile/clk has no clock arrival"
    }
    set unit [expr {[llength $pads] ? ($tap - $base) / [llength $pads] : 0.0}]
    dict set chains $tile [dict create pads $pads base $base tap $tap unit $unit]
    puts [format "top_tap_trim: %s/clk at %.1f ps with %d delay buffers, %.1f ps without them" \
        $tile $tap [llength $pads] $base]
}
if {![dict size $chains]} {
    error "top_tap_trim: no txdfe_tile instance"
}

# AIM
# The latest tap is at least the latest unpadded one. Each candidate aim keeps,
# in every tile, as many buffers as fit under it, and the first aim whose taps
# then spread over no more than the window is taken.
proc trim_estimate {chain kept} {
    return [expr {[dict get $chain base] + $kept * [dict get $chain unit]}]
}

set aims {}
dict for {tile chain} $chains {
    for {set kept 0} {$kept <= [llength [dict get $chain pads]]} {incr kept} {
        lappend aims [trim_estimate $chain $kept]
    }
}
set choice {}
foreach aim [lsort -real $aims] {
    set keep {}
    set low {}
    dict for {tile chain} $chains {
        set best -1
        for {set kept 0} {$kept <= [llength [dict get $chain pads]]} {incr kept} {
            if {[trim_estimate $chain $kept] <= $aim + 0.01} {
                set best $kept
            }
        }
        if {$best < 0} {
            set keep {}
            break
        }
        dict set keep $tile $best
        lappend low [trim_estimate $chain $best]
    }
    if {[dict size $keep] && $aim - [tcl::mathfunc::min {*}$low] <= $trim_window} {
        set choice $keep
        set chosen_aim $aim
        break
    }
}
if {![dict size $choice]} {
    error "top_tap_trim: no aim keeps the taps within $trim_window ps"
}
set latest_before [tcl::mathfunc::max {*}[lmap {tile chain} $chains {dict get $chain tap}]]
puts [format "top_tap_trim: latest tap %.1f ps, aim %.1f ps, window %.1f ps" $latest_before $chosen_aim $trim_window]

# REMOVAL
# The buffers nearest the tree go, so the tile pin keeps its nearby driver
# where any is kept. They go from the tree's end, each one's loads moving to
# its input net, which loses its wires in the ECO's route, and its output net
# is deleted.
set removed 0
dict for {tile chain} $chains {
    set pads [dict get $chain pads]
    set kept [dict get $choice $tile]
    foreach name [lreverse [lrange $pads $kept end]] {
        set buffer [$block findInst $name]
        set input_net {}
        set output_net {}
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set input_net $net
            } elseif {[$iterm isOutputSignal]} {
                set output_net $net
            }
        }
        if {$input_net eq "" || $output_net eq ""} {
            error "top_tap_trim: $name is not connected as a buffer"
        }
        foreach iterm [$output_net getITerms] {
            if {[[$iterm getInst] getName] ne $name} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        if {[llength [$output_net getBTerms]]} {
            error "top_tap_trim: $name drives a port"
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        lappend tap_trim_nets [$input_net getName]
        incr removed
    }
    puts [format "top_tap_trim: %s keeps %d of %d delay buffers, estimate %.1f ps" $tile $kept \
        [llength $pads] [trim_estimate $chain $kept]]
}
set tap_trim_nets [lsort -unique $tap_trim_nets]
puts "top_tap_trim: $removed delay buffers removed, [llength $tap_trim_nets] nets to route again"
