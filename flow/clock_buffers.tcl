# Last-level clock tree buffers beside their sinks, after the tree (sourced by post_cts.tcl)
#
# The tree builder computes each branch point of its H-tree from the sink region and moves a point that
# falls on a macro to the nearest free row. The SRAM rows (profile and weight memories, 650 to 916 um)
# cross most of the core, so branch points of the LMS band north of them land on the south side: a last-
# level buffer at 563 um then drove leaf buffers up to 1,281 um through a 0.25 pF net, and its registers
# were clocked 0.49 ns later than the rest of the tree. Each last-level buffer whose sinks' centre lies
# farther than clock_buffer_reach_um from it moves to that centre, unless the centre is on a macro; its
# input net then crosses the rows once, as a single wire, in place of a branching net. Detailed placement
# legalizes the moved buffers. On the tree step of the code gate change (estimated wires, slow corner) the
# 28 moves took the latest core register from 2.732 to 2.672 ns. Moving every tree buffer in the same way
# made it 2.960 ns, so repeaters and upper branch points stay where the tree builder put them.

set ::clock_buffer_reach_um 150.0

proc clock_buffer_on_macro { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

proc clock_buffers_to_sinks { } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr { $::clock_buffer_reach_um * $units }]
  set moved 0
  foreach inst [$block getInsts] {
    # Only the last level of each H-tree, which drives the leaf buffers (named *__f_* by the tree builder)
    if { ![regexp {^clkbuf_.*__f_} [$inst getName]] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [$iterm getNet]
      }
    }
    if { $output eq "" || $output eq "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] eq $inst } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    # A repeater (one sink) stays where the tree builder spaced it
    if { $count < 2 } {
      continue
    }
    set centre_x [expr { $sum_x / $count }]
    set centre_y [expr { $sum_y / $count }]
    lassign [$inst getLocation] x y
    set distance [expr { abs($centre_x - $x) + abs($centre_y - $y) }]
    if { $distance <= $reach || [clock_buffer_on_macro $centre_x $centre_y] } {
      continue
    }
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr moved
    utl::info FLW 9420 [format "%s: moved %.1f um to the centre of its %d sinks (%.1f, %.1f)." \
      [$inst getName] [expr { double($distance) / $units }] $count \
      [expr { double($centre_x) / $units }] [expr { double($centre_y) / $units }]]
  }
  utl::info FLW 9421 "$moved clock tree buffers moved to their sinks."
  if { $moved > 0 } {
    detailed_placement
  }
}

# The root buffer of each gated subtree beside its clock gate. A clock gate (sg13g2_slgcp_1) is a weak
# driver, and the tree builder places the root of the subtree behind it where the subtree's branch points
# fall, not where the gate stands; legalization can then move the gate as well. On run signoff-1.4 the gate
# of u_lane1's sample writes stood 167 um from its root buffer: the gate drove 0.105 pF at 0.664 ns of slew
# (0.541 ns of delay), and its 26 registers were the latest of the core clock (2.820 ns at the slow corner
# on the extraction of the routed base), so gate balancing delayed every other gate to meet them and the
# core insertion came out at 2.808 ns against 2.7. A root buffer farther than clock_root_reach_um from its
# gate moves beside it, so that the gate drives a short net and the strong root buffer drives the long
# one.

set ::clock_root_reach_um 20.0

proc clock_gate_roots_to_gates { } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr { $::clock_root_reach_um * $units }]
  set moved 0
  set gates 0
  foreach gate [$block getInsts] {
    if { ![string match sg13g2_slgcp_* [[$gate getMaster] getName]] } {
      continue
    }
    incr gates
    set net [[$gate findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $gate } {
        lappend loads [$iterm getInst]
      }
    }
    # A gate that drives its registers directly has no root buffer to move
    if { [llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]] } {
      continue
    }
    set root [lindex $loads 0]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [expr { abs($gate_x - $root_x) + abs($gate_y - $root_y) }]
    if { $distance <= $reach } {
      continue
    }
    # Right of the gate, in its row; detailed placement legalizes it
    set x [expr { $gate_x + [[$gate getMaster] getWidth] }]
    $root setLocation $x $gate_y
    $root setPlacementStatus PLACED
    incr moved
    utl::info FLW 9422 [format "%s: root buffer %s moved %.1f um to its gate (%.1f, %.1f)." \
      [$gate getName] [$root getName] [expr { double($distance) / $units }] \
      [expr { double($x) / $units }] [expr { double($gate_y) / $units }]]
  }
  utl::info FLW 9423 "$moved of $gates gated subtree roots moved beside their clock gates."
  if { $moved > 0 } {
    detailed_placement
  }
}
