# After the clock tree: port budgets against the built tree, then repair
#
# The SDC is read again with the tree in place, so that at_mean_arrival
# gives the port delays their reference pin. SDC_PATH carries its path, since
# the flow unsets SDC_FILE after synthesis.

set ::clock_tree_built 1
source $::env(SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
