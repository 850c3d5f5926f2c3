set failures 0

proc verdict {rule ok message} {
  global failures
  if {$ok} {
    puts "PASS $rule: $message"
  } else {
    puts "FAIL $rule: $message"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_ODB CHECK_SDC CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "inputs: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$corner ni {slow fast} || $mode ni {func shift}} {
  stop "inputs: corner $corner or mode $mode unknown (slow or fast, func or shift)"
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    stop "inputs: $file is missing"
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
puts "NOTE session: $design, $mode mode at the $corner corner, [file tail $::env(CHECK_ODB)]"

# LIBERTY
# One corner a session, so that no view mixes the corners' clock latencies.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libraries $kit/fakeram_256x128.lib
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lookup_partition"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions]} {
  if {![info exists ::env(CHECK_PARTITION_LIB)]} {
    stop "inputs: CHECK_PARTITION_LIB (the partition's $corner view) is not set"
  }
  # The insertion inside a partition comes from its view, so a view older than the partition's database is refused.
  set view $::env(CHECK_PARTITION_LIB)
  if {[info exists ::env(CHECK_PARTITION_ODB)] && [file exists $::env(CHECK_PARTITION_ODB)] && [file exists $view] && \
      [file mtime $view] < [file mtime $::env(CHECK_PARTITION_ODB)]} {
    stop "inputs: $view is older than $::env(CHECK_PARTITION_ODB)"
  }
  lappend libraries $::env(CHECK_PARTITION_LIB)
}
foreach file $libraries {
  if {![file readable $file]} {
    stop "inputs: $file is missing"
  }
  read_liberty $file
}

# PARASITICS
# Extracted parasitics when given, otherwise the placement estimate with the tree's wires on M5.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    stop "inputs: $::env(CHECK_SPEF) is missing"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted [file tail $::env(CHECK_SPEF)]"
} else {
  set_wire_rc -clock -layer [expr {[info exists ::env(CHECK_CLOCK_LAYER)] ? $::env(CHECK_CLOCK_LAYER) : "M5"}]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# CONSTRAINTS
# Insertion is the propagated latency of the rising edge, without the SDC's derates.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# TREE
# Before the tree, one clock net drives thousands of sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach name $partitions {
  dict set sinks $name/clk [get_pins $name/clk]
}
set fanouts {}
dict for {name pin} $sinks {
  set net [get_nets -of_objects $pin]
  if {$net ne "" && ![dict exists $fanouts [get_full_name $net]]} {
    dict set fanouts [get_full_name $net] [llength [get_pins -of_objects $net -filter "direction == input"]]
  }
}
set widest [expr {[dict size $fanouts] ? [tcl::mathfunc::max {*}[dict values $fanouts]] : 0}]
verdict tree [expr {[dict size $sinks] > 0 && $widest <= 200}] \
  "[dict size $sinks] clock sinks on [dict size $fanouts] nets, the widest drives $widest pins (a tree drives at most 200 a net; $parasitics)"

# ARRIVALS
# The SDC's driving cell delays each clock at its port, and that delay belongs to the neighbour that drives the
# pin, so it is read from a path launched by the clock and taken off.
set drives {}
proc drive {clock} {
  global drives
  if {![dict exists $drives $clock]} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    sta::redirect_string_begin
    report_checks -from [get_clocks $clock] -path_delay max -format full_clock_expanded
    set text [sta::redirect_string_end]
    if {![regexp -line "^\\s+(\\S+)\\s+\\S+ \\^ [string map {[ \\[ ] \\]} $port] \\(in\\)$" $text -> delay]} {
      stop "drive: no path launched by $clock shows its port"
    }
    dict set drives $clock $delay
    puts [format "NOTE drive_%s: %.1f ps of the SDC's driving cell at %s left out" $clock $delay $port]
  }
  return [dict get $drives $clock]
}

# Rising-edge arrival at a pin from the named clock, in ps from the clock's edge at its port, or "" when the pin
# has no clock or more than one.
proc arrival {pin clock} {
  set names [lmap object [get_property $pin clocks] {get_name $object}]
  if {$clock ni $names || [llength $names] != 1} {
    return ""
  }
  set edge [expr {1e12 * [lindex [[get_clocks $clock] waveform] 0]}]
  return [expr {[get_property $pin arrival_max_rise] - $edge - [drive $clock]}]
}

# Largest value in the named clock tree path of the partition's Liberty.
proc partition_insertion {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  if {![regexp {pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n    \}} $text -> body]} {
    stop "partition view: no clk pin in $file"
  }
  if {![regexp {max_clock_tree_path;\s*cell_rise[^\{]*\{\s*values\s*\(([^)]*)\)} $body -> values]} {
    stop "partition view: no max_clock_tree_path on clk in $file"
  }
  set numbers [regexp -all -inline {[-0-9.eE+]+} $values]
  return [expr {$scale * [tcl::mathfunc::max {*}$numbers]}]
}

