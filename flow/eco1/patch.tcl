# Release 1.1 functional ECO on release 1.0's final database: the cones that flow/eco1/cones.py wrote
# are copied in, the new flops join a core scan chain and clock leaves with spare fanout, and only the new
# cells are placed and the changed nets routed. Every 1.0 instance stays locked where it is.
#
# Inputs: RESULTS_DIR/eco1_start.odb and .sdc (1.0's final database), ECO1_COMMANDS (the cone commands).
# Outputs: RESULTS_DIR/6_1_fill.odb and .sdc, RESULTS_DIR/eco1_patch.tsv (cells and nets changed) and
# ECO1_BASE_NAMES (1.0's instances, fillers aside).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] common.tcl]
load_design eco1_start.odb eco1_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
# Fillers go first: locked ones would stay
eco1_take_fillers
set names [open $::env(ECO1_BASE_NAMES) w]
foreach inst [$block getInsts] {
  puts $names [$inst getName]
}
close $names
eco1_lock_base
set before [eco1_net_keys]
global_route -start_incremental

# Netlist names of the patched netlist against database names
set ::eco1_names [dict create]
foreach inst [$block getInsts] {
  dict set ::eco1_names [string map {\\ "" / .} [$inst getName]] $inst
}

proc eco1_lookup { name } {
  if { [dict exists $::eco1_names $name] } {
    return [dict get $::eco1_names $name]
  }
  return NULL
}

# A new register sits one level down (u_streamer, u_sequencer): its database name escapes the brackets
proc eco1_database_name { name } {
  set index [string first . $name]
  set path [string range $name 0 [expr { $index - 1 }]]
  set local [string map {[ \\[ ] \\]} [string range $name [expr { $index + 1 }] end]]
  return "$path/$local"
}

proc eco1_new_register { name } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_sdfrbpq_1] [eco1_database_name $name]]
  dict set ::eco1_names $name $inst
  lappend ::eco1_new_registers $inst
  lappend ::eco1_added [$inst getName]
  return $inst
}

proc eco1_output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ ""} [$inst getName]]_q"]
    $iterm connect $net
  }
  return $net
}

# Net of a cone signal: an internal net of the copy, a tie, an input port after its buffer, or a
# register's output
proc eco1_net { spec } {
  set block [ord::get_db_block]
  if { [string match eco_lost_n* $spec] } {
    set net [$block findNet $spec]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block $spec]
    }
    return $net
  }
  if { $spec eq "const0" || $spec eq "const1" } {
    set master [expr { $spec eq "const0" ? "sg13g2_tielo" : "sg13g2_tiehi" }]
    set name "eco_lost_tie[incr ::eco1_ties]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lappend ::eco1_added $name
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr { $spec eq "const0" ? "L_LO" : "L_HI" }]] connect $net
    return $net
  }
  if { [regexp {^port:(.*)$} $spec -> port] } {
    # After the port's own buffer: the one with the fewest loads
    set net [[$block findBTerm $port] getNet]
    set best NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set output [[[$iterm getInst] findITerm X] getNet]
        if { $best eq "NULL" || [llength [$output getITerms]] < [llength [$best getITerms]] } {
          set best $output
        }
      }
    }
    if { $best eq "NULL" } {
      utl::error FLW 9610 "ECO1: port $port has no buffer to take the new loads from."
    }
    return $best
  }
  if { [regexp {^pin:(.*):([A-Z_]+)$} $spec -> register pin] } {
    set inst [eco1_lookup $register]
    if { $inst eq "NULL" } {
      set inst [eco1_new_register $register]
    }
    return [eco1_output_net $inst $pin]
  }
  utl::error FLW 9600 "ECO1: net $spec not understood."
}

proc eco1_cell { name master netlist_name } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 9601 "ECO1: cell $name ($master) not created."
  }
  lappend ::eco1_added $name
}

# Internal nets of the copy are joined at once; signals of 1.0 are joined after all cells exist, so that
# their fanout can be kept within the limit
proc eco1_connect { name pin spec } {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  if { [string match eco_lost_n* $spec] || [string match const* $spec] || [$iterm isOutputSignal] } {
    $iterm connect [eco1_net $spec]
    return
  }
  dict lappend ::eco1_boundary_loads [eco1_net $spec] $iterm
}

proc eco1_load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

