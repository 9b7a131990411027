# Scan flops: every sg13g2_dfrbpq becomes an sg13g2_sdfrbpq of the same drive,
# with SCE on scan_en. SCD stays open until the chains are stitched after
# global placement. This runs before the power grid, since OpenROAD's own
# scan_replace crashes on IHP once the grid exists.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 9200 "Net scan_en not found."
}

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_dfrbpq_([0-9]+)$} $master_name -> drive] } {
    continue
  }
  set scan_master [$db findMaster sg13g2_sdfrbpq_$drive]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr replaced
}

set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(df|sdf|dl)} $master_name] && ![string match sg13g2_sdfrbpq_* $master_name] } {
    puts "Not a scan flop: [$inst getName] ($master_name)"
    incr plain
  }
}
puts "Scan replace: $replaced flops swapped, $plain flops or latches left without scan"
