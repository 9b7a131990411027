# Repair round of the first ECO on the previous round's layout, with the sign-off command's extraction:
# setup and hold repair that may add cells and resize the ECO's own, while every 1.0 instance and every
# clock net is locked and kept from the resizer. Then the changed nets are routed again.
#
# Inputs: RESULTS_DIR/eco1_round.odb and .sdc, ECO1_SPEF_SLOW, ECO1_SPEF_FAST, ECO1_ROUND, ECO1_BASE_NAMES
# (the instance names of 1.0's final database). Output: RESULTS_DIR/6_1_fill.odb and .sdc.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] common.tcl]

proc is_register_cell { inst } {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}
load_design eco1_round.odb eco1_round.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tag "eco_lost_r$::env(ECO1_ROUND)"

foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(ECO1_SPEF_[string toupper $corner])
}

proc round_report { stage } {
  puts "ECO1 $stage:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
}
round_report start

eco1_take_fillers
eco1_lock_base
set before [eco1_net_keys]
global_route -start_incremental

# 1.0's cells and every clock net stay as they are
set names [open $::env(ECO1_BASE_NAMES)]
set kept 0
while { [gets $names name] >= 0 } {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setDoNotTouch 1
    incr kept
  }
}
close $names
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 1
  }
}
utl::info FLW 9630 "ECO1: $kept instances of 1.0 kept from the resizer."

set ::env(SETUP_SLACK_MARGIN) 0.0
repair_timing_helper -setup
repair_timing_helper -hold
round_report repaired

# Cells that the repair added carry the round's prefix, so that the sign-off exceptions can name them
set base_names [dict create]
set names [open $::env(ECO1_BASE_NAMES)]
while { [gets $names name] >= 0 } {
  dict set base_names $name 1
}
close $names
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $base_names $name] || [string match eco_lost_* $name] || [is_register_cell $inst]
       || [[$inst getMaster] getType] eq "CORE_SPACER" } {
    continue
  }
  $inst rename "${tag}_$name"
  incr renamed
}
utl::info FLW 9631 "ECO1: $renamed cells added by the repair, renamed with the prefix ${tag}_."
detailed_placement
check_placement -verbose

set after [eco1_net_keys]
set rerouted [eco1_reroute_changed $before $after]
global_route -end_incremental
global_connect
eco1_route

eco1_restore_fillers eco_lost_r$::env(ECO1_ROUND)_fill_
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
eco1_unlock_base

if { ![design_is_routed] } {
  error "ECO1: the design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas_round$::env(ECO1_ROUND).log

set record [open $::env(RESULTS_DIR)/eco1_round$::env(ECO1_ROUND).tsv w]
foreach name $rerouted {
  puts $record "rerouted\t$name"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