# A buffer of the copy, driven from source, that takes over loads
proc eco1_tap { source loads } {
  set block [ord::get_db_block]
  set name "eco_lost_tap[incr ::eco1_taps]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  lappend ::eco1_added $name
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

# Loads of a 1.0 signal join its net while it stays within 8 loads. Otherwise they go on taps of 7 loads
# each, fed from that net or from a buffer of 1.0 below it with a load to spare; with no spare load
# anywhere, the tap also takes one of the net's own loads.
proc eco1_attach { source loads } {
  if { [eco1_load_count $source] + [llength $loads] <= 8 } {
    foreach iterm $loads {
      $iterm connect $source
    }
    return
  }
  for {set start 0} {$start < [llength $loads]} {incr start 7} {
    set group [lrange $loads $start [expr { $start + 6 }]]
    set feed NULL
    set pending [list $source]
    while { [llength $pending] > 0 && $feed eq "NULL" } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { [eco1_load_count $net] < 8 } {
        set feed $net
        break
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]] } {
          lappend pending [[$load findITerm X] getNet]
        }
      }
    }
    if { $feed eq "NULL" } {
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] && ![string match eco_lost_* [[$iterm getInst] getName]] } {
          lappend group $iterm
          lappend ::eco1_moved_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          break
        }
      }
      set feed $source
    }
    eco1_tap $feed $group
  }
}

