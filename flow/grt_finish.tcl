# Global route completion

# Read the constraints again on global-route parasitics. The port budgets
# count from the register nearest the mean clock arrival, and the stage still
# times them from the one chosen on placement wires at the clock tree.
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -global_routing

# Size the read-channel hold cells again, because the stage's own repair can
# add an HB4xp67 there
global_route -start_incremental
set ::input_hold_parasitics -global_routing
source [file join [file dirname [info script]] input_hold.tcl]
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
