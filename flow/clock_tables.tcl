# Must fail: make clock-tables CLOCK_DB=build/flow/results/ihp-sg13g2/beam_searcher/base/3_place.odb (or CLOCK_LANE_SKEW_NS=0)

proc cannot_measure {message} {
  puts "CANNOT MEASURE: $message"
  puts "clock tables incomplete, failing"
  exit 2
}

proc budget {name default} {
  set variable CLOCK_[string toupper $name]_NS
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    return $::env($variable)
  }
  return $default
}

proc inst_pin {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] eq $port } {
      return $pin
    }
  }
  cannot_measure "no pin $port on [get_full_name $inst]"
}

# Clock arrival at a sink pin, rising edge at the pin from the rising clock edge, in ns
proc clock_arrival {pin corner clock min_max} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  if { $vertex eq "" || $vertex eq "NULL" } {
    cannot_measure "no timing vertex at [get_full_name $pin]"
  }
  set arrival ""
  set paths [sta::Vertex_path_iterator $vertex rise $min_max]
  while { [sta::VertexPathIterator_has_next $paths] } {
    set path [sta::VertexPathIterator_next $paths]
    if { ![regexp "^\[0-9\]+ $corner \\^$min_max $clock \\^ \\(clock prop\\)" [sta::Path_tag $path]] } {
      continue
    }
    set time [expr { [sta::Path_arrival $path] * 1e9 }]
    if { $arrival eq "" || ($min_max eq "max" && $time > $arrival) || ($min_max eq "min" && $time < $arrival) } {
      set arrival $time
    }
  }
  sta::VertexPathIterator_finish $paths
  if { $arrival eq "" } {
    cannot_measure "no $clock arrival ($min_max) at [get_full_name $pin] in corner $corner"
  }
  return $arrival
}

# Worst path from the lane pins to each capture D pin: endpoint name -> {arrival input_delay slack margin}
proc lane_paths {lane corner min_max} {
  set ends [find_timing_paths -from $::lane_ports($lane) -to $::capture_d($lane) -path_delay $min_max \
    -corner $corner -group_path_count 1000 -endpoint_path_count 1]
  set result [dict create]
  foreach path_end $ends {
    set path [sta::PathEnd_path $path_end]
    set start [sta::Path_start_path $path]
    dict set result [get_full_name [sta::PathEnd_pin $path_end]] [list \
      [expr { [sta::PathEnd_data_arrival_time $path_end] * 1e9 }] \
      [expr { [sta::Path_arrival $start] * 1e9 }] \
      [expr { [sta::PathEnd_slack $path_end] * 1e9 }] \
      [expr { [sta::PathEnd_margin $path_end] * 1e9 }]]
  }
  if { [dict size $result] != [llength $::capture_d($lane)] } {
    cannot_measure "$lane $min_max paths at $corner reach [dict size $result] of [llength $::capture_d($lane)] capture flops"
  }
  return $result
}

set passed 0
set failed 0
proc judge {item value relation limit {note ""}} {
  if { $relation eq "<=" } {
    set pass [expr { $value <= $limit }]
  } else {
    set pass [expr { $value >= $limit }]
  }
  if { $pass } {
    incr ::passed
    set result PASS
  } else {
    incr ::failed
    set result FAIL
  }
  puts [format "  %-30s %9.3f  %s %7.3f   %s  %s" $item $value $relation $limit $result $note]
}

# Libraries
set corners {slow fast}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(CLOCK_SRAM_VIEWS)
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corner_libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $srams {
  lappend corner_libs(slow) $sram_views/${sram}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $sram_views/${sram}_fast_1p32V_m55C.lib
}
set corner_text(slow) "1.08 V 125 C, standard cells and SRAMs"
set corner_text(fast) "1.32 V, standard cells at -40 C, SRAMs at -55 C (the kit has no -40 C SRAM view)"

define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    if { ![file readable $lib] } {
      cannot_measure "Liberty $lib of corner $corner is missing (the flow writes the SRAM views)"
    }
    read_liberty -corner $corner $lib
  }
}
if { [llength [get_libs *]] != [llength $corner_libs(slow)] + [llength $corner_libs(fast)] } {
  cannot_measure "[llength [get_libs *]] Liberty libraries loaded, expected [expr {[llength $corner_libs(slow)] + [llength $corner_libs(fast)]}]"
}

# Design and constraints
if { ![file readable $::env(CLOCK_DB)] } {
  cannot_measure "database $::env(CLOCK_DB) is missing"
}
read_db $::env(CLOCK_DB)

# A clock port that reaches anything but buffers has no tree yet. Antenna diodes that the router put on
# the port net are no sinks.
foreach port {core_clk lane0_clk lane1_clk} {
  set direct {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    set cell [sta::Instance_liberty_cell [get_cells -of_objects $pin]]
    if { $cell ne "NULL" && [get_name $cell] eq "sg13g2_antennanp" } {
      continue
    }
    if { $cell eq "NULL" || ![sta::LibertyCell_is_buffer $cell] } {
      lappend direct [get_full_name $pin]
    }
  }
  if { $direct ne {} } {
    cannot_measure "no clock tree in $::env(CLOCK_DB): port $port drives [llength $direct] non-buffer pins directly\
      ([lrange $direct 0 2] ...). Run the tables on a database after clock tree synthesis."
  }
}

