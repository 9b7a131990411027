# Spare cell groups for metal-only changes, added after global placement and before the chains are stitched

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Core clock and core reset
set clock_net [[$block findBTerm core_clk] getNet]
if { $clock_net eq "NULL" } {
  utl::error FLW 9800 "Port core_clk has no net."
}

# The core reset is the reset that most core flops share. Each group takes the reset and scan enable
# nets of its nearest such flop, so that the reset buffers that repair builds later serve it as a
# neighbour.
set reset_count [dict create]
set core_flops {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop $inst] || [clock_port [$inst findITerm CLK]] ne "core_clk" } {
    continue
  }
  set reset [buffered_root [[$inst findITerm RESET_B] getNet]]
  if { $reset eq "NULL" } {
    continue
  }
  dict incr reset_count [$reset getName]
  lappend core_flops [list $inst [$reset getName]]
}
if { [dict size $reset_count] == 0 } {
  utl::error FLW 9801 "No core_clk flop with a reset found."
}
set core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_count] 0]
set ::spare_neighbours {}
foreach item $core_flops {
  lassign $item inst reset
  if { $reset eq $core_reset } {
    set box [$inst getBBox]
    lappend ::spare_neighbours [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
utl::info FLW 9802 "Core reset $core_reset on [llength $::spare_neighbours] core flops."

proc nearest_flop { x y } {
  set best NULL
  set best_distance 0
  foreach item $::spare_neighbours {
    lassign $item inst fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Masters
set ::spare_masters [dict create]
foreach {kind master_name count} $::spare_group {
  dict set ::spare_masters $kind [$db findMaster $master_name]
}
dict set ::spare_masters tielo [$db findMaster sg13g2_tielo]
dict set ::spare_masters tiehi [$db findMaster sg13g2_tiehi]

# Group spot: the point nearest the tile centre where a 40 x 12 um box clears every halo
proc group_spot { tile boxes } {
  lassign $tile column row x0 y0 x1 y1
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  set centre_x [expr { ($x0 + $x1) / 2 }]
  set centre_y [expr { ($y0 + $y1) / 2 }]
  set best {}
  set best_distance 0
  for {set x [expr { $x0 + 20 }]} {$x <= $x1 - 20} {set x [expr { $x + 5 }]} {
    for {set y [expr { $y0 + 6 }]} {$y <= $y1 - 6} {set y [expr { $y + 5 }]} {
      if { $x - 20 < $core_x0 || $x + 20 > $core_x1 || $y - 6 < $core_y0 || $y + 6 > $core_y1 } {
        continue
      }
      set clear 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x - 20 < $bx1 && $x + 20 > $bx0 && $y - 6 < $by1 && $y + 6 > $by0 } {
          set clear 0
          break
        }
      }
      set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
      if { $clear && ($best eq "" || $distance < $best_distance) } {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 9803 "Tile $column $row has room but no clear spot for its spare group."
  }
  return $best
}

proc add_spare { prefix kind index } {
  set inst [odb::dbInst_create [ord::get_db_block] [dict get $::spare_masters $kind] "${prefix}_${kind}_$index"]
  if { $inst eq "NULL" } {
    utl::error FLW 9804 "Could not create ${prefix}_${kind}_$index."
  }
  return $inst
}

# Cells of a row, west to east, centred on x
proc place_row { cells x y } {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr { [dbu $x] - $width / 2 }]
  foreach inst $cells {
    $inst setLocation $x [dbu $y]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

# Groups
set boxes [blocked_boxes_um]
lassign [core_box_um] core_x0 core_y0
set row_height 3.78
set groups 0
set protected {}
foreach tile [spare_tiles] {
  if { ![tile_has_room $tile] } {
    continue
  }
  lassign $tile column row
  set prefix "spare_${column}_${row}"
  lassign [group_spot $tile $boxes] x y
  set y [snap $y $core_y0 $row_height]

  # Tie cells: tielo feeds the nor2, inverter and mux select pins and the flop's D, tiehi the nand2, mux
  # data and buffer pins, at most eight loads each to stay within the fanout limit.
  set tielo [add_spare $prefix tielo 0]
  set tiehi [add_spare $prefix tiehi 0]
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  [$tielo findITerm L_LO] connect $low
  [$tiehi findITerm L_HI] connect $high

  set gates {}
  foreach {kind master_name count} $::spare_group {
    for {set i 0} {$i < $count} {incr i} {
      set inst [add_spare $prefix $kind $i]
      switch $kind {
        nand2 {
          [$inst findITerm A] connect $high
          [$inst findITerm B] connect $high
        }
        nor2 {
          [$inst findITerm A] connect $low
          [$inst findITerm B] connect $low
        }
        inv {
          [$inst findITerm A] connect $low
        }
        mux2 {
          [$inst findITerm A0] connect $high
          [$inst findITerm A1] connect $high
          [$inst findITerm S] connect $low
        }
        buf4 {
          [$inst findITerm A] connect $high
        }
        flop {
          set flop $inst
        }
      }
      if { $kind ne "flop" } {
        lappend gates $inst
      }
    }
  }

  # The flop joins the core clock before the tree, and the reset and scan enable of its neighbours. SCD
  # is left to the stitcher.
  set neighbour [nearest_flop [dbu $x] [dbu $y]]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect [[$neighbour findITerm RESET_B] getNet]
  [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  [$flop findITerm D] connect $low

  lappend protected {*}$gates $tielo $tiehi $low $high

  place_row [concat $flop [lrange $gates 6 end]] $x [expr { $y - $row_height }]
  place_row [concat [lrange $gates 0 5] $tielo $tiehi] $x $y
  incr groups
}

# Supplies first, since global_connect skips a dont_touch cell. The flop stays free of dont_touch,
# because the tree builder stops on a dont_touch sink (ODB-0370).
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}
utl::info FLW 9805 "Added $groups spare groups."
