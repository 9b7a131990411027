# Utilization of a routed database: cells (fillers aside) and SRAMs over the core, against the top of the
# plan's floorplan band. UTILIZATION_MAX replaces that bound, so that a test can see the check fail.
read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] eq "BLOCK" } {
    set macros [expr { $macros + $area }]
  } else {
    set cells [expr { $cells + $area }]
    incr count
  }
}
set units [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
set utilization [expr { ($cells + $macros) / (double([$core dx]) * [$core dy]) }]
set limit [expr { [info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : 0.60 }]
set verdict [expr { $utilization <= $limit ? "PASS" : "FAIL" }]
puts [format "%s utilization %.2f%% (%d cells %.4f mm2, SRAMs %.4f mm2), at most %.0f%%" $verdict \
  [expr { 100 * $utilization }] $count [expr { $cells / $units / 1e6 }] [expr { $macros / $units / 1e6 }] \
  [expr { 100 * $limit }]]
if { $verdict ne "PASS" } {
  exit 1
}
