# PORT REGISTERS INSIDE THE PORT WINDOW
# Sign-off holds the registers of the modem and DAC strips to 5% of the period
# (46.9 ps) from the mean clock arrival at every corner. The first ECO round's
# repeater for three DAC-strip registers that the tree builder had hung on a
# column stage's leaf net, 110 um away, left them 47.0 ps after the mean at SS
# (txdfe_top-4p on eco-route-8). A port register whose late arrival at the
# session's latest corner lies more than PORT_WINDOW_LIMIT ps (42 unless set)
# after the mean late arrival of the top's registers has its clock driver
# resized to PORT_WINDOW_CELL (BUFx12f, the tree's own cell): on that repeater
# the BUFx12f took 8 ps off the registers' arrival at SS. Late arrivals read
# about 6% further apart than sign-off's midpoints, so the limit has margin.
#
# Sourced by eco.tcl after the clock-pin slew and before the tap balance.

set window_limit [expr {[info exists ::env(PORT_WINDOW_LIMIT)] ? $::env(PORT_WINDOW_LIMIT) : 42.0}]
set window_cell [expr {[info exists ::env(PORT_WINDOW_CELL)] ? $::env(PORT_WINDOW_CELL) : "BUFx12f_ASAP7_75t_SL"}]

set window_sum 0.0
set window_count 0
set window_ports {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "top_port_window: no database pin for [get_full_name $pin]"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set window_sum [expr {$window_sum + $arrival}]
    incr window_count
    set name [get_full_name $pin]
    if {[string match u_port_in.* $name] || [string match u_port_out.* $name]} {
        lappend window_ports $pin $iterm $arrival
    }
}
if {$window_count == 0 || ![llength $window_ports]} {
    error "top_port_window: no clk registers or no port registers found"
}
set window_mean [expr {$window_sum / $window_count}]
puts [format "top_port_window: mean late arrival %.1f ps over %d clk registers, %d port registers" \
    $window_mean $window_count [expr {[llength $window_ports] / 3}]]

set window_resized {}
set window_late 0
foreach {pin iterm arrival} $window_ports {
    if {$arrival - $window_mean <= $window_limit} {
        continue
    }
    incr window_late
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "top_port_window: [get_full_name $pin] has no clock driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    puts [format "top_port_window: %s %.1f ps after the mean, driven by %s (%s)" \
        [get_full_name $pin] [expr {$arrival - $window_mean}] [$inst getName] $master]
    if {$master ne $window_cell && ![dict exists $window_resized [$inst getName]]} {
        replace_cell [$inst getName] $window_cell
        dict set window_resized [$inst getName] $master
    }
}
puts "top_port_window: $window_late port registers late, [dict size $window_resized] clock drivers resized"
# A bigger cell overlaps its neighbours until it is legalised.
if {[dict size $window_resized]} {
    detailed_placement
    check_placement -verbose
}
