# Power estimate of a placed or clock-tree database at the typical corner, with estimated wires
#
# Register and port activity comes from a sign-off activity file of the workload (POWER_ACTIVITY), matched
# by name, so it fits a new netlist only where register names are kept. Clock gate enables are new nets in
# that case: POWER_DUTY, the lockstep check's duty table, gives each gate's enable duty on the workload, with
# one change per enabled burst as its density. Everything else is propagated by the timer. The figure
# judges tree and gate changes before routing; sign-off's power check on the routed layout is the result.

foreach name {POWER_DB POWER_ACTIVITY} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL power estimate: $name is not set or not found"
    exit 1
  }
}

# Typical views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $::env(POWER_SRAM_VIEWS)/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)

# Functional mode, propagated clocks
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

# Workload activity by name
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  # Clock pins take what the tree and the gates give them
  if { [string match *.CLK $name] || [string match *.GCLK $name] } {
    continue
  }
  if { [info exists ::so::activity($name)] } {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [info exists ::so::activity($name)] } {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "activity: $annotated pins annotated by name"

# Gate enables, from the lockstep check's table (gate, clock, edges, enable_duty, ...)
if { [info exists ::env(POWER_DUTY)] && $::env(POWER_DUTY) ne "" } {
  set gate_cells {}
  foreach inst [get_cells -hierarchical *] {
    if { [string match sg13g2_*gcp_* [get_property $inst ref_name]] } {
      dict set gate_cells [string map {\\ {} / .} [get_full_name $inst]] $inst
    }
  }
  set duty_file [open $::env(POWER_DUTY)]
  set gates 0
  set columns {}
  foreach line [split [read $duty_file] "\n"] {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set fields [split $line "\t"]
    if { [lindex $fields 0] eq "gate" } {
      set columns $fields
      continue
    }
    if { [lsearch $columns enable_duty] < 0 } {
      puts "FAIL power estimate: $::env(POWER_DUTY) has no header with enable_duty"
      exit 1
    }
    set path [lindex $fields 0]
    set clock [lindex $fields [lsearch $columns clock]]
    set duty [lindex $fields [lsearch $columns enable_duty]]
    if { ![dict exists $gate_cells $path] } {
      puts "FAIL power estimate: no clock gate cell $path"
      exit 1
    }
    set pin [get_pins [get_full_name [dict get $gate_cells $path]]/GATE]
    # One enabled burst in sixteen cycles on average
    set period [get_property [get_clocks $clock] period]
    set density [expr { 2.0 * $duty / (16.0 * $period * 1e-9) }]
    sta::set_power_pin_activity $pin $density $duty
    incr gates
  }
  close $duty_file
  puts "activity: $gates gate enables from $::env(POWER_DUTY)"
}

report_power
