read_db $::env(CUT_SOURCE)
set block [ord::get_db_block]
set chain $::env(CUT_CHAIN)

# WALK THE CHAIN
# The chain is followed from its scan_in port, flop by flop through QN to the next SI.
# Buffers and lockup latches on the way are passed through.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match DLL* $master] && $pin eq "D"} {
      set output Q
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      set output Y
    } else {
      continue
    }
    set flop [next_flop [[[$iterm getInst] findITerm $output] getNet]]
    if {$flop ne "NULL"} {
      return $flop
    }
  }
  return NULL
}
set net [[$block findBTerm scan_in\[$chain\]] getNet]
set length 0
set flops {}
while {[set flop [next_flop $net]] ne "NULL"} {
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

# CUT
# The victim's SI is left on a net of its own, undriven, as if one link of the chain had not been routed.
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block scan_cut]
puts "chain $chain: [llength $flops] flops, SI of [$victim getName] (flop [expr {[llength $flops] / 2 + 1}]) cut"
write_verilog $::env(CUT_NETLIST)
