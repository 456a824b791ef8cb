source $::env(SCRIPTS_DIR)/load.tcl

# HOLD AT ONE CORNER
# A session loads the one corner in CORNERS, as sign-off does. The port budgets
# count from the register nearest the mean clock arrival, and with several
# corners loaded that register is chosen for all of them at once. At FF the
# flow's choice was clocked 60 ps after sign-off's, and 136 modem inputs missed
# hold by up to 36.6 ps. Parasitics come first, because the choice reads the
# clock arrivals.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] top_regions.tcl]
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc $::env(TXDFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set corner $::env(CORNERS)
puts "top_hold_corner: $corner, before"
report_worst_slack -min
report_worst_slack -max

global_route -start_incremental

# The slow session runs first and also mends slew and setup once more: after
# the global-route hook's own repair, one net from u_cross.command_held still
# reached radio 1's SRAM wrapper at 952 ps of slew and missed by 91.1 ps.
if {$corner eq "slow"} {
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 5 -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_CORNER_MARGIN) -setup_margin 0 -max_buffer_percent 20
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] top_grt_finish.tcl]
top_grt_finish

estimate_parasitics -global_routing
puts "top_hold_corner: $corner, after"
report_worst_slack -min
report_worst_slack -max
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
