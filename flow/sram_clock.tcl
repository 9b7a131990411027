# SRAM clock pins balanced with the registers
#
# Left on the core clock, the tree builder puts the eight SRAM clock pins on a tree of their own, which
# reached them after every register (run cts-first: 2.71 to 2.97 ns at the slow corner). Before the tree
# is built their clock pins are taken off the net; after it, each SRAM gets a buffer of the leaf master
# on the input net of the nearest leaf buffer, so that its clock pin sees the same number of stages and
# about the same delay as the registers there.

source [file join [file dirname [info script]] setup.tcl]

proc sram_instances { } {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]] } {
      lappend srams $inst
    }
  }
  if { [llength $srams] != 8 } {
    utl::error FLW 9400 "Expected 8 SRAMs, found [llength $srams]."
  }
  return $srams
}

proc sram_clock_detach { } {
  set ::sram_clock_nets {}
  foreach inst [sram_instances] {
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 9401 "[$inst getName]/A_CLK is not connected."
    }
    dict set ::sram_clock_nets [$inst getName] [$net getName]
    $iterm disconnect
  }
  utl::info FLW 9402 "Took [dict size $::sram_clock_nets] SRAM clock pins off the clock net before the tree."
}

# Output iterm of a single-output cell
proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A flip-flop's clock pin; a clock gate's (which has a GCLK output) is not one
proc is_flop_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" \
    && [$master findMTerm GCLK] eq "NULL" }]
}

# Clock buffers of the tree whose output net reaches a flip-flop's clock pin directly
proc leaf_buffers { } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set out [clock_output $inst]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if { [is_flop_clock $iterm] } {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

proc inst_center_xy { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc sram_clock_attach { } {
  if { ![info exists ::sram_clock_nets] } {
    utl::error FLW 9403 "SRAM clock pins were not taken off before the tree."
  }
  set block [ord::get_db_block]
  set leaves [leaf_buffers]
  if { [llength $leaves] == 0 } {
    utl::error FLW 9404 "No leaf clock buffers found."
  }
  set halo [dbu $::floorplan(halo)]
  foreach inst [sram_instances] {
    set name [$inst getName]
    set root [dict get $::sram_clock_nets $name]
    set iterm [$inst findITerm A_CLK]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if { !$ok } {
      utl::error FLW 9405 "$name/A_CLK has no shape."
    }
    # Nearest leaf buffer of this clock whose input net can take one more load
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set in_net [[clock_input $leaf] getNet]
      if { $in_net eq "NULL" || [$in_net getITermCount] > 8 } {
        continue
      }
      if { ![string match "*${root}*" [$in_net getName]] } {
        continue
      }
      lassign [inst_center_xy $leaf] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 9406 "No leaf clock buffer found for $name."
    }
    set parent [[clock_input $best] getNet]
    set master [$best getMaster]
    set buffer_name "sram_clkbuf_[string map {/ _ . _} $name]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net [odb::dbNet_create $block "sram_clknet_[string map {/ _ . _} $name]"]
    $net setSigType CLOCK
    [clock_input $buffer] connect $parent
    [clock_output $buffer] connect $net
    $iterm connect $net
    # Just outside the halo, in front of the clock pin
    set box [$inst getBBox]
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set y [expr { [$box yMin] - $halo - [$master getHeight] - [dbu 2.0] }]
    } else {
      set y [expr { [$box yMax] + $halo + [dbu 2.0] }]
    }
    $buffer setLocation [expr { $pin_x - [$master getWidth] / 2 }] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 9407 "$name/A_CLK on $buffer_name ([$master getName]) from net [$parent getName],\
      beside leaf [$best getName] [format %.1f [um $best_distance]] um away."
  }
}
