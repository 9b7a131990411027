# Setup timing per clock at the slow corner, with the SDC as written and 5% OCV

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set corner slow
puts [format "%-12s %10s %12s %10s" clock "WNS ns" "TNS ns" endpoints]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  utl::redirectStringBegin
  report_checks -path_delay max -path_group $clock -corner $corner -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -digits 3
  set table [utl::redirectStringEnd]
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach line [split $table "\n"] {
    if { [regexp {\s(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> slack] } {
      set wns [expr { min($wns, $slack) }]
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  puts [format "%-12s %10.3f %12.3f %10d" $clock $wns $tns $failing]
}

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts "\nWorst path of $clock"
  report_checks -path_delay max -path_group $clock -corner $corner -fields {fanout slew cap} -digits 3
}