proc worst {times} {
  set late ""
  dict for {name time} $times {
    if {$late eq "" || $time > [lindex $late 1]} {
      set late [list $name $time]
    }
  }
  return $late
}

# FUNCTIONAL INSERTION
if {$mode eq "func"} {
  set limit [expr {$design eq "lookup_partition" ? 290.0 : 595.0}]
  set times {}
  set others 0
  dict for {name pin} $sinks {
    if {[regexp {^u_partition_\d+/clk$} $name]} {
      continue
    }
    set time [arrival $pin clk]
    if {$time ne ""} {
      dict set times $name $time
    } else {
      incr others
    }
  }
  if {[dict size $times] == 0} {
    verdict insertion 0 "no register or SRAM clock pin takes clk"
  } else {
    lassign [worst $times] name late
    set early [tcl::mathfunc::min {*}[dict values $times]]
    verdict insertion [expr {$late <= $limit}] [format "%d register and SRAM clock pins from clk, %.1f to %.1f ps, latest %s (at most %.0f ps; %d sinks of other clocks)" \
      [dict size $times] $early $late $name $limit $others]
  }

  if {[llength $partitions]} {
    set inside [partition_insertion $::env(CHECK_PARTITION_LIB)]
    puts [format "NOTE inside: %.1f ps from a partition's clock pin to its latest sink, from %s" $inside \
      [file tail $::env(CHECK_PARTITION_LIB)]]
    set pins {}
    foreach name $partitions {
      set time [arrival [get_pins $name/clk] clk]
      if {$time eq ""} {
        verdict pin_$name 0 "$name/clk takes no clk"
        continue
      }
      dict set pins $name $time
      puts [format "NOTE pin_%s: clock pin at %.1f ps" $name $time]
    }
    if {[dict size $pins] == [llength $partitions]} {
      set early [tcl::mathfunc::min {*}[dict values $pins]]
      lassign [worst $pins] name late
      verdict partition_pins [expr {$late - $early <= 25.0}] \
        [format "%d partition clock pins from %.1f to %.1f ps, spread %.1f ps (at most 25 ps)" [dict size $pins] $early $late \
          [expr {$late - $early}]]
      verdict insertion_partitions [expr {$late + $inside <= 595.0}] \
        [format "latest partition pin %s at %.1f ps plus %.1f ps inside from its view gives %.1f ps (at most 595 ps)" \
          $name $late $inside [expr {$late + $inside}]]
      puts [format "NOTE pin_share: latest partition clock pin at %.1f ps of the 280 ps planned from clk" $late]
    }
  }
}

# SHIFT OFFSETS
# A pair's arrival is the mean of its two partitions' clock pins, with the tester's offset and the SDC's driving
# cell in it, since both are part of what the pairs see.
if {$mode eq "shift"} {
  if {[llength $partitions] != 8} {
    stop "shift offsets: [llength $partitions] partitions, the offsets are judged at the top"
  }
  set pairs {}
  foreach pair {0 1 2 3} {
    set sum 0.0
    foreach k [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set pin [get_pins u_partition_$k/clk]
      if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "scan_clk$pair"} {
        stop "shift offsets: u_partition_$k/clk does not take scan_clk$pair alone"
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    lappend pairs [expr {$sum / 2}]
    puts [format "NOTE pair_%d: clock pins at %.1f ps" $pair [expr {$sum / 2}]]
  }
  foreach pair {1 2 3} {
    set offset [expr {[lindex $pairs $pair] - [lindex $pairs [expr {$pair - 1}]]}]
    verdict offset_[expr {$pair - 1}]$pair [expr {abs($offset - 1000.0) <= 150.0}] \
      [format "pair %d follows pair %d by %.1f ps (1000 +/- 150 ps)" $pair [expr {$pair - 1}] $offset]
  }

  # Neighbouring offsets within their tolerance can still add up, so every pair is also held to its own slot of
  # the tester's sequence (pair j at j ns after pair 0).
  set slips {}
  foreach pair {0 1 2 3} {
    lappend slips [expr {[lindex $pairs $pair] - [lindex $pairs 0] - 1000.0 * $pair}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$slips] - [tcl::mathfunc::min {*}$slips]}]
  verdict offsets [expr {$spread <= 150.0}] \
    [format "pairs 1 to 3 off their 1, 2 and 3 ns slots after pair 0 by %s ps, spread %.1f ps (at most 150 ps)" \
      [join [lmap slip [lrange $slips 1 end] {format %.1f $slip}] ", "] $spread]
}

if {$failures} {
  puts "check_clocks $design $mode $corner: $failures failed"
  exit 1
}
puts "check_clocks $design $mode $corner: passed"
