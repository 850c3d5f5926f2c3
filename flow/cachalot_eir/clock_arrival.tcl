source /opt/signoff/sdc.tcl

# Register clock pins below a net, through the tree's buffers.
proc ::tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      # the tree builder's dummy loads drive nothing
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Mean clock arrival of rising edges at the pins, in ps at the corner.
proc ::mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk $corner]} {
      set total [expr {$total + [dict get $times clk $corner]}]
      incr count
    }
  }
  return [expr {$count ? 1e12 * $total / $count : 0.0}]
}
