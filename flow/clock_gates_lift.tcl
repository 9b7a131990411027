# Clock gates and the tree builder's delay buffers, after the tree (sourced by post_cts.tcl)
#
# The tree builder puts every clock gate on one tree of its own beside the register tree and balances the
# two with chains of delay buffers. With the 89 gates of 1.2 that tree needs three H-tree levels, the gates
# of the correlator array and of the LMS slices (600 to 2,600 registers, four or five levels below the
# gate) come out last, and the balancing delayed everything else to meet them: 3.39 ns of core insertion at
# the slow corner, against the 2.7 ns budget (run record clock-tree-1.2). The delay buffers on the core
# clock go, and the large gates take their clock from the root buffer's net, so their registers are no
# longer the latest. gate_balance.tcl then pads the gates whose registers now arrive early.

set ::clock_lift_registers 500

proc clock_gate_registers { inst } {
  set count 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] eq $inst || [$iterm isOutputSignal] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        } elseif { [$master isSequential] } {
          incr count
        }
      }
    }
    set nets $next
  }
  return $count
}

proc clock_gates_lift { } {
  set block [ord::get_db_block]

  # The resizer keeps its own parasitics, which the moves and resizing above left behind
  estimate_parasitics -placement

  # Delay buffers of the core clock
  set delays {}
  foreach inst [$block getInsts] {
    if { [string match delaybuf_*_core_clk* [$inst getName]] } {
      lappend delays [$inst getName]
    }
  }
  if { [llength $delays] > 0 } {
    remove_buffers {*}$delays
  }
  utl::info FLW 9430 "Core clock: removed [llength $delays] delay buffers of the tree builder."

  # Large gates onto the root buffer's net
  set root [$block findInst clkbuf_0_core_clk]
  if { $root eq "NULL" } {
    utl::error FLW 9431 "No root buffer clkbuf_0_core_clk in the core clock tree."
  }
  set root_net [[$root findITerm X] getNet]
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    set registers [clock_gate_registers $inst]
    if { $registers < $::clock_lift_registers } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $root_net
    utl::info FLW 9432 "[$inst getName] ($registers registers): clock from [$root_net getName], was [$old_net getName]."
  }
}
