# Cells and cell area by unit from the Yosys statistics of a hierarchical synthesis
# Usage: tclsh synth_units.tcl synth_stat.txt

set statistics [open [lindex $argv 0]]
set module ""
array set cells {}
array set buffers {}
array set area {}
array set macro_area {}
set units {}

while { [gets $statistics line] >= 0 } {
  if { [regexp {^=== (.+) ===} $line -> name] } {
    # The closing hierarchy summary repeats the totals
    if { [string match "design hierarchy" $name] } {
      set module ""
      continue
    }
    # Modules are named type$top.path, so the unit is the first instance below the top
    set unit top
    regexp {\$[^.]+\.([^.]+)} $name -> unit
    if { [lsearch -exact $units $unit] < 0 } {
      lappend units $unit
      set cells($unit) 0
      set buffers($unit) 0
      set area($unit) 0.0
      set macro_area($unit) 0.0
    }
    set module $unit
    continue
  }
  if { $module eq "" || ![regexp {^\s+([0-9]+)\s+([0-9.E+-]+)\s+((sg13g2|RM_IHPSG13)_\S+)$} $line -> count cell_area cell] } {
    continue
  }
  if { [string match RM_IHPSG13_* $cell] } {
    set macro_area($module) [expr { $macro_area($module) + $cell_area }]
    continue
  }
  incr cells($module) $count
  set area($module) [expr { $area($module) + $cell_area }]
  if { [string match sg13g2_buf_* $cell] } {
    incr buffers($module) $count
  }
}
close $statistics

puts [format "%-22s %9s %9s %12s %12s" unit cells buffers "area um2" "macro um2"]
set total_cells 0
set total_buffers 0
set total_area 0.0
set total_macro 0.0
foreach unit [lsort $units] {
  puts [format "%-22s %9d %9d %12.0f %12.0f" $unit $cells($unit) $buffers($unit) $area($unit) $macro_area($unit)]
  incr total_cells $cells($unit)
  incr total_buffers $buffers($unit)
  set total_area [expr { $total_area + $area($unit) }]
  set total_macro [expr { $total_macro + $macro_area($unit) }]
}
puts [format "%-22s %9d %9d %12.0f %12.0f" total $total_cells $total_buffers $total_area $total_macro]
puts [format "%-22s %9d %9s %12s" "total without buffers" [expr { $total_cells - $total_buffers }] "" ""]
