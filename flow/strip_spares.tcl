# Deliberately bad input for the spare cell checks: every spare_* cell deleted, the chains closed around
# the spare flops so that only the spare checks see the loss

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if { [is_spare $net] } {
    $net setDoNotTouch 0
  }
}

set removed 0
foreach inst [$block getInsts] {
  if { ![is_spare $inst] } {
    continue
  }
  if { [is_scan_flop $inst] } {
    set scan_in [[$inst findITerm SCD] getNet]
    set scan_out [[$inst findITerm Q] getNet]
    if { $scan_in ne "NULL" && $scan_out ne "NULL" } {
      foreach iterm [$scan_out getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $scan_in
        }
      }
      foreach bterm [$scan_out getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
      }
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if { [is_spare $net] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "Removed $removed spare cells."
write_db $::env(RESULTS_DIR)/[file rootname $::env(CHECK_DB)]_no_spares.odb
