# Copy of a database with the scan inputs of two flops in one chain swapped, for the negative check

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Chain 5, flops 100 and 300 from its scan input
set chain 5
set positions {100 300}

set members {}
set current -1
set listing [open $::env(SCAN_CHAIN_LIST) r]
while { [gets $listing line] >= 0 } {
  if { [regexp {^([0-9]+) } $line -> index] } {
    set current $index
  } elseif { $current == $chain && [string trim $line] ne "" } {
    lappend members [string trim $line]
  }
}
close $listing

set pins {}
foreach position $positions {
  set name [lindex $members $position]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 9400 "Flop $name of chain $chain not found."
  }
  lappend pins [$inst findITerm SCD]
}

lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Swapped SCD of [[$first getInst] getName] and [[$second getInst] getName] in chain $chain"

write_db $::env(SCAN_BAD_DB)
