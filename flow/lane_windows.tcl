# Lane setup and hold windows at the pins, one corner per session
# Must fail: make lane-windows-fails (a hub launch of 8 ns, and a missing SPEF)

proc cannot_measure {message} {
  puts "CANNOT MEASURE: $message"
  puts "lane windows incomplete, failing"
  exit 2
}

proc setting {name default} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    cannot_measure "$name is not set"
  }
  return $default
}

proc ns {seconds} {
  expr { $seconds * 1e9 }
}

# Clock arrival at a pin, rising edge of the lane clock, earliest or latest, in ns
proc clock_arrival {pin clock min_max} {
  set vertex [lindex [$pin vertices] 0]
  if { $vertex eq "" || $vertex eq "NULL" } {
    cannot_measure "no timing vertex at [get_full_name $pin]"
  }
  set arrival ""
  set paths [$vertex path_iterator rise $min_max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp "^\\S+ \\S+ \\^$min_max $clock \\^ \\(clock prop\\)" [$path tag]] } {
      continue
    }
    set time [ns [$path arrival]]
    if { $arrival eq "" || ($min_max eq "max" && $time > $arrival) || ($min_max eq "min" && $time < $arrival) } {
      set arrival $time
    }
  }
  $paths finish
  if { $arrival eq "" } {
    cannot_measure "no propagated $clock arrival ($min_max) at [get_full_name $pin]"
  }
  return $arrival
}

# Worst checked path from a lane pin to its capture flop: data arrival, check margin and slack in ns.
# The values are read at once, because the next search frees the path ends.
proc lane_path {port d_pin min_max role} {
  set ends [find_timing_paths -from $port -to $d_pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] != 1 } {
    cannot_measure "[llength $ends] $min_max paths from [get_full_name $port] to [get_full_name $d_pin]"
  }
  set path_end [lindex $ends 0]
  if { [$path_end is_unconstrained] || [$path_end check_role] ne $role } {
    cannot_measure "the $min_max path from [get_full_name $port] is not a $role check"
  }
  foreach pin [concat [[$path_end path] pins] [[$path_end target_clk_path] pins]] {
    if { [dict exists $::unannotated [get_full_name $pin]] } {
      cannot_measure "[get_full_name $pin] on the $role path of [get_full_name $port] drives a net without parasitics"
    }
  }
  return [list [ns [$path_end data_arrival_time]] [ns [$path_end margin]] [ns [$path_end slack]]]
}

# Corner
set corner [setting LANE_CORNER ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set sram_views [setting LANE_SRAM_VIEWS ""]
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
switch $corner {
  slow {
    set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set sram_corner slow_1p08V_125C
    set corner_text "1.08 V 125 C, standard cells and SRAMs"
  }
  fast {
    set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    set sram_corner fast_1p32V_m55C
    set corner_text "1.32 V, standard cells at -40 C, SRAMs at -55 C (the kit has no -40 C SRAM view)"
  }
  default {
    cannot_measure "LANE_CORNER is '$corner', not slow or fast"
  }
}
foreach sram $srams {
  lappend libs $sram_views/${sram}_$sram_corner.lib
}

# Inputs
set database [setting LANE_DB ""]
set spef [setting LANE_SPEF ""]
set sdc [setting LANE_SDC constraints/func.sdc]
set out [setting LANE_OUT ""]
set launch_max [setting LANE_LAUNCH_MAX_NS 3.6]
set launch_min [setting LANE_LAUNCH_MIN_NS 0.7]
foreach file [concat $libs [list $database $spef $sdc]] {
  if { ![file readable $file] || [file size $file] == 0 } {
    cannot_measure "$file is missing or empty"
  }
}
file mkdir $out

# Libraries and layout
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $database

# The sign-off export removes the escaped slashes that the tree builder leaves in names under kept
# modules, and its SPEF uses the plain names. Rename alike, or those clock nets stay unannotated.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}

# A lane clock port that reaches anything but buffers has no tree yet
foreach port {lane0_clk lane1_clk} {
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    set cell [[get_cells -of_objects $pin] liberty_cell]
    if { $cell eq "NULL" || ![$cell is_buffer] } {
      cannot_measure "no clock tree in $database: $port drives [get_full_name $pin] directly"
    }
  }
}

# Parasitics and constraints, in the order of the sign-off timing session. The SPEF is read again after
# the constraints, so that no net keeps a delay model from before set_load.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

