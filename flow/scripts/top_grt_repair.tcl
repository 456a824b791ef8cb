# REPAIR ON GLOBAL-ROUTE PARASITICS
# The incremental route starts ahead of the edits, so that it routes the nets
# that repair creates or changes.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp -verbose
detailed_placement
check_placement -verbose
# A few gcells over capacity after the repair are left to the detailed router,
# and the report says where they are.
source [file join [file dirname [info script]] top_grt_finish.tcl]
top_grt_finish -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
