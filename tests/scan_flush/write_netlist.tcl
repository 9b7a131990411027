# Verilog netlist of a database for the scan flush, logic cells only

read_db $::env(SCAN_DB)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {^sg13g2_(fill|decap|antennanp|tap|sighold)} $name] || [$master isFiller] || [$master isEndCap] } {
      lappend physical_only $name
    }
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
