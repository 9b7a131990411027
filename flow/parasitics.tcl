# Parasitics and on-chip variation, read after the SDC in every stage

# Wire capacitance per corner as sign-off extracts it. The platform's per-layer values match the kit's
# extraction rules at nominal on average (run signoff-first: 620 pF estimated from the routed lengths
# against 619 pF extracted at nominal); sign-off takes max and min RC as the nominal capacitance times 1.12
# and 0.88 at the slow and fast corners. The platform's values are read from its file and set again for
# each corner with those factors, so that the flow repairs setup against the slow corner's wires.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
set rc_factors {slow 1.12 fast 0.88}
set rc_count 0
foreach line $rc_lines {
  if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c] } {
    dict for {corner factor} $rc_factors {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr { $c * $factor }] -corner $corner
    }
    incr rc_count
  } elseif { [regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c] } {
    dict for {corner factor} $rc_factors {
      set_wire_rc $kind -resistance $r -capacitance [expr { $c * $factor }] -corner $corner
    }
    incr rc_count
  }
}
if { $rc_count != 7 } {
  error "parasitics.tcl: read $rc_count layer and wire values from the platform's setRC.tcl, expected 7"
}

# Sign-off times with 5% OCV on cells and nets, so the flow repairs against the same derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
