# Floorplan check: utilization, macro rows and orientations, halos, pins, scan chains and spare cells.
# To see it fail, unlock the u_sample0 SRAM in a copy of the database, setOrient R0, write it, and run with CHECK_DB naming that copy
# (make floorplan-check-fails), give a utilization target far from the floorplan's (make utilization-fails),
# or delete the spare cells in a copy (make spare-check-fails).

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)

set block [ord::get_db_block]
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

proc box_area { box } {
  return [expr { double([$box dx]) * [$box dy] }]
}

# Utilization: cells and macros over the core
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { ($cell_area + $macro_area) / [box_area $core] }]
# UTILIZATION_TARGET replaces the planned utilization, so that a test can see the check fail
set target [expr { [info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : $::floorplan(utilization) }]
set low [expr { $target - $::floorplan(utilization_band) }]
set high [expr { $target + $::floorplan(utilization_band) }]
check utilization [expr { $utilization >= $low && $utilization <= $high }] \
  [format "%.1f%% (cells %.3f mm2, macros %.3f mm2), band %.0f%% to %.0f%%" [expr { 100 * $utilization }] \
    [expr { $cell_area / 1e12 }] [expr { $macro_area / 1e12 }] [expr { 100 * $low }] [expr { 100 * $high }]]

# Macros in their rows and orientations; place_macro may move a macro by a
# fraction of a track to align its pins
set misplaced {}
dict for {name placement} [plan_macros] {
  lassign $placement x y orient row
  set inst [find_sram $name]
  set box [$inst getBBox]
  if { [$inst getOrient] ne $orient || abs([um [$box xMin]] - $x) > 1.0 || abs([um [$box yMin]] - $y) > 1.0 } {
    lappend misplaced "$name [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), planned $orient at ($x, $y) in row $row"
  }
}
check macro_rows [expr { [llength $misplaced] == 0 }] \
  [expr { [llength $misplaced] ? [join $misplaced {; }] : "8 SRAMs in rows S, P, W low and W high" }]

# Halos free of standard cells. Before legalization, cells may overlap a halo
# but none may sit on a macro, except the tie cells that repair_tie_fanout puts
# at the SRAMs' tied pins for the detailed placer to move.
set legalized [expr { ![regexp {^(1|2|3_[1-3])_} $::env(CHECK_DB)] }]
set intruders {}
set halo [dbu $::floorplan(halo)]
dict for {name placement} [plan_macros] {
  set box [[find_sram $name] getBBox]
  set margin [expr { $legalized ? $halo : 0 }]
  set x0 [expr { max([$core xMin], [$box xMin] - $margin) }]
  set y0 [expr { max([$core yMin], [$box yMin] - $margin) }]
  set x1 [expr { min([$core xMax], [$box xMax] + $margin) }]
  set y1 [expr { min([$core yMax], [$box yMax] + $margin) }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set cell [$inst getBBox]
    if { !$legalized && [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      continue
    }
    if { !$legalized } {
      set center_x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set center_y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      set inside [expr { $center_x > $x0 && $center_x < $x1 && $center_y > $y0 && $center_y < $y1 }]
    } else {
      set inside [expr { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 }]
    }
    if { $inside } {
      lappend intruders "[$inst getName] near $name"
    }
  }
}
check halos [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells in macro [expr { $legalized ? "halos" : "outlines" }] [lrange $intruders 0 4]"

# Pin sides and the south edge order
proc pin_side { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    return missing
  }
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}

proc pin_x { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

set wrong_side {}
foreach pin [concat [lane_pin_order] [result_pins]] {
  if { [pin_side $pin] ne "south" } {
    lappend wrong_side "$pin [pin_side $pin]"
  }
}
foreach pin [concat [control_pins] [test_pins] core_clk core_rst_n lane0_rst_n lane1_rst_n] {
  if { [pin_side $pin] ne "north" } {
    lappend wrong_side "$pin [pin_side $pin]"
  }
}
set planned [concat [lane_pin_order] [result_pins] [control_pins] [test_pins] core_clk core_rst_n lane0_rst_n lane1_rst_n]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  lappend signal_ports $bterm
  if { [lsearch -exact $planned [$bterm getName]] < 0 } {
    lappend wrong_side "[$bterm getName] unplanned"
  }
}
set port_count [llength $signal_ports]
check pin_sides [expr { [llength $wrong_side] == 0 && $port_count == [llength $planned] }] \
  "$port_count ports, [llength $planned] planned[expr { [llength $wrong_side] ? ", wrong side: [lrange $wrong_side 0 9]" : "" }]"

set south {}
foreach bterm $signal_ports {
  if { [pin_side [$bterm getName]] eq "south" } {
    lappend south [list [pin_x [$bterm getName]] [$bterm getName]]
  }
}
set south_order {}
foreach item [lsort -integer -index 0 $south] {
  lappend south_order [lindex $item 1]
}
set lane_count [llength [lane_pin_order]]
set stream_ok 1
set two_thirds [expr { [$core xMin] + 2 * [$core dx] / 3 }]
foreach pin [lrange $south_order $lane_count end] {
  if { [lsearch -exact [result_pins] $pin] < 0 || [pin_x $pin] < $two_thirds } {
    set stream_ok 0
  }
}
set lane_ok [expr { [lrange $south_order 0 [expr { $lane_count - 1 }]] eq [lane_pin_order] }]
foreach pin [lane_pin_order] {
  if { [pin_x $pin] > $two_thirds } {
    set lane_ok 0
  }
}
check south_order [expr { $lane_ok && $stream_ok }] \
  "lane pins in hub order over the west two thirds: [expr { $lane_ok ? "yes" : "no" }], stream pins in the east third: [expr { $stream_ok ? "yes" : "no" }]"

# Scan flops and chains
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [is_scan_flop $inst] } {
    incr scan_flops
  } elseif { [regexp {^sg13g2_(df|sdf|dl[hl])} $master_name] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}
check scan_flops [expr { [llength $plain] == 0 && $scan_flops > 0 }] \
  "$scan_flops sg13g2_sdfrbpq flops, [llength $plain] other flops or latches [lrange $plain 0 4]"

# Walk each chain back from its scan_out port through buffers
proc chain_source { net } {
  while { $net ne "NULL" } {
    if { [input_port $net] ne "" } {
      return [input_port $net]
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [is_scan_flop $inst] } {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

array unset ::scan_domain
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    set ::scan_domain($inst) [clock_port [$inst findITerm CLK]]
  }
}
array unset ::chain_of
set chain_faults {}
set chain_lengths {}
set chained 0
dict for {clock chains} $::scan_chains {
  foreach index $chains {
    set source [chain_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if { $source ne "NULL" && ![string match scan_in* $source] && [data_source $source] ne "logic" \
      && [data_source $source] ne $::scan_domain($source) && [single_successor $source] ne "NULL" } {
      lappend chain_faults "chain $index ends on synchronizer stage [$source getName]"
    }
    set length 0
    while { $source ne "NULL" && ![string match scan_in* $source] } {
      if { $::scan_domain($source) ne $clock } {
        lappend chain_faults "chain $index has [$source getName] on $::scan_domain($source)"
      }
      incr length
      set ::chain_of($source) $index
      set source [chain_source [[$source findITerm SCD] getNet]]
    }
    if { $source ne "scan_in\[$index\]" } {
      lappend chain_faults "chain $index does not reach scan_in\[$index\]"
    }
    if { $length > $::scan_max_length || $length == 0 } {
      lappend chain_faults "chain $index has $length flops"
    }
    incr chained $length
    lappend chain_lengths $length
  }
}
check scan_chains [expr { [llength $chain_faults] == 0 && $chained == $scan_flops }] \
  "$chained of $scan_flops flops on 20 chains of at most $::scan_max_length within one clock, lengths $chain_lengths [lrange $chain_faults 0 4]"

# Spare groups: one complete group in every tile with room, and none elsewhere
set tiles [spare_tiles]
set spare_cells {}
foreach inst [$block getInsts] {
  if { [is_spare $inst] } {
    lappend spare_cells $inst
  }
}
# A group counts in the tile that holds its centre, since legalization can push a cell of a group at a
# tile's edge over into the next tile (group spare_10_0 in the first 1.2 placement)
array unset group_x
array unset group_y
array unset group_members
foreach inst $spare_cells {
  set box [$inst getBBox]
  set group [join [lrange [split [$inst getName] _] 0 2] _]
  lappend group_x($group) [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  lappend group_y($group) [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lappend group_members($group) $inst
}
array unset tile_cells
foreach group [array names group_members] {
  set x [expr { [tcl::mathop::+ {*}$group_x($group)] / [llength $group_x($group)] }]
  set y [expr { [tcl::mathop::+ {*}$group_y($group)] / [llength $group_y($group)] }]
  set home outside
  foreach tile $tiles {
    lassign $tile column row x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set home "$column,$row"
      break
    }
  }
  # The resizer may give a spare flop more drive, as any flop of a scan chain
  foreach inst $group_members($group) {
    lappend tile_cells($home) [regsub {^sg13g2_sdfrbpq_[0-9]+$} [[$inst getMaster] getName] sg13g2_sdfrbpq_1]
  }
}
set groups 0
set rooms 0
set missing {}
set stray {}
foreach tile $tiles {
  lassign $tile column row
  set key "$column,$row"
  set masters [expr { [info exists tile_cells($key)] ? $tile_cells($key) : {} }]
  if { ![tile_has_room $tile] } {
    if { [llength $masters] > 0 } {
      lappend stray "tile $key without room holds [llength $masters] spare cells"
    }
    continue
  }
  incr rooms
  set complete [expr { [lsearch -all -glob $masters sg13g2_tie*] ne "" }]
  set expected [lsearch -all -inline -not -glob $masters sg13g2_tie*]
  foreach {kind master_name count} $::spare_group {
    if { [llength [lsearch -all -exact $masters $master_name]] != $count } {
      set complete 0
    }
    set expected [lsearch -all -inline -not -exact $expected $master_name]
  }
  if { [llength $expected] > 0 } {
    set complete 0
  }
  if { $complete } {
    incr groups
  } else {
    lappend missing $key
  }
}
if { [info exists tile_cells(outside)] } {
  lappend stray "[llength $tile_cells(outside)] spare cells outside the core"
}
check spare_groups [expr { $rooms > 0 && $groups == $rooms && [llength $stray] == 0 }] \
  "$groups complete groups in $rooms tiles with room of [llength $tiles], [llength $spare_cells] spare cells, missing tiles (column,row) [expr { [llength $missing] ? [join $missing " "] : "none" }] [lrange $stray 0 4]"

# Spare gates: dont_touch, inputs on tie cells, outputs open
proc tie_driven { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return 0
  }
  set driver [net_driver $net]
  return [expr { $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] }]
}

set gate_faults {}
set gate_count 0
foreach inst $spare_cells {
  if { [is_scan_flop $inst] } {
    continue
  }
  incr gate_count
  set name [$inst getName]
  if { ![$inst isDoNotTouch] } {
    lappend gate_faults "$name not dont_touch"
  }
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && ![tie_driven $iterm] } {
      lappend gate_faults "$name/$pin not tied"
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
        lappend gate_faults "$name/$pin drives [$net getName]"
      }
    }
  }
}
check spare_gates [expr { $gate_count > 0 && [llength $gate_faults] == 0 }] \
  "$gate_count spare gates and tie cells, [llength $gate_faults] faults [lrange $gate_faults 0 4]"

