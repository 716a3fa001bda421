# REPAIR AFTER THE TREE
# The port delays count from the mean clock arrival at the top's flops, which
# the SDC reads from the built tree, so it is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_BALANCE_TCL)
estimate_parasitics -placement

# Top-12 ended with 83 pins over the slew limit, the worst at the test
# enable of a lane clock gate that the tree had cloned, after the last
# design repair at placement.
repair_design
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
