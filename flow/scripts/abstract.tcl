# One corner per session: with both loaded, the fast view gets the slow
# corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)
set design $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$source.odb

set ::env(SDC_WITHOUT_DRIVERS) 1
set tree_built [expr {[string index $source 0] >= 4}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(TXDFE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$source eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# INSERTION DELAY
# The top clocks its own registers at the tile pin's arrival plus this mean.
if {$tree_built && $corner eq "slow" && $design eq "txdfe_tile"} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        error "abstract: no register clock pins"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set file [open $::env(RESULTS_DIR)/txdfe_tile_clock.txt w]
    puts $file [format "%.1f %.1f %.1f" $mean $low $high]
    close $file
    puts [format "tile clock insertion at SS: mean %.1f ps, min %.1f, max %.1f over %d flops" \
        $mean $low $high [llength $arrivals]]
}

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
