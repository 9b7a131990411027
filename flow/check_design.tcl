# Design checks of a placed database: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

set passed 0
set failed 0

proc check { name ok detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Every name in the SDC matches an object
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found} $sdc_log]
check sdc_names [expr { $unmatched == 0 }] "$unmatched names in [file tail $::env(SDC_FILE)] match nothing"

# Every endpoint is constrained
source $::env(LAYER_PARASITICS_FILE)
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $setup_log -> unconstrained
check unconstrained_endpoints [expr { $unconstrained == 0 }] "$unconstrained unconstrained endpoints"

# Macros placed, fixed, on the grid, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set location [$inst getLocation]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED" } {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] lies outside the core"
  }
  if { [lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0 } {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] [$inst getName]] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check macros_legal [expr { [llength $macros] == 8 && [llength $illegal] == 0 }] \
  "[llength $macros] macros[expr { [llength $illegal] ? ": [join $illegal {; }]" : "" }]"

# Supply pins on their nets and the grid connected
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_pins [expr { [llength $open_supplies] == 0 }] \
  "[llength $open_supplies] supply pins without a net [lrange $open_supplies 0 9]"

# Before legalization the cells sit off their rows, so only the grid itself is judged
set legalized [expr { ![regexp {^(1|2|3_[1-3])_} $::env(CHECK_DB)] }]
set grid_args [expr { $legalized ? "" : "-floorplanning" }]
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch { check_power_grid -net $net {*}$grid_args } message]
  set grid_log [utl::teeStringEnd]
  set warnings [regexp -all -line {WARNING PSM} $grid_log]
  check grid_$net [expr { $status == 0 && $warnings == 0 }] \
    "check_power_grid $grid_args [expr { $status ? $message : "$warnings warnings" }]"
}

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
