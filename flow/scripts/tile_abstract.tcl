# One corner per session: with both loaded, the fast view gets the slow
# corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)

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

if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $source eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name txdfe_tile_$corner $::env(RESULTS_DIR)/txdfe_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/txdfe_tile.lef