# Spare flops: core clock, core reset, data tied, on a core chain, free of dont_touch
set reset_count [dict create]
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && ![is_spare $inst] && $::scan_domain($inst) eq "core_clk" } {
    set reset [buffered_root [[$inst findITerm RESET_B] getNet]]
    if { $reset ne "NULL" } {
      dict incr reset_count [$reset getName]
    }
  }
}
set core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_count] 0]
set flop_faults {}
set spare_flops 0
set spare_chains {}
foreach inst $spare_cells {
  if { ![is_scan_flop $inst] } {
    continue
  }
  incr spare_flops
  set name [$inst getName]
  if { $::scan_domain($inst) ne "core_clk" } {
    lappend flop_faults "$name clocked by '$::scan_domain($inst)'"
  }
  set reset [buffered_root [[$inst findITerm RESET_B] getNet]]
  if { $reset eq "NULL" || [$reset getName] ne $core_reset } {
    lappend flop_faults "$name not on the core reset $core_reset"
  }
  if { ![tie_driven [$inst findITerm D]] } {
    lappend flop_faults "$name/D not tied"
  }
  if { [$inst isDoNotTouch] } {
    lappend flop_faults "$name dont_touch"
  }
  if { ![info exists ::chain_of($inst)] || [lsearch -exact [dict get $::scan_chains core_clk] $::chain_of($inst)] < 0 } {
    lappend flop_faults "$name on no core chain"
  } else {
    dict incr spare_chains $::chain_of($inst)
  }
}
check spare_flops [expr { $spare_flops > 0 && $spare_flops == $groups && [llength $flop_faults] == 0 }] \
  "$spare_flops spare flops for $groups complete groups, on core_clk and reset $core_reset, spread over [dict size $spare_chains] core chains, [llength $flop_faults] faults [lrange $flop_faults 0 4]"

# Routing layers: signals up to Metal5, only the grid above it, nothing on TopMetal2
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set above {}
foreach bterm $signal_ports {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_signal } {
        lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { [$box isVia] || $layer eq "NULL" } {
        continue
      }
      if { [$layer getName] eq "TopMetal2" || ([$layer getRoutingLevel] > $top_signal && ![$net isSpecial]) } {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && ![$net isSpecial] } {
    foreach shape [$wire getShapes] {
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal } {
        lappend above "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
check routing_layers [expr { $::env(MAX_ROUTING_LAYER) eq "Metal5" && $::env(MIN_ROUTING_LAYER) eq "Metal2" && [llength $above] == 0 }] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $above] shapes above [lrange $above 0 4]"

puts "$passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
