# Setup and hold repair on the legal placement, then legalize again and connect the new cells' supplies

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
