# Deliberately bad input for the floorplan check: u_sample0's SRAM turned to R0 (pins south)

read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set macro [$block findInst u_sample_buffer/u_sample0/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
write_db $::env(RESULTS_DIR)/[file rootname $::env(CHECK_DB)]_flipped.odb
