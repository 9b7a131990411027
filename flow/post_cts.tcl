# After the tree, the last-level tree buffers go beside their sinks (clock_buffers.tcl)
source [file join [file dirname [info script]] clock_buffers.tcl]
clock_buffers_to_sinks

# Each gated subtree's root buffer beside its clock gate (clock_buffers.tcl)
clock_gate_roots_to_gates

# Branch buffers sized for their load (clock_sizing.tcl)
source [file join [file dirname [info script]] clock_sizing.tcl]
clock_size_tree

# No delay buffers on the core clock, and the large clock gates near the root (clock_gates_lift.tcl)
source [file join [file dirname [info script]] clock_gates_lift.tcl]
clock_gates_lift

# The SRAM clock pins go back on the register tree (sram_clock.tcl)
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_attach

# Port budgets count from the mean clock arrival, so the SDC is read again before repair

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Gates whose registers arrive early get buffers ahead of them (gate_balance.tcl)
set ::eco_tag cts
source [file join [file dirname [info script]] gate_balance.tcl]
gate_balance
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
