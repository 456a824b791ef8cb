# CLOCK PINS OVER THE SLEW LIMIT AT TT
# Sign-off judges clock-pin slew at TT. On the routed top the SS/TT ratio of
# that slew ran from 1.02 on long wires (tile clk pins, DAC strip) to 1.36 on
# short gated nets (txdfe_top-2), so no SS threshold stands for the TT limit:
# a limit of 55 ps at SS took in 212 pins and gave SRAM 1's clock a repeater
# that cost its read path 48 ps of setup, where TT read 53.8 ps. This session
# loads TT alone (CORNERS = typ) with the routed parasitics and writes each
# register or macro clock pin over CLOCK_SLEW_LIMIT_TT ps (56 unless set), one
# name and slew a line, for top_clock_slew.tcl in the ECO session.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TXDFE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_TT)] ? $::env(CLOCK_SLEW_LIMIT_TT) : 56.0}]
set out $::env(RESULTS_DIR)/7_0_clock_slew.txt
set stream [open $out.tmp w]
set count 0
set total 0
foreach pin [all_registers -clock_pins] {
    incr total
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            error "top_clock_slew_list: [get_full_name $pin] has no $property"
        }
        set slew [expr {max($slew, $value)}]
    }
    if {$slew > $limit} {
        puts $stream [format "%s %.2f" [get_full_name $pin] $slew]
        incr count
    }
}
close $stream
if {$total == 0} {
    error "top_clock_slew_list: no register clock pins"
}
file rename -force $out.tmp $out
puts "top_clock_slew_list: $count of $total clock pins over $limit ps at TT, listed in $out"
