# One mode's constraints as sign-off reads them, written out with the register
# that each port budget refers to (at_mean_arrival, chosen at SS on the routed
# tree) as a reference pin, so that a team without the sign-off command's
# sdc.tcl can read them.
set mode $::env(MODE_SDC_MODE)
set design $::env(DESIGN_NAME)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Sign-off's modes fix scan_en by case analysis and keep the port drivers.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(SDC_WITHOUT_DRIVERS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TXDFE_SDC)
set_propagated_clock [all_clocks]

set out $::env(RESULTS_DIR)/${design}_$mode.sdc
write_sdc -no_timestamp $out
if {![file exists $out] || [file size $out] == 0} {
    error "mode_sdc: nothing written to $out"
}
puts "mode_sdc: $design $mode constraints in $out"
