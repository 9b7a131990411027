# Global routing of the placed design before the clock tree, to judge congestion at the macro gap

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(FASTROUTE_TCL)

set report $::env(REPORTS_DIR)/route_probe_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose

# Nets that pass through the gap between the macro rows, counted from their guides at row P's height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] setup.tcl]
set profile0 [$block findInst u_profile_store/u_profile0/u_macro]
set box [$profile0 getBBox]
set gap_left [$box xMax]
set gap_right [expr { $gap_left + 140 * $dbu }]
set row_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
set crossing 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach guide [$net getGuides] {
    set shape [$guide getBox]
    if { [$shape yMin] <= $row_y && [$shape yMax] >= $row_y && [$shape xMax] >= $gap_left && [$shape xMin] <= $gap_right } {
      incr crossing
      break
    }
  }
}
puts "nets through the gap at row P: $crossing"
