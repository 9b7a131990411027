# Lane capture flops at their pins. Run after global placement, before the chains are stitched and
# before the resizer buffers the ports.
#
# Each lane input (sample, stream, valid, slot_start) goes straight to one capture flop. The global
# placer puts some of them far from their pins, so the 21 pin-to-flop delays of a lane spread by more than
# the lane budget allows. Each capture flop moves onto the lane strip, in the first rows above its pin;
# detailed placement then legalizes it there.

source [file join [file dirname [info script]] setup.tcl]

# The one instance whose input the net drives
proc lane_sink { pin net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] != 1 } {
    utl::error FLW 9301 "Lane pin $pin reaches [llength $sinks] inputs on [$net getName], expected one."
  }
  return [[lindex $sinks 0] getInst]
}

proc lane_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 9304 "[$inst getName] has no output."
}

proc place_lane_capture { } {
  set block [ord::get_db_block]
  lassign [core_box_um] core_x0 core_y0 core_x1 core_y1
  set moved 0
  foreach pin [lane_pin_order] {
    if { [string match *_clk $pin] } {
      continue
    }
    set bterm [$block findBTerm $pin]
    if { $bterm eq "NULL" } {
      utl::error FLW 9300 "Lane pin $pin not found."
    }
    # The port may drive an input buffer first; follow it to the flop
    set buffer ""
    set inst [lane_sink $pin [$bterm getNet]]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set buffer $inst
      set inst [lane_sink $pin [[lane_output $buffer] getNet]]
    }

    # Timing-driven placement can keep a repeater that it added while the flop was still far from its
    # pin. The flop goes to the pin, so the repeater is removed to keep the lane's bits alike.
    set repeaters {}
    while { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength $repeaters] < 8 } {
      lappend repeaters [$inst getName]
      set inst [lane_sink $pin [[lane_output $inst] getNet]]
    }
    if { [llength $repeaters] > 0 } {
      utl::info FLW 9305 "Lane pin $pin: removing repeaters $repeaters ahead of its flop."
      remove_buffers {*}$repeaters
    }
    if { ![[$inst getMaster] isSequential] } {
      utl::error FLW 9302 "Lane pin $pin drives [$inst getName], which is not a flop."
    }
    set pin_box [$bterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2 }]
    set y [expr { [dbu $core_y0] + [dbu 4.0] }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if { $buffer ne "" } {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr moved
  }
  utl::info FLW 9303 "Moved $moved lane capture flops onto the lane strip."
}

place_lane_capture