suppress_message STA 1010
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { [regexp -all {Found \d+} $annotation] != 2 } {
  cannot_measure "cannot read report_parasitic_annotation"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if { $name ne "" && ![string match "Found *" $name] } {
    dict set unannotated $name 1
  }
}

# Constraints as the timer holds them
set effective $out/effective_$corner.sdc
write_sdc -no_timestamp -digits 6 $effective
set text [read [set channel [open $effective]]]
close $channel
foreach lane {lane0 lane1} {
  foreach side {setup hold} {
    if { ![regexp "\nset_clock_uncertainty -$side (\\S+) ${lane}_clk\n" $text -> uncertainty($lane,$side)] } {
      cannot_measure "no $side uncertainty on ${lane}_clk in the constraints"
    }
  }
}
set derates {}
foreach line [split $text \n] {
  if { [string match "set_timing_derate *" $line] } {
    lappend derates [lrange $line 1 end]
  }
}
set input_delays [dict create]
foreach {all delay min_max port} [regexp -all -inline -line \
    {^set_input_delay (\S+) -clock \[get_clocks \{lane[01]_clk\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]$} $text] {
  dict set input_delays $port $min_max $delay
}

puts "Lane windows of [file tail $database], corner $corner ($corner_text)"
puts "Parasitics: extracted, $spef"
puts "Constraints: $sdc as the sign-off times it, propagated clocks, on-chip variation"
puts "  derates: [join $derates {; }] (in every arrival below)"
puts "  uncertainty: setup $uncertainty(lane0,setup) ns, hold $uncertainty(lane0,hold) ns on lane0_clk;\
  setup $uncertainty(lane1,setup) ns, hold $uncertainty(lane1,hold) ns on lane1_clk (in every requirement below)"
puts "Hub launch: $launch_min to $launch_max ns after the rising edge of the lane clock at its pin"
puts "Times count from that edge as the constraints place it, so D and L include the port's sg13g2_buf_4\
  driver model and its net."

# Capture flops, found from the pins forward
foreach lane {lane0 lane1} {
  set lane_ports($lane) [get_ports "${lane}_sample* ${lane}_stream* ${lane}_valid ${lane}_slot_start"]
  if { [llength $lane_ports($lane)] != 21 } {
    cannot_measure "$lane has [llength $lane_ports($lane)] data ports, expected 21"
  }
  foreach port $lane_ports($lane) {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1]
    set reached [lsort -unique [lmap path_end $ends { get_full_name [$path_end pin] }]]
    if { [llength $reached] != 1 || ![string match "u_${lane}/capture_*/D" [lindex $reached 0]] } {
      cannot_measure "$name reaches [join $reached {, }], expected one u_${lane}/capture_* flop"
    }
    set capture_pin($name) [[lindex $ends 0] pin]
    foreach min_max {min max} {
      if { ![dict exists $input_delays $name $min_max] } {
        cannot_measure "$name has no $min_max input delay on ${lane}_clk"
      }
    }
  }
}

