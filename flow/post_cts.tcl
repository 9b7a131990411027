# After the tree, port budgets count from the mean clock arrival, so the SDC is read again before repair

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
