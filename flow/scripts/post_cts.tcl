# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TXDFE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