# Per bit
set csv [open $out/lane_windows_$corner.csv w]
puts $csv "corner,lane,port,flop,data_late_ns,data_early_ns,clock_early_ns,clock_late_ns,setup_ns,hold_ns,setup_uncertainty_ns,hold_uncertainty_ns,setup_requirement_ns,hold_requirement_ns,setup_margin_ns,hold_margin_ns,sta_setup_slack_ns,sta_hold_slack_ns"
set failed 0
foreach lane {lane0 lane1} {
  set clock ${lane}_clk
  set period [get_property [get_clocks $clock] period]
  set clock_load [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  # One root buffer for the registers, and one more for the lane FIFO's clock gates since 1.2
  if { [llength $clock_load] < 1 || [llength $clock_load] > 2 } {
    cannot_measure "$clock drives [llength $clock_load] pins, expected one or two root buffers"
  }
  set pin_delay_early ""
  set pin_delay_late ""
  foreach load $clock_load {
    set early [clock_arrival $load $clock min]
    set late [clock_arrival $load $clock max]
    if { $pin_delay_early eq "" || $early < $pin_delay_early } {
      set pin_delay_early $early
    }
    if { $pin_delay_late eq "" || $late > $pin_delay_late } {
      set pin_delay_late $late
    }
  }
  sta::set_cmd_units -capacitance fF
  sta::redirect_string_begin
  report_net -digits 2 $clock
  if { ![regexp {Total capacitance: [\d.]+-([\d.]+)} [sta::redirect_string_end] -> load_high] } {
    cannot_measure "cannot read the load of $clock"
  }

  puts [format "\n%s, clock %s, period %.3f ns (ns, derated; D from the data pin, L from the clock pin)" $lane $clock $period]
  puts [format "  %-20s %6s %6s %6s %6s %6s %6s %7s %7s %7s %7s" port D_late D_early L_early L_late setup hold \
    "setup" "hold" "setup" "hold"]
  puts [format "  %-20s %6s %6s %6s %6s %6s %6s %7s %7s %7s %7s" "" "" "" "" "" "" "" "req" "req" margin margin]
  set setup_worst ""
  set hold_worst ""
  foreach port $lane_ports($lane) {
    set name [get_full_name $port]
    set d_pin $capture_pin($name)
    set flop [get_cells -of_objects $d_pin]
    set clock_pin {}
    foreach pin [get_pins -of_objects $flop] {
      if { [get_property $pin is_register_clock] } {
        lappend clock_pin $pin
      }
    }
    if { [llength $clock_pin] != 1 } {
      cannot_measure "[get_full_name $flop] has [llength $clock_pin] register clock pins"
    }

    lassign [lane_path $port $d_pin max setup] arrival setup setup_slack
    set input_max [dict get $input_delays $name max]
    set data_late [expr { $arrival - $input_max }]
    lassign [lane_path $port $d_pin min hold] arrival hold hold_slack
    set input_min [dict get $input_delays $name min]
    set data_early [expr { $arrival - $input_min }]
    set clock_early [clock_arrival $clock_pin $clock min]
    set clock_late [clock_arrival $clock_pin $clock max]

    # Setup pairs the latest data with the earliest clock, hold the reverse
    set setup_requirement [expr { $data_late + $setup + $uncertainty($lane,setup) - $clock_early }]
    set hold_requirement [expr { $clock_late + $hold + $uncertainty($lane,hold) - $data_early }]
    set setup_margin [expr { $period - $launch_max - $setup_requirement }]
    set hold_margin [expr { $launch_min - $hold_requirement }]

    # The timer's own slack on the same paths, with the constraints' input delays, must say the same
    set setup_apart [expr { ($period - $input_max - $setup_slack) - $setup_requirement }]
    set hold_apart [expr { ($input_min - $hold_slack) - $hold_requirement }]
    if { abs($setup_apart) > 0.003 || abs($hold_apart) > 0.003 } {
      cannot_measure [format "%s at %s: the requirements differ from the timer's slack by %.4f ns (setup) and %.4f ns (hold)" \
        $name $corner $setup_apart $hold_apart]
    }

    if { $setup_worst eq "" || $setup_requirement > [lindex $setup_worst 0] } {
      set setup_worst [list $setup_requirement $name $setup_margin]
    }
    if { $hold_worst eq "" || $hold_requirement > [lindex $hold_worst 0] } {
      set hold_worst [list $hold_requirement $name $hold_margin]
    }
    puts [format "  %-20s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %7.3f %7.3f %7.3f %7.3f" $name $data_late $data_early \
      $clock_early $clock_late $setup $hold $setup_requirement $hold_requirement $setup_margin $hold_margin]
    puts $csv [join [list $corner $lane $name [get_full_name $flop] \
      {*}[lmap value [list $data_late $data_early $clock_early $clock_late $setup $hold $uncertainty($lane,setup) \
        $uncertainty($lane,hold) $setup_requirement $hold_requirement $setup_margin $hold_margin $setup_slack $hold_slack] \
        { format %.4f $value }]] ,]
  }

  lassign $setup_worst setup_requirement setup_port setup_margin
  lassign $hold_worst hold_requirement hold_port hold_margin
  puts ""
  puts [format "  %s pin load %.1f fF, pin to root buffer %.3f to %.3f ns (driver model and net, inside L)" $clock \
    $load_high $pin_delay_early $pin_delay_late]
  puts [format "  %s setup time at the pins %.3f ns (%s), hold time %.3f ns (%s)" $lane $setup_requirement $setup_port \
    $hold_requirement $hold_port]
  puts [format "  %s data may change from %.3f to %.3f ns after the rising edge of %s at its pin" $lane $hold_requirement \
    [expr { $period - $setup_requirement }] $clock]
  set verdict [expr { $setup_margin >= 0 && $hold_margin >= 0 ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    incr failed
  }
  puts [format "%s %s %s: setup margin %.3f ns, hold margin %.3f ns against a launch of %s to %s ns" $verdict $lane $corner \
    $setup_margin $hold_margin $launch_min $launch_max]
}
close $csv

exit [expr { $failed > 0 }]
