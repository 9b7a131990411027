# Clock tree buffers sized for their load, after the tree (sourced by post_cts.tcl)
#
# The tree builder characterizes one buffer for the whole H-tree, so every branch buffer is a buf_16,
# whatever it drives. Walking from the leaves up, each branch buffer becomes the smallest buffer whose
# input capacitance times clock_effort covers its load (sink pins plus the net's half perimeter at the
# clock wire capacitance). Stages then keep about the same effort, so their delays stay close to the
# buf_16 stages they replace. Leaf buffers are left as the tree builder sized them, and so is the root.

set ::clock_effort 6.0
set ::clock_wire_ff_per_um 0.145
set ::clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc clock_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_pin_ff { master pin } {
  if { ![info exists ::clock_pin_cache($master/$pin)] } {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if { $lib_pin eq "" } {
      set ::clock_pin_cache($master/$pin) 0.0
    } else {
      set ::clock_pin_cache($master/$pin) [expr { [get_property $lib_pin capacitance] * 1e3 }]
    }
  }
  return $::clock_pin_cache($master/$pin)
}

proc clock_size_tree { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set input_ff {}
  foreach size $::clock_sizes {
    dict set input_ff $size [clock_pin_ff $size A]
  }

  # Branch buffers: tree cells that drive only other tree cells
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name] } {
      continue
    }
    if { [lsearch -exact $::clock_sizes [[$inst getMaster] getName]] < 0 } {
      continue
    }
    set net [clock_output_net $inst]
    if { $net eq "NULL" } {
      continue
    }
    # The root keeps its buffer
    set input_net [[$inst findITerm A] getNet]
    if { $input_net ne "NULL" && [llength [$input_net getBTerms]] > 0 } {
      continue
    }
    lappend branches $inst
  }

  # Deepest first, so that each load is known in its final size
  set depth {}
  foreach inst $branches {
    set level 0
    set driver $inst
    while { $level < 64 } {
      set input_net [[$driver findITerm A] getNet]
      if { $input_net eq "NULL" } {
        break
      }
      set next ""
      foreach iterm [$input_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set next [$iterm getInst]
        }
      }
      if { $next eq "" || ![string match clkbuf_* [$next getName]] } {
        break
      }
      set driver $next
      incr level
    }
    lappend depth [list $level $inst]
  }

  set resized 0
  foreach entry [lsort -integer -decreasing -index 0 $depth] {
    set inst [lindex $entry 1]
    set net [clock_output_net $inst]
    set load 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        set load [expr { $load + [clock_pin_ff [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] }]
      }
    }
    set box [$net getTermBBox]
    set half_perimeter [expr { ([$box dx] + [$box dy]) / double($units) }]
    set load [expr { $load + $half_perimeter * $::clock_wire_ff_per_um }]
    set chosen [lindex $::clock_sizes end]
    foreach size $::clock_sizes {
      if { [dict get $input_ff $size] * $::clock_effort >= $load } {
        set chosen $size
        break
      }
    }
    if { $chosen ne [[$inst getMaster] getName] } {
      $inst swapMaster [$db findMaster $chosen]
      incr resized
    }
  }
  utl::info FLW 9420 "Clock tree: $resized of [llength $branches] branch buffers resized for their load."
}
