# Block pins: lanes and result stream south, control, clocks, resets and test north

source [file join [file dirname [info script]] setup.tcl]

lassign [core_box_um] core_x0 core_y0 core_x1 core_y1

# Spread pins evenly from x_start to x_end, in the given order
proc place_edge_pins { pins edge x_start x_end } {
  lassign [die_box_um] die_x0 die_y0 die_x1 die_y1
  set y [expr { $edge eq "south" ? $die_y0 : $die_y1 }]
  set count [llength $pins]
  set step [expr { $count > 1 ? ($x_end - $x_start) / ($count - 1) : 0.0 }]
  for {set i 0} {$i < $count} {incr i} {
    set x [snap [expr { $x_start + $i * $step }] 0.0 0.48]
    place_pin -pin_name [lindex $pins $i] -layer Metal2 -location [list $x $y] \
      -pin_size {0.2 1.0} -force_to_die_boundary
  }
}

# South edge in the hub's order, lane pins over the west two thirds
set lane_pins [lane_pin_order]
set west_third_end [expr { $core_x0 + 2.0 * ($core_x1 - $core_x0) / 3.0 }]
place_edge_pins [lrange $lane_pins 0 1] south [expr { $core_x0 + 20.0 }] [expr { $core_x0 + 30.0 }]
place_edge_pins [lrange $lane_pins 2 end] south [expr { $core_x0 + 50.0 }] [expr { $west_third_end - 20.0 }]

# Result stream over the east third
place_edge_pins [result_pins] south [expr { $west_third_end + 20.0 }] \
  [expr { $core_x1 - $::floorplan(pin_margin) }]

# North edge: pins stay clear of the weight row on the north edge
set plan [plan_macros]
lassign [gap_edges_um] gap_west gap_east
set weight_west [lindex [dict get $plan u_weight0] 0]
set weight_east [expr { [lindex [dict get $plan u_weight1] 0] + [lindex [master_size_um [find_sram u_weight1]] 0] }]

# Test pins west of the weight row
place_edge_pins [test_pins] north [expr { $core_x0 + $::floorplan(pin_margin) }] \
  [expr { $weight_west - $::floorplan(halo) }]

# Core clock and resets in the channel, so the core clock tree enters between the weight macros
set center [expr { ($gap_west + $gap_east) / 2.0 }]
place_edge_pins {lane0_rst_n core_rst_n core_clk lane1_rst_n} north \
  [expr { $center - 15.0 }] [expr { $center + 15.0 }]

# Control port above the east column
set column_west [expr { max($weight_east + $::floorplan(halo), $core_x1 - $::floorplan(east_column)) }]
place_edge_pins [control_pins] north [expr { $column_west + $::floorplan(pin_margin) }] \
  [expr { $core_x1 - $::floorplan(pin_margin) }]
