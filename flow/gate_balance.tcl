# Gated clock subtrees brought in line with the rest of the core clock tree, for the ECO stage
# (sourced by eco.tcl with the extracted parasitics loaded)
#
# The tree builder balances the subtrees behind the clock gates only coarsely against the ungated tree.
# On the routed freeze run the LMS slices' gated registers were clocked from 1.705 ns at the slow corner,
# and the latest core registers at 2.373 ns: a skew of 0.669 ns against the plan's 0.6. Each clock gate
# whose registers arrive early gets buffers in front of its clock input, one at a time with the arrivals
# measured again after each, until its earliest register is within 0.45 ns of the latest core register,
# or another buffer would take its latest register past that one.

set ::gate_skew_ns 0.45
set ::gate_buffer_cell sg13g2_buf_8

# How far a gate's latest register may end up past the latest core register. A subtree whose own spread is
# near gate_skew_ns cannot be brought within it without that: on run signoff-1.4b's ECO round 1, u_lms slice
# 1's 582 registers ran from 1.969 to 2.377 ns against a latest core register at 2.526 ns, one buffer would
# have taken its last register 1 ps past that, so it got none, and the own clock tables then measured a
# core skew of 0.631 ns against 0.6. The tree stage keeps 0; the ECO sets it (eco.tcl).
if { ![info exists ::gate_overshoot_ns] } {
  set ::gate_overshoot_ns 0.0
}
set ::gate_register_root clkbuf_0_core_clk_regs

# Latest rising clock arrival at a pin at the slow corner, in ns ("" when the pin has none)
proc gate_arrival { pin } {
  set arrival ""
  foreach vertex [sta::Pin_vertices $pin] {
    if { $vertex eq "NULL" } {
      continue
    }
    set paths [sta::Vertex_path_iterator $vertex rise max]
    while { [sta::VertexPathIterator_has_next $paths] } {
      set path [sta::VertexPathIterator_next $paths]
      if { ![regexp {^[0-9]+ slow \^max core_clk \^ \(clock prop\)} [sta::Path_tag $path]] } {
        continue
      }
      set time [expr { [sta::Path_arrival $path] * 1e9 }]
      if { $arrival eq "" || $time > $arrival } {
        set arrival $time
      }
    }
    sta::VertexPathIterator_finish $paths
  }
  return $arrival
}

# Flop clock pins behind a pin, through buffers and inverters
proc gate_sinks { pin } {
  set sinks {}
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set lib [sta::Instance_liberty_cell $cell]
    if { $lib ne "NULL" && ([sta::LibertyCell_is_buffer $lib] || [sta::LibertyCell_is_inverter $lib]) } {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks {*}[gate_sinks $out]
      }
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc gate_range { pins } {
  # Arrivals are read from the timing graph, so bring it up to date first
  utl::redirectStringBegin
  report_worst_slack -max
  utl::redirectStringEnd
  set values {}
  foreach pin $pins {
    set arrival [gate_arrival $pin]
    if { $arrival ne "" } {
      lappend values $arrival
    }
  }
  if { [llength $values] == 0 } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc gate_balance { } {
  # Core clock gates: cells with a GCLK output on the core clock
  set gates {}
  foreach cell [get_cells -hierarchical *] {
    set gclk [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]
    if { [llength $gclk] == 1 } {
      lappend gates $cell
    }
  }
  # Latest core register: every flop clock pin on core_clk, from an up-to-date timing graph
  utl::redirectStringBegin
  report_worst_slack -max
  utl::redirectStringEnd
  set latest 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [gate_arrival $pin]
    if { $arrival ne "" && $arrival > $latest } {
      set latest $arrival
    }
  }
  utl::info FLW 9700 [format "Core clock: latest register at %.3f ns, %d clock gates." $latest [llength $gates]]
  set added 0
  set buffer [lindex [get_lib_cells */$::gate_buffer_cell] 0]
  # The register tree's root buffer is balanced like a gate, since its registers arrive early once the
  # tree builder's delay buffers are gone (clock_gates_lift.tcl)
  set points {}
  foreach gate $gates {
    lappend points [list $gate CLK GCLK]
  }
  set register_root [get_cells -quiet $::gate_register_root]
  if { [llength $register_root] == 1 } {
    lappend points [list $register_root A X]
  }
  foreach point $points {
    lassign $point gate input_pin output_pin
    set name [get_full_name $gate]
    set clk [get_pins -of_objects $gate -filter "lib_pin_name == $input_pin"]
    set sinks [gate_sinks [get_pins -of_objects $gate -filter "lib_pin_name == $output_pin"]]
    set range [gate_range $sinks]
    if { $range eq {} } {
      continue
    }
    lassign $range first last
    set before $range
    # A buffer is added only where the latest register stays before the latest core register (plus
    # gate_overshoot_ns), with the delay of the previous buffer (at first an allowance of 0.15 ns) as the
    # estimate of the next
    set step 0.15
    for {set round 0} {$round < 8} {incr round} {
      if { $first >= $latest - $::gate_skew_ns || $last + $step > $latest + $::gate_overshoot_ns } {
        break
      }
      set net [get_nets -of_objects $clk]
      set buffer_name "${::eco_tag}_gate_balance_[incr ::gate_balance_count]"
      insert_buffer -buffer_cell $buffer -net $net -load_pins $clk \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      incr added
      lassign [gate_range $sinks] new_first new_last
      set step [expr { max($new_first - $first, 0.01) }]
      set first $new_first
      set last $new_last
    }
    utl::info FLW 9701 [format "%s: %d registers from %.3f to %.3f ns, now %.3f to %.3f ns." \
      $name [llength $sinks] {*}$before $first $last]
  }
  utl::info FLW 9702 "Clock gate balancing added $added buffers."
}
set ::gate_balance_count 0
