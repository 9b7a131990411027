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