# The four clocks are asynchronous, so every path search warns that they share no period
suppress_message STA 1010

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
set spef_slow [expr { [info exists ::env(CLOCK_SPEF_SLOW)] ? $::env(CLOCK_SPEF_SLOW) : "" }]
set spef_fast [expr { [info exists ::env(CLOCK_SPEF_FAST)] ? $::env(CLOCK_SPEF_FAST) : "" }]
if { $spef_slow ne "" && $spef_fast ne "" } {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set estimated 0
  set parasitics "extracted ($spef_slow, $spef_fast)"
} elseif { $spef_slow ne "" || $spef_fast ne "" } {
  cannot_measure "give both CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST, or neither"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set estimated 1
  set parasitics "ESTIMATED from placement (estimate_parasitics -placement), so these are NOT the sign-off tables"
}

puts "Clock tables of [file tail $::env(CLOCK_DB)]"
puts "Parasitics: $parasitics"
foreach corner $corners {
  puts "Corner $corner: $corner_text($corner)"
}

# Capture flops, found from the pins forward
foreach lane {lane0 lane1} {
  set lane_ports($lane) [get_ports "${lane}_sample* ${lane}_stream* ${lane}_valid ${lane}_slot_start"]
  set capture_d($lane) {}
  foreach port $lane_ports($lane) {
    set found {}
    foreach path_end [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1] {
      set end_pin [sta::PathEnd_pin $path_end]
      if { [get_property $end_pin lib_pin_name] ne "D" || ![get_property [inst_pin [get_cells -of_objects $end_pin] CLK] is_register_clock] } {
        continue
      }
      set through_buffers 1
      foreach pin [lrange [sta::Path_pins [sta::PathEnd_path $path_end]] 1 end-1] {
        set cell [sta::Instance_liberty_cell [get_cells -of_objects $pin]]
        if { ![sta::LibertyCell_is_buffer $cell] } {
          set through_buffers 0
        }
      }
      if { $through_buffers } {
        lappend found $end_pin
      }
    }
    if { [llength $found] != 1 } {
      cannot_measure "port [get_full_name $port] reaches [llength $found] flops through buffers only, expected one"
    }
    set flop [get_full_name [get_cells -of_objects [lindex $found 0]]]
    if { ![string match "u_${lane}/capture_*" $flop] } {
      cannot_measure "port [get_full_name $port] is captured by $flop, not by a u_${lane}/capture_* flop"
    }
    lappend capture_d($lane) [lindex $found 0]
  }
  set named [llength [get_cells -hier u_${lane}/capture_*]]
  if { [llength $capture_d($lane)] != 21 || $named != 21 } {
    cannot_measure "$lane has [llength $capture_d($lane)] capture flops at its pins and $named named u_${lane}/capture_*, expected 21"
  }
}

