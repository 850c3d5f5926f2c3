set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# LEVEL SETTINGS
# Clock domains are listed in the order in which their shift clocks rise within a shift cycle.
switch [$block getName] {
  lookup_partition {
    set chains {0 1 2 3}
    set pin_side north
    set domains {clk}
  }
  cachalot_eir {
    set chains {32 33}
    set pin_side west
    set domains {u_clock_mux_reg u_clock_mux_0 u_clock_mux_1 u_clock_mux_2 u_clock_mux_3}
  }
  default {
    utl::error FLW 930 "no scan settings for [$block getName]"
  }
}
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
} else {
  set report_file $::env(REPORTS_DIR)/scan_stitch.rpt
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The root is a clock multiplexer or a port. Buffers, inverters and clock gates on the way are passed through.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^(u_clock_mux_[^/]+)/} [$inst getName] -> multiplexer]} {
      return $multiplexer
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return NULL
}

# Orders units in passes across the heading, each pass a bin wide, alternating in direction.
proc sweep {units heading bin} {
  lassign [dict get {east {1 1} west {1 -1} north {2 1} south {2 -1}} $heading] along sign
  set across [expr {3 - $along}]
  set keyed {}
  foreach unit [lsort -integer -index $across $units] {
    lappend keyed [list [expr {$sign * [lindex $unit $along] / $bin}] {*}$unit]
  }
  set ordered {}
  set pass {}
  set pass_bin ""
  set reverse 0
  foreach item [lsort -integer -index 0 $keyed] {
    if {[lindex $item 0] ne $pass_bin && $pass ne ""} {
      lappend ordered {*}[expr {$reverse ? [lreverse $pass] : $pass}]
      set reverse [expr {!$reverse}]
      set pass {}
    }
    set pass_bin [lindex $item 0]
    lappend pass [lrange $item 1 end]
  }
  lappend ordered {*}[expr {$reverse ? [lreverse $pass] : $pass}]
  return $ordered
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domain_of {}
foreach flop $flops {
  set root [clock_root $flop]
  if {$root ni $domains} {
    utl::error FLW 931 "[$flop getName] is clocked from $root, which is no shift clock of [$block getName]"
  }
  dict set domain_of $flop $root
}

# SYNCHRONIZER PAIRS
# A first stage is stitched straight into its own second stage, so that its output reaches no other flop and
# no port, and a chain never starts or ends on it.
set second_of {}
foreach flop $flops {
  set name [$flop getName]
  if {[string match *first_stage* $name]} {
    set second [$block findInst [string map {first_stage q} $name]]
    if {$second eq "NULL" || [dict get $domain_of $second] ne [dict get $domain_of $flop]} {
      utl::error FLW 932 "$name has no second stage in its clock domain"
    }
    dict set second_of $flop $second
  }
}
set units_of {}
foreach flop $flops {
  if {$flop in [dict values $second_of]} {
    continue
  }
  lassign [$flop getLocation] x y
  set unit [list $flop]
  if {[dict exists $second_of $flop]} {
    lappend unit [dict get $second_of $flop]
  }
  dict lappend units_of [dict get $domain_of $flop] [list $unit $x $y]
}

# CHAIN ORDER
# Every chain runs out from the pin side through the domains in shift order and back in reverse order, so it
# begins and ends next to its pins and crosses between domains only where their shift clocks are one step apart.
# Each domain is cut across the heading into two parts a chain, the outward part first.
if {$pin_side eq "north"} {
  set cut_axis 1
  set cut_order -increasing
  set outward south
  set inward north
} else {
  set cut_axis 2
  set cut_order -decreasing
  set outward east
  set inward west
}
set bin [expr {3 * $micron / 2}]
set chain_count [llength $chains]
set outward_parts {}
set inward_parts {}
set domain_index 0
foreach domain $domains {
  if {![dict exists $units_of $domain]} {
    continue
  }
  set units [lsort -integer $cut_order -index $cut_axis [dict get $units_of $domain]]
  set total [llength $units]
  set start 0
  for {set c 0} {$c < $chain_count} {incr c} {
    # the remainder goes to a different chain in each domain
    set share [expr {$total / $chain_count + (($c - $domain_index) % $chain_count < $total % $chain_count)}]
    set part [lrange $units $start [expr {$start + $share - 1}]]
    set half [expr {($share + 1) / 2}]
    dict lappend outward_parts $c [sweep [lrange $part 0 [expr {$half - 1}]] $outward $bin]
    dict lappend inward_parts $c [sweep [lrange $part $half end] $inward $bin]
    incr start $share
  }
  incr domain_index
}

set orders {}
for {set c 0} {$c < $chain_count} {incr c} {
  set units {}
  foreach part [dict get $outward_parts $c] {
    lappend units {*}$part
  }
  foreach part [lreverse [dict get $inward_parts $c]] {
    lappend units {*}$part
  }
  # a synchronizer pair never opens a chain
  if {[llength [lindex $units 0 0]] > 1} {
    set units [lreplace $units 0 1 [lindex $units 1] [lindex $units 0]]
  }
  set order {}
  foreach unit $units {
    lappend order {*}[lindex $unit 0]
  }
  dict set orders $c $order
}

# STITCHING
# SDFHx1 has only QN, so every flop inverts and a chain of odd length delivers scan_in inverted at scan_out.
# Where the chain passes to another shift clock, a DLLx1 on the launching flop's clock is inserted. It is
# transparent while that clock is low, so it keeps the old value for half a period after the launching edge.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set summary {}
set lockup_lines {}
foreach c [dict keys $orders] {
  set chain [lindex $chains $c]
  set order [dict get $orders $c]
  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $net
  }
  set previous NULL
  set lockups 0
  set wire 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$lockup findITerm Q] connect $net
      lassign [$previous getLocation] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      # a fenced flop keeps its latch inside its own region
      if {[$previous getGroup] ne "NULL"} {
        [$previous getGroup] addInst $lockup
      }
      lappend lockup_lines [format "%-20s chain %d  %s -> %s  at %.2f %.2f um" [$lockup getName] $chain \
        [dict get $domain_of $previous] [dict get $domain_of $flop] [expr {double($x) / $micron}] \
        [expr {double($y) / $micron}]]
      incr lockups
    }
    $scan_input connect $net
    if {$previous ne "NULL"} {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$flop getId]_qn]
      $output connect $net
    }
    set previous $flop
  }

  # the RTL ties scan_out low until the chain takes it over
  set port [$block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  $port disconnect
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
  $port connect $net

  set length [llength $order]
  if {[dict get $domain_of [lindex $order 0]] ne [dict get $domain_of [lindex $order end]]} {
    utl::error FLW 934 "chain $chain ends on another shift clock than it starts on"
  }
  lappend summary [list $chain $length [expr {$length % 2 ? "inverted" : "true"}] $lockups \
    [dict get $domain_of [lindex $order 0]] [expr {$wire / $micron}] [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}

# TIE CELLS
# The swap tied every SI low. Tie cells left without a load are removed.
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
global_connect

# REPORT
set lengths [lmap line $summary {lindex $line 1}]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
set lines [list "design [$block getName]" [format "balance %.2f%%" $spread] \
  [format "%-6s %6s %-9s %7s  %-16s %7s  %s" chain length scan_out lockups clock wire_um "first flop / last flop"]]
foreach line $summary {
  lassign $line chain length polarity lockups clock wire first last
  lappend lines [format "%-6s %6d %-9s %7d  %-16s %7d  %s / %s" $chain $length $polarity $lockups $clock $wire $first \
    $last]
}
lappend lines "lockups [llength $lockup_lines]" {*}$lockup_lines
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
foreach line $lines {
  utl::info FLW 933 $line
}
