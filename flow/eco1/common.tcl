# Procedures shared by the patch and the repair rounds of the first ECO

# Every 1.0 instance is locked in place; the placement status is put back after
proc eco1_lock_base { } {
  set ::eco1_base_status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    dict set ::eco1_base_status [$inst getName] $status
    if { $status eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}

# The same instances kept from the resizer, once the patch has rewired them
proc eco1_keep_base { } {
  set block [ord::get_db_block]
  dict for {name status} $::eco1_base_status {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      $inst setDoNotTouch 1
    }
  }
}

proc eco1_unlock_base { } {
  set block [ord::get_db_block]
  dict for {name status} $::eco1_base_status {
    set inst [$block findInst $name]
    if { $inst ne "NULL" && $status eq "PLACED" } {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# Connections and places of every signal net
proc eco1_net_keys { } {
  set keys [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend key [list port [$bterm getName]]
    }
    dict set keys [$net getName] [lsort $key]
  }
  return $keys
}

# Nets whose pins, cells or places changed lose their wires; returns their names
proc eco1_reroute_changed { before after } {
  set changed {}
  dict for {name key} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $key } {
      set net [[ord::get_db_block] findNet $name]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      lappend changed $name
    }
  }
  utl::info FLW 9620 "ECO1: [llength $changed] nets changed and are routed again."
  return $changed
}

# Detailed routing of the changed nets, then antenna repair in rounds
proc eco1_route { } {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1]
  log_cmd detailed_route {*}$route_args
  for {set round 0} {$round < 5 && [check_antennas] > 0} {incr round} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
  }
}

# Fillers are taken out before placement, and the gaps are filled again afterwards. A new filler that
# stands exactly where a 1.0 filler stood, of the same cell, takes back its name, so that only the fillers
# that gave way to new cells count as removed, and only those in their place as added (eco_lost_fill_*).
proc eco1_take_fillers { } {
  set ::eco1_fillers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      dict set ::eco1_fillers "[join [$inst getLocation] ,],[[$inst getMaster] getName]" [$inst getName]
    }
  }
  remove_fillers
}

proc eco1_restore_fillers { prefix } {
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  set restored 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match ${prefix}* [$inst getName]] } {
      continue
    }
    set key "[join [$inst getLocation] ,],[[$inst getMaster] getName]"
    if { [dict exists $::eco1_fillers $key] } {
      $inst rename [dict get $::eco1_fillers $key]
      dict unset ::eco1_fillers $key
      incr restored
    } else {
      incr added
    }
  }
  set ::eco1_removed_fillers [dict values $::eco1_fillers]
  utl::info FLW 9621 "ECO1: $restored fillers back under their names, $added new,\
    [llength $::eco1_removed_fillers] gave way to new cells."
}