# Old cone behind a net that lost its last load: logic cells and their nets are removed
proc eco1_sweep { net } {
  set block [ord::get_db_block]
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set loaded 1
      }
    }
    if { $loaded } {
      continue
    }
    set driver [net_driver $net]
    lappend ::eco1_removed_nets [$net getName]
    odb::dbNet_destroy $net
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [is_scan_flop $inst] || [llength [$inst getITerms]] == 0 } {
      continue
    }
    foreach iterm [signal_inputs $inst] {
      if { [$iterm getNet] ne "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
    lappend ::eco1_removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}

proc eco1_target { name spec reference } {
  set inst [eco1_lookup $name]
  set data [eco1_net $spec]
  if { $inst eq "NULL" } {
    set inst [eco1_new_register $name]
  }
  if { [lsearch -exact $::eco1_new_registers $inst] >= 0 } {
    set model [eco1_lookup $reference]
    foreach pin {RESET_B SCE} {
      dict lappend ::eco1_boundary_loads [[$model findITerm $pin] getNet] [$inst findITerm $pin]
    }
    dict set ::eco1_reference $inst $model
    [$inst findITerm D] connect $data
    return
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $data
  lappend ::eco1_changed_registers [$inst getName]
  eco1_sweep $old
}

set ::eco1_added {}
set ::eco1_removed {}
set ::eco1_removed_nets {}
set ::eco1_new_registers {}
set ::eco1_changed_registers {}
set ::eco1_reference [dict create]
set ::eco1_ties 0
set ::eco1_taps 0
set ::eco1_boundary_loads [dict create]
set ::eco1_moved_loads {}
source $::env(ECO1_COMMANDS)
dict for {source loads} $::eco1_boundary_loads {
  eco1_attach $source $loads
}
# Nets of the copy over the fanout limit hand groups of 7 loads to taps
foreach net [$block getNets] {
  if { ![string match eco_lost_n* [$net getName]] } {
    continue
  }
  while { [eco1_load_count $net] > 8 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    eco1_tap $net [lrange $loads end-6 end]
  }
}
utl::info FLW 9611 "ECO1: $::eco1_taps taps keep the fanout within 8; 1.0 loads moved onto them:\
  [expr { [llength $::eco1_moved_loads] ? $::eco1_moved_loads : "none" }]."
utl::info FLW 9602 "ECO1: [llength $::eco1_added] cells added ([llength $::eco1_new_registers] registers),\
  [llength $::eco1_removed] cells removed, [llength $::eco1_changed_registers] registers take a new cone."

# New cells start where the cells they join are, averaged over a few passes
set movable {}
foreach name $::eco1_added {
  lappend movable [$block findInst $name]
}
proc eco1_neighbour_centre { inst } {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || ![dict exists $::eco1_position $neighbour] } {
        continue
      }
      lassign [dict get $::eco1_position $neighbour] x y
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
      incr count
    }
  }
  return [list $count $xs $ys]
}
set ::eco1_position [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $movable $inst] < 0 && [$inst isPlaced] } {
    dict set ::eco1_position $inst [$inst getLocation]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $movable {
    lassign [eco1_neighbour_centre $inst] count xs ys
    if { $count > 0 } {
      dict set ::eco1_position $inst [list [expr { int($xs / $count) }] [expr { int($ys / $count) }]]
    }
  }
}
foreach inst $movable {
  if { ![dict exists $::eco1_position $inst] } {
    utl::error FLW 9603 "ECO1: cell [$inst getName] joins no placed cell."
  }
  lassign [dict get $::eco1_position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock: a new flop hangs on the nearest leaf of its reference flop's branch (the leaves that share the
# reference leaf's upper net) that has fewer than 8 sinks and whose driver lies within 50 um. The flops
# left over share one added leaf buffer beside them, of the reference leaf's cell, on an upper net of the
# same level that has a load to spare.
proc eco1_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc eco1_upper_net { net } {
  return [[lindex [signal_inputs [[net_driver $net] getInst]] 0] getNet]
}
proc eco1_buffer_outputs { net } {
  set outputs {}
  foreach iterm [eco1_loads $net] {
    if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      lappend outputs [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $outputs
}
proc eco1_distance { inst x y } {
  lassign [$inst getLocation] ix iy
  return [expr { abs($ix - $x) + abs($iy - $y) }]
}
set ::eco1_clock_record {}
set homeless {}
foreach inst $::eco1_new_registers {
  set leaf [[[dict get $::eco1_reference $inst] findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best NULL
  foreach net [eco1_buffer_outputs [eco1_upper_net $leaf]] {
    set distance [eco1_distance [[net_driver $net] getInst] $x $y]
    if { [llength [eco1_loads $net]] < 8 && $distance <= [dbu 50] && ($best eq "NULL" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    lappend homeless $inst
    continue
  }
  [$inst findITerm CLK] connect $best
  lappend ::eco1_clock_record [list [$inst getName] [$best getName] [llength [eco1_loads $best]] [um $best_distance]]
}
if { [llength $homeless] > 8 } {
  utl::error FLW 9604 "ECO1: [llength $homeless] new flops have no clock leaf, more than one added buffer drives."
}
if { [llength $homeless] > 0 } {
  set leaf [[[dict get $::eco1_reference [lindex $homeless 0]] findITerm CLK] getNet]
  set x 0
  set y 0
  foreach inst $homeless {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr { $x / [llength $homeless] }]
  set y [expr { $y / [llength $homeless] }]
  set upper [eco1_upper_net $leaf]
  set best NULL
  foreach net [eco1_buffer_outputs [eco1_upper_net $upper]] {
    set distance [eco1_distance [[net_driver $net] getInst] $x $y]
    if { [llength [eco1_loads $net]] < 8 && ($best eq "NULL" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 9609 "ECO1: no upper clock net with a load to spare for the added leaf buffer."
  }
  set master [[[net_driver $leaf] getInst] getMaster]
  set buffer [odb::dbInst_create $block $master eco_lost_clock_leaf]
  lappend ::eco1_added eco_lost_clock_leaf
  set leaf_net [odb::dbNet_create $block eco_lost_clock_leaf_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $leaf_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach inst $homeless {
    [$inst findITerm CLK] connect $leaf_net
    lappend ::eco1_clock_record [list [$inst getName] eco_lost_clock_leaf_net [llength $homeless] \
      [um [eco1_distance $buffer {*}[$inst getLocation]]]]
  }
  lappend ::eco1_clock_record [list eco_lost_clock_leaf [$master getName] [$best getName] [llength [eco1_loads $best]] \
    [um $best_distance]]
}
foreach entry $::eco1_clock_record {
  utl::info FLW 9605 "ECO1: clock [join $entry { }]"
}

# Scan: the new flops go into the chain of the 1.0 flop nearest to them, right after it
proc eco1_scan_next { inst } {
  set pending [list [[$inst findITerm Q] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      return [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        return [list pin $iterm]
      }
      if { [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]] } {
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
proc eco1_scan_previous { inst } {
  set net [[$inst findITerm SCD] getNet]
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return NULL
    }
    set driver [net_driver $net]
    set source [$driver getInst]
    if { [is_scan_flop $source] } {
      return $source
    }
    set net [[lindex [signal_inputs $source] 0] getNet]
  }
}
proc eco1_chain_length { inst } {
  set length 1
  set walk $inst
  while { [set walk [eco1_scan_previous $walk]] ne "NULL" } {
    incr length
  }
  set walk $inst
  while { 1 } {
    lassign [eco1_scan_next $walk] kind object
    if { $kind ne "pin" } {
      break
    }
    set walk [$object getInst]
    incr length
  }
  return $length
}

set centre_x 0
set centre_y 0
foreach inst $::eco1_new_registers {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set count [llength $::eco1_new_registers]
set centre_x [expr { $centre_x / $count }]
set centre_y [expr { $centre_y / $count }]
set anchor NULL
set anchor_distance 0
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] || [lsearch -exact $::eco1_new_registers $inst] >= 0 } {
    continue
  }
  # A flop fed straight from another flop or a port may be a synchroniser stage: its chain stays as it is
  if { [clock_port [$inst findITerm CLK]] ne "core_clk" } {
    continue
  }
  set driver [net_driver [[$inst findITerm D] getNet]]
  if { $driver eq "NULL" || [is_scan_flop [$driver getInst]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
  if { $anchor eq "NULL" || $distance < $anchor_distance } {
    set anchor $inst
    set anchor_distance $distance
  }
}
set length_before [eco1_chain_length $anchor]
lassign [eco1_scan_next $anchor] kind next
if { $kind ne "pin" } {
  utl::error FLW 9606 "ECO1: the chain after [$anchor getName] does not go on to a flop."
}
set chain_net [$next getNet]
$next disconnect
# Nearest neighbour order from the anchor
set order {}
set left $::eco1_new_registers
lassign [$anchor getLocation] x y
while { [llength $left] > 0 } {
  set best ""
  foreach inst $left {
    lassign [$inst getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [$best getLocation] x y
}
foreach inst $order {
  [$inst findITerm SCD] connect $chain_net
  set chain_net [eco1_output_net $inst Q]
}
$next connect $chain_net
set length_after [eco1_chain_length $anchor]
utl::info FLW 9607 "ECO1: [llength $order] flops join the scan chain of [$anchor getName] after it:\
  $length_before flops before, $length_after after."
if { $length_after > 500 } {
  utl::error FLW 9608 "ECO1: the chain now holds $length_after flops, over 500."
}

# The chain list of 1.0 with the new flops after the anchor, for the scan flush
set listing [open [file join $::env(RESULTS_DIR) .. base scan_chains.txt]]
set lines [split [string trimright [read $listing] "\n"] "\n"]
close $listing
set output [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $output "# Chains of flow/scan_stitch.tcl, with the flops that flow/eco1/patch.tcl added"
set header -1
set inserted 0
foreach line $lines {
  if { [string match "#*" $line] } {
    continue
  }
  if { [regexp {^(\d+) (\S+) (\d+)$} $line -> index clock count] } {
    set header $index
    lappend chains [list $index $clock $count]
  }
  lappend body($header) $line
  if { [string trim $line] eq [$anchor getName] } {
    foreach inst $order {
      lappend body($header) "  [$inst getName]"
    }
    set grown $header
    incr inserted
  }
}
if { $inserted != 1 } {
  utl::error FLW 9612 "ECO1: the anchor [$anchor getName] is not once in 1.0's chain list."
}
foreach chain $chains {
  lassign $chain index clock count
  if { $index == $grown } {
    incr count [llength $order]
    if { $count != $length_after } {
      utl::error FLW 9613 "ECO1: chain $index lists $count flops, but $length_after are stitched."
    }
  }
  puts $output "$index $clock $count"
  foreach line [lrange $body($index) 1 end] {
    puts $output $line
  }
}
close $output

# Only the new cells move
eco1_keep_base
detailed_placement
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
set after [eco1_net_keys]
set rerouted [eco1_reroute_changed $before $after]

global_route -end_incremental
global_connect
eco1_route

eco1_restore_fillers eco_lost_fill_
global_connect
check_placement -verbose
eco1_unlock_base

if { ![design_is_routed] } {
  error "ECO1: the design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

# Record of the change, for the run record and the [frozen] exceptions
set record [open $::env(RESULTS_DIR)/eco1_patch.tsv w]
foreach name $::eco1_added {
  puts $record "added\t$name\t[[[$block findInst $name] getMaster] getName]"
}
foreach name $::eco1_removed {
  puts $record "removed\t$name"
}
foreach name $::eco1_changed_registers {
  puts $record "changed\t$name"
}
foreach name $::eco1_moved_loads {
  puts $record "moved_load\t$name"
}
foreach name $::eco1_removed_fillers {
  puts $record "removed_filler\t$name"
}
foreach entry $::eco1_clock_record {
  puts $record "clock\t[join $entry \t]"
}
puts $record "chain\t[$anchor getName]\t$length_before\t$length_after"
foreach name $rerouted {
  puts $record "rerouted\t$name"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
