# Floorplan plan of beam_searcher, used by the floorplan, pin, grid, scan and check scripts

# Band heights and spacings in um, south to north
set ::floorplan(lane_strip)      80.0
set ::floorplan(correlator_band) 440.0
set ::floorplan(weight_spacing)  30.0
set ::floorplan(west_offset)     60.0
set ::floorplan(gap)             200.0
set ::floorplan(halo)            20.0
set ::floorplan(east_column)     350.0
set ::floorplan(pin_margin)      10.0

set ::floorplan(utilization)      0.52
set ::floorplan(utilization_band) 0.08

# Macro rows: row name, instances west to east, orientation (MX faces the pins north)
set ::floorplan(rows) {
  S      {u_sample0 u_sample1}   MX
  P      {u_profile0 u_profile1} R0
  W_low  {u_weight2 u_weight3}   MX
  W_high {u_weight0 u_weight1}   R0
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc core_box_um { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc die_box_um { } {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

# The SRAM instance whose wrapper is NAME, such as u_sample0 for
# u_sample_buffer/u_sample0/u_macro; the hierarchy separator may be / or .
proc find_sram { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "BLOCK" || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    if { [regexp "(^|\[./\])${name}\[./\]u_macro$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 9100 "Expected one SRAM for $name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc master_size_um { inst } {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc snap { value origin pitch } {
  return [expr { $origin + round(($value - $origin) / $pitch) * $pitch }]
}

# Planned lower-left corner and orientation of every SRAM, as a dict keyed by
# wrapper name. Rows S and P start at the west offset with the gap between their
# macros, and the weight rows keep their inner edges on the same gap.
proc plan_macros { } {
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  set row_height 3.78
  set site_width 0.48

  lassign [master_size_um [find_sram u_sample0]] wide_width macro_height
  lassign [master_size_um [find_sram u_weight0]] narrow_width

  set gap_west [expr { $core_x0 + $::floorplan(west_offset) + $wide_width }]
  set gap_east [expr { $gap_west + $::floorplan(gap) }]

  set y(S) [expr { $core_y0 + $::floorplan(lane_strip) }]
  set y(P) [expr { $y(S) + $macro_height + $::floorplan(correlator_band) }]
  set y(W_low) [expr { $y(P) + $macro_height + $::floorplan(weight_spacing) }]
  set y(W_high) [expr { $core_y1 - $macro_height }]

  set plan {}
  foreach {row names orient} $::floorplan(rows) {
    lassign $names west east
    set width [lindex [master_size_um [find_sram $west]] 0]
    set x_west [expr { $gap_west - $width }]
    set x_east $gap_east
    set row_y [snap $y($row) $core_y0 $row_height]
    if { $row eq "W_high" && $row_y + $macro_height > $core_y1 } {
      set row_y [expr { $row_y - $row_height }]
    }
    dict set plan $west [list [snap $x_west $core_x0 $site_width] $row_y $orient $row]
    dict set plan $east [list [snap $x_east $core_x0 $site_width] $row_y $orient $row]
  }
  return $plan
}

# West and east edges of the channel between the macros of each row
proc gap_edges_um { } {
  set plan [plan_macros]
  lassign [dict get $plan u_sample0] x0
  lassign [master_size_um [find_sram u_sample0]] width
  lassign [dict get $plan u_sample1] x1
  return [list [expr { $x0 + $width }] $x1]
}

proc bus { name width } {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Lane pins in the hub's order along the south edge: both clocks, then the bits
# interleaved (lane 0 bit 0, lane 1 bit 0, ...), bits numbered sample, stream,
# valid, slot start
proc lane_pin_order { } {
  set bits [concat [bus sample 16] [bus stream 3] valid slot_start]
  set pins {lane0_clk lane1_clk}
  foreach bit $bits {
    lappend pins lane0_$bit lane1_$bit
  }
  return $pins
}

proc result_pins { } {
  return [concat [bus result_tdata 32] result_tvalid result_tlast result_tready]
}

proc control_pins { } {
  return [concat ctrl_clk ctrl_rst_n ctrl_req ctrl_write [bus ctrl_addr 8] \
    [bus ctrl_wdata 32] ctrl_ack [bus ctrl_rdata 32]]
}

proc test_pins { } {
  return [concat scan_en scan_mode [bus scan_in 20] [bus scan_out 20]]
}

# Scan chains of each clock, as scan port indices
set ::scan_chains [dict create \
  core_clk  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} \
  lane0_clk {17} \
  lane1_clk {18} \
  ctrl_clk  {19}]
set ::scan_max_length 500

proc is_scan_flop { inst } {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port that reaches a CLK pin through buffers, inverters and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set port [input_port $net]
    if { $port ne "" } {
      return $port
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match *gcp* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Clock of the data at an input port; resets and test pins belong to none
proc port_domain { port } {
  if { [string match *_rst_n $port] || [string match scan_* $port] } {
    return asynchronous
  }
  foreach {prefix clock} {lane0_ lane0_clk lane1_ lane1_clk ctrl_ ctrl_clk result_ core_clk} {
    if { [string match $prefix* $port] } {
      return $clock
    }
  }
  return asynchronous
}

# Where the D input of a flop comes from, through buffers and inverters:
# a clock name, asynchronous, constant, or logic
proc data_source { inst } {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set port [input_port $net]
    if { $port ne "" } {
      return [port_domain $port]
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return constant
    }
    set source [$driver getInst]
    if { [is_scan_flop $source] } {
      return $::scan_domain($source)
    }
    if { [string match sg13g2_tie* [[$source getMaster] getName]] } {
      return constant
    }
    set inputs [signal_inputs $source]
    if { [llength $inputs] != 1 } {
      return logic
    }
    set net [[lindex $inputs 0] getNet]
  }
  return logic
}

# The only load of a Q output when that is the D pin of one flop of the same clock
proc single_successor { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return NULL
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if { [[$load getMTerm] getName] ne "D" || ![is_scan_flop $next] } {
    return NULL
  }
  if { ![info exists ::scan_domain($next)] || $::scan_domain($next) ne $::scan_domain($inst) } {
    return NULL
  }
  return $next
}


# Spare cells: one group per tile of the core grid that has room for standard cells. The tiles across
# the macro rows are 29 to 43% free of macros and halos and get no group, every other tile is at least
# 48% free.
set ::floorplan(spare_pitch) 200.0
set ::floorplan(spare_room)  0.45

# Cells of a spare group: kind, master, count
set ::spare_group {
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_1     2
  mux2  sg13g2_mux2_1    1
  buf4  sg13g2_buf_4     1
  flop  sg13g2_sdfrbpq_1 1
}

# Macro outlines with their halos, clipped to the core, in um
proc blocked_boxes_um { } {
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  set halo $::floorplan(halo)
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr { max($core_x0, [um [$box xMin]] - $halo) }] [expr { max($core_y0, [um [$box yMin]] - $halo) }] \
      [expr { min($core_x1, [um [$box xMax]] + $halo) }] [expr { min($core_y1, [um [$box yMax]] + $halo) }]]
  }
  return $boxes
}

# Area of a box left free by a list of boxes, over the grid of their edges
proc free_area_um { x0 y0 x1 y1 boxes } {
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    lappend xs [expr { min(max($bx0, $x0), $x1) }] [expr { min(max($bx1, $x0), $x1) }]
    lappend ys [expr { min(max($by0, $y0), $y1) }] [expr { min(max($by1, $y0), $y1) }]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set free 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr { $i - 1 }]]
    set right [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set bottom [lindex $ys [expr { $j - 1 }]]
      set top [lindex $ys $j]
      set x [expr { ($left + $right) / 2 }]
      set y [expr { ($bottom + $top) / 2 }]
      set covered 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        set free [expr { $free + ($right - $left) * ($top - $bottom) }]
      }
    }
  }
  return $free
}

# Tiles of the spare grid, the core split evenly into cells of about the pitch, as
# {column row x0 y0 x1 y1 free_fraction} in um. A tile has room for a group when
# at least spare_room of it lies outside the macros and their halos.
proc spare_tiles { } {
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  set columns [expr { max(1, round(($core_x1 - $core_x0) / $::floorplan(spare_pitch))) }]
  set rows [expr { max(1, round(($core_y1 - $core_y0) / $::floorplan(spare_pitch))) }]
  set width [expr { ($core_x1 - $core_x0) / $columns }]
  set height [expr { ($core_y1 - $core_y0) / $rows }]
  set boxes [blocked_boxes_um]
  set tiles {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr { $core_x0 + $column * $width }]
      set y0 [expr { $core_y0 + $row * $height }]
      set x1 [expr { $x0 + $width }]
      set y1 [expr { $y0 + $height }]
      set fraction [expr { [free_area_um $x0 $y0 $x1 $y1 $boxes] / ($width * $height) }]
      lappend tiles [list $column $row $x0 $y0 $x1 $y1 $fraction]
    }
  }
  return $tiles
}

proc tile_has_room { tile } {
  return [expr { [lindex $tile 6] >= $::floorplan(spare_room) }]
}

proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}

# The net that feeds a net through buffers
proc buffered_root { net } {
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}
