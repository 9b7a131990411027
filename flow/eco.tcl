# ECO on the routed database: timing and electrical repair with the sign-off command's extracted
# parasitics, then incremental routing of what changed. Run by 'make eco' in the flow variant eco.
#
# The flow's estimate of wire load comes from the platform's per-layer values, which match the
# extraction on average but not on long nets that detour or run beside others for hundreds of um
# (run signoff-first: a 48-bit weight bus bit at 341 fF against about 75 fF estimated, and setup
# missed by 2.35 ns at sign-off while global route had met it). This stage repairs against the
# extracted loads of the sign-off run.
#
# Inputs: RESULTS_DIR/eco_start.odb and .sdc (copies of the routed base), ECO_SPEF_SLOW, ECO_SPEF_FAST.
# Output: RESULTS_DIR/6_1_fill.odb and 6_1_fill.sdc, which the flow's final report and GDS stages take.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design eco_start.odb eco_start.sdc

# Cells and nets of each round get names of their own, since a later round starts from this one's result
set ::eco_tag "eco[expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]"
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if { ![file exists $spef] } {
    utl::error FLW 9500 "Extracted parasitics $spef not found."
  }
  log_cmd read_spef -corner $corner $spef
}

# Untouched nets keep the extraction, and the resizer estimates each net that a repair changes or adds
# from its placed pins, so that new buffers and resized drivers are chosen for the wire to their loads.
# Without a parasitics source the resizer timed changed nets without wires (EST-0027): ECO round 2 of run
# signoff-1.4 then put sg13g2_buf_1 cells on nets of 150 to 170 fF, which missed setup and three SRAM pin
# slew limits at sign-off. What the estimate misses (the router's detours) the next round judges on the
# sign-off command's extraction of this round's layout (flow/eco_rounds.py).
est::set_parasitics_src placement

proc eco_report { stage } {
  puts "ECO $stage:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
}

# Connections and places of every signal net, to find the nets that the repair touches
proc net_keys { } {
  set keys [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend key [list port [$bterm getName]]
    }
    dict set keys [$net getName] [lsort $key]
  }
  return $keys
}

eco_report "start"

# Every change from here on is tracked: connections and places before, incremental global routing
set before [net_keys]
remove_fillers
global_route -start_incremental

# Lane input delays matched first, so that the later hold repair sees them (lane_match.tcl)
source [file join [file dirname [info script]] lane_match.tcl]
lane_match

# Gated clock subtrees that arrive early get buffers in front of their clock gates (gate_balance.tcl)
# A gate's subtree may end up to 0.1 ns past the latest core register, so that a subtree with a wide spread
# of its own is still brought within the skew window. The insertion can rise by that much: the latest core
# register stood at 2.526 ns on run signoff-1.4b's routed base, against the 2.7 ns budget
set ::gate_overshoot_ns 0.10
source [file join [file dirname [info script]] gate_balance.tcl]
gate_balance


# Long nets that the detailed router detoured: each net whose driver misses the slew or capacitance
# limit with the extracted load gets a strong buffer beside its driver, which then drives the route
# (the resizer cannot rebuffer them without estimates of the new nets). Then the electrical limits
# (slew, capacitance, fanout), setup, and hold at both corners.
proc buffer_overloaded_drivers { } {
  set buffer [lindex [get_lib_cells */sg13g2_buf_8] 0]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set report [utl::redirectStringEnd]
  set done {}
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      # A macro's bus pin keeps its brackets unescaped
      set pin [get_pins -quiet $name]
    }
    if { [llength $pin] != 1 } {
      utl::warn FLW 9503 "ECO: pin $name of the limit report not found."
      continue
    }
    set net [get_nets -of_objects $pin]
    if { $net eq "" || [lsearch -exact $done [get_full_name $net]] >= 0 } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    lappend done [get_full_name $net]
    # Beside the driver's pin: a macro's origin can be hundreds of um away from its pins
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer -net $net -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name "${::eco_tag}_drive_[llength $done]" -net_name "${::eco_tag}_drive_[llength $done]_net"
  }
  utl::info FLW 9502 "ECO: strong buffers beside the drivers of [llength $done] overloaded nets."
}
buffer_overloaded_drivers

# Nets over the kit's fanout limit of 8, clock nets too (the tree builder left a root buffer with 16
# loads on ctrl_clk in run signoff-second): the loads, in order of x, get one buffer for each group of 8
proc split_fanout { } {
  utl::redirectStringBegin
  report_check_types -max_fanout -violators -no_line_splits
  set report [utl::redirectStringEnd]
  set split 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { [llength $driver] != 1 } {
      utl::warn FLW 9504 "ECO: pin $name of the fanout report not found."
      continue
    }
    set net [get_nets -of_objects $driver]
    set cell [expr { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ? "sg13g2_buf_8" : "sg13g2_buf_4" }]
    set buffer [lindex [get_lib_cells */$cell] 0]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      lappend loads [list $x $load]
    }
    set loads [lsort -integer -index 0 $loads]
    for {set i 0} {$i < [llength $loads]} {incr i 8} {
      set group {}
      foreach entry [lrange $loads $i [expr { $i + 7 }]] {
        lappend group [lindex $entry 1]
      }
      set buffer_name "${::eco_tag}_fanout_[incr ::eco_fanout_count]"
      insert_buffer -buffer_cell $buffer -net $net -load_pins $group \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
    incr split
  }
  utl::info FLW 9505 "ECO: $split nets over the fanout limit split into groups of 8."
}
set ::eco_fanout_count 0
split_fanout

# Every signal port gets a buffer of its own (the flow gives the scan ports theirs after stitching; this
# catches any port that a repair left meeting logic directly)
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports_left ${::eco_tag}_port
eco_report "after buffering"

# Clock pins with a soft edge. The sign-off limit is 150 ps at the typical corner, which this session does
# not load. Slow-corner slews on these pins ran about 1.2 times the typical ones (0.34 against 0.29 ns in
# run signoff-freeze), so 0.16 ns at the slow corner stands in for the limit; each round's sign-off timing
# then judges the typical corner itself. A weak driver is sized up. A register hung on an upper net of the tree, hundreds
# of um from its driver (u_weight1 read registers in run signoff-freeze, 292 ps), gets a buffer of its own
# beside it.
proc sharpen_clock_edges { limit } {
  set sized 0
  set buffered 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew < $limit } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if { [regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16 } {
      replace_cell $inst [lindex [get_lib_cells */sg13g2_${kind}_[expr { $size < 8 ? 8 : 16 }]] 0]
      incr sized
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    incr buffered
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -net $net -load_pins [list $pin] \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name "${::eco_tag}_clock_$buffered" -net_name "${::eco_tag}_clock_${buffered}_net"
  }
  utl::info FLW 9507 "ECO: clock pins with slew over $limit ns: $sized drivers sized up, $buffered buffers added."
}
sharpen_clock_edges 0.16

repair_design_helper

# No margin: the next round's extraction judges the nets that this round changes
set ::env(SETUP_SLACK_MARGIN) 0.0
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Every net whose pins, cells or places changed loses its wires and is routed again
set after [net_keys]
set changed 0
dict for {name key} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $key } {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 9501 "ECO: $changed nets changed and are routed again."

global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
log_cmd detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again: repair and route again, as the route stage does
for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Timing with the estimate on the rerouted nets and the extraction on the rest, for the record only;
# the sign-off command extracts the result afresh.
eco_report "end"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