# Core clock sinks: registers and SRAM clock pins
set core_sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
set macros [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"]
if { [llength $macros] == 0 } {
  cannot_measure "no SRAM macros in the netlist"
}
set macro_clocks {}
foreach macro $macros {
  lappend macro_clocks [inst_pin $macro A_CLK]
}
set sinks [dict create]
foreach pin [concat $core_sinks $macro_clocks] {
  dict set sinks [get_full_name $pin] $pin
}

# Hub window from the derated graph with uncertainty
foreach corner $corners {
  foreach lane {lane0 lane1} {
    set latest ""
    foreach {pin values} [lane_paths $lane $corner max] {
      lassign $values arrival input slack
      set edge [expr { $input + $slack }]
      if { $latest eq "" || $edge < $latest } {
        set latest $edge
        set latest_pin $pin
      }
      set graph_setup($corner,$pin) [list $slack $input]
    }
    set earliest ""
    foreach {pin values} [lane_paths $lane $corner min] {
      lassign $values arrival input slack
      set edge [expr { $input - $slack }]
      if { $earliest eq "" || $edge > $earliest } {
        set earliest $edge
        set earliest_pin $pin
      }
      set graph_hold($corner,$pin) [list $slack $input]
    }
    set window($corner,$lane) [list $latest $latest_pin $earliest $earliest_pin]
  }
  dict for {name pin} $sinks {
    set derated($corner,$name) [clock_arrival $pin $corner core_clk max]
  }
}

# Delays without derates for the tables
unset_timing_derate
sta::find_timing 1

set period [get_property [get_clocks lane0_clk] period]
set setup_limit [budget setup_window 4.29]
set hold_limit [budget hold_window -0.65]

foreach corner $corners {
  puts "\n=== Corner $corner ($corner_text($corner))"

  foreach lane {lane0 lane1} {
    set late [lane_paths $lane $corner max]
    set early [lane_paths $lane $corner min]
    puts "\n$lane capture flops, clock ${lane}_clk (ns, no derate; D from the pin, L from the clock pin)"
    puts [format "  %-44s %6s %6s %6s %6s %6s %6s %7s %7s" flop L D_max D_min setup hold D-L "setup" "hold"]
    puts [format "  %-44s %6s %6s %6s %6s %6s %6s %7s %7s" "" "" "" "" "" "" "" "term" "term"]
    set insertions {}
    set offsets {}
    set setup_worst ""
    set hold_worst ""
    foreach d_pin $capture_d($lane) {
      set name [get_full_name $d_pin]
      set clock_pin [inst_pin [get_cells -of_objects $d_pin] CLK]
      set late_clock [clock_arrival $clock_pin $corner ${lane}_clk max]
      set early_clock [clock_arrival $clock_pin $corner ${lane}_clk min]
      lassign [dict get $late $name] arrival input slack setup
      set data_max [expr { $arrival - $input }]
      lassign [dict get $early $name] arrival input slack hold
      set data_min [expr { $arrival - $input }]

      # Setup pairs the latest data with the earliest clock, hold the reverse
      set setup_term [expr { 1.05 * $data_max - 0.95 * $early_clock + $setup }]
      set hold_term [expr { 0.95 * $data_min - 1.05 * $late_clock - $hold }]
      lappend insertions $late_clock $early_clock
      lappend offsets [expr { $data_max - $early_clock }] [expr { $data_min - $late_clock }]
      if { $setup_worst eq "" || $setup_term > $setup_worst } {
        set setup_worst $setup_term
        set setup_bit $name
      }
      if { $hold_worst eq "" || $hold_term < $hold_worst } {
        set hold_worst $hold_term
        set hold_bit $name
      }

      # The derated graph must give the same slack as the formulas with the SDC's uncertainty
      lassign $graph_setup($corner,$name) graph_slack input
      set expected [expr { $period - 0.2442 - $input - $setup_term }]
      if { abs($expected - $graph_slack) > 0.02 } {
        cannot_measure "$name at $corner: setup slack [format %.3f $graph_slack] in the graph, [format %.3f $expected] from the formula"
      }
      lassign $graph_hold($corner,$name) graph_slack input
      set expected [expr { $input + $hold_term - 0.05 }]
      if { abs($expected - $graph_slack) > 0.02 } {
        cannot_measure "$name at $corner: hold slack [format %.3f $graph_slack] in the graph, [format %.3f $expected] from the formula"
      }

      puts [format "  %-44s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %7.3f %7.3f" $name \
        $late_clock $data_max $data_min $setup $hold [expr { $data_max - $early_clock }] $setup_term $hold_term]
    }
    set insertions [lsort -real $insertions]
    set offsets [lsort -real $offsets]
    puts ""
    judge "$lane capture skew" [expr { [lindex $insertions end] - [lindex $insertions 0] }] <= [budget lane_skew 0.5]
    judge "$lane insertion delay" [lindex $insertions end] <= [budget lane_insertion 2.7]
    judge "$lane D-L spread" [expr { [lindex $offsets end] - [lindex $offsets 0] }] <= [budget lane_spread 0.6]
    judge "$lane 1.05D-0.95L+setup" $setup_worst <= $setup_limit "worst $setup_bit"
    judge "$lane 0.95D-1.05L-hold" $hold_worst >= $hold_limit "worst $hold_bit"

    lassign $window($corner,$lane) latest latest_pin earliest earliest_pin
    puts [format "  %s window at the pins (derated, with uncertainty): data may arrive from %.3f to %.3f ns after the ${lane}_clk edge at its pin (%.3f ns open)" \
      $lane $earliest $latest [expr { $latest - $earliest }]]
    puts "    latest set by $latest_pin, earliest by $earliest_pin"
  }

  # Core clock
  set arrivals {}
  dict for {name pin} $sinks {
    lappend arrivals [list $name [clock_arrival $pin $corner core_clk max]]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0 1]
  set latest [lindex $arrivals end 1]
  puts "\ncore_clk, [llength $arrivals] sinks ([llength $macro_clocks] SRAM A_CLK), latest arrival in ns without derate (with the 5% late derate)"
  judge "core_clk insertion delay" $latest <= [budget core_insertion 2.7]
  judge "core_clk skew" [expr { $latest - $earliest }] <= [budget core_skew 0.6]
  puts "  earliest sinks"
  foreach sink [lrange $arrivals 0 4] {
    lassign $sink name arrival
    puts [format "    %7.3f (%6.3f)  %s" $arrival $derated($corner,$name) $name]
  }
  puts "  latest sinks"
  foreach sink [lreverse [lrange $arrivals end-4 end]] {
    lassign $sink name arrival
    puts [format "    %7.3f (%6.3f)  %s" $arrival $derated($corner,$name) $name]
  }
  puts "  SRAM clock pins"
  foreach pin $macro_clocks {
    set name [get_full_name $pin]
    puts [format "    %7.3f (%6.3f)  %s" [clock_arrival $pin $corner core_clk max] $derated($corner,$name) $name]
  }
}

puts "\n$passed passed, $failed failed"
if { $estimated } {
  puts "Parasitics were estimated from placement: not the sign-off tables"
}
exit [expr { $failed > 0 }]
