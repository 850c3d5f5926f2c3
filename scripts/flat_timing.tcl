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

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_SDC FLAT_CORNER FLAT_MODE FLOW_HOME} {
  if {[setting $name] eq ""} {
    stop "inputs: $name is not set"
  }
}
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
if {$corner ni {slow fast} || $mode ni {func shift}} {
  stop "inputs: corner $corner or mode $mode unknown (slow or fast, func or shift)"
}
set skip_spef [expr {[setting FLAT_SKIP_SPEF 0] eq "1"}]
set inputs [list [setting FLAT_TOP_NETLIST] [setting FLAT_PARTITION_NETLIST] [setting FLAT_SDC]]
# Before the top is routed, FLAT_TOP_SPEF may be left empty and only the partitions' wires are read.
if {!$skip_spef} {
  if {[setting FLAT_PARTITION_SPEF] eq ""} {
    stop "inputs: FLAT_PARTITION_SPEF is not set (FLAT_SKIP_SPEF=1 times the netlists without wires)"
  }
  foreach name {FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
    if {[setting $name] ne ""} {
      lappend inputs [setting $name]
    }
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "inputs: $file is missing"
  }
}
puts "NOTE session: cachalot_eir flat, $mode mode at the $corner corner"

# LIBERTY
# One corner a session, so that no clock path mixes the corners.
set kit [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz $kit/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libraries $kit/fakeram_256x128.lib
foreach file $libraries {
  if {![file readable $file]} {
    stop "inputs: $file is missing"
  }
  read_liberty $file
}

# NETLISTS
read_verilog [setting FLAT_PARTITION_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design cachalot_eir
set partitions {}
for {set k 0} {$k < 8} {incr k} {
  set inst [get_cells -quiet u_partition_$k]
  if {$inst eq "" || [get_property $inst ref_name] ne "lookup_partition"} {
    stop "netlists: u_partition_$k is not a lookup_partition"
  }
  lappend partitions u_partition_$k
}

# PARASITICS
# Each copy of the partition takes the partition's own extraction under its instance path.
if {$skip_spef} {
  puts "NOTE parasitics: none read, so every wire is ideal and the figures are not final"
} else {
  if {[setting FLAT_TOP_SPEF] ne ""} {
    read_spef [setting FLAT_TOP_SPEF]
    set top_wires [file tail [setting FLAT_TOP_SPEF]]
  } else {
    set top_wires "no parasitics (ideal wires, figures not final)"
  }
  foreach name $partitions {
    read_spef -path $name [setting FLAT_PARTITION_SPEF]
  }
  puts "NOTE parasitics: $top_wires at the top, [file tail [setting FLAT_PARTITION_SPEF]] in each partition"
}

# CONSTRAINTS
# The tree is built, so the SDC's port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]

# SLACK
# Paths that start and end on registers or SRAMs are judged. A path from or to a port is sign-off's: the SDC counts
# its budget from the register whose clock arrives nearest the mean of all registers, which in the flat netlist is one
# of the partitions' (u_partition_3/u_maint_port/profile_write_data[7] at FF in the shift mode, run 26) and in
# sign-off, where each partition is a view, one of the top's. Their worst slack is printed here as a note.
set macro_cells [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
set macro_clocks [get_pins -quiet -of_objects $macro_cells -filter "direction == input && name == clk"]
set macro_inputs [get_pins -quiet -of_objects $macro_cells -filter "direction == input && name != clk"]
if {[llength $macro_cells] == 0 || [llength $macro_clocks] != [llength $macro_cells]} {
  stop "inputs: [llength $macro_cells] SRAMs with [llength $macro_clocks] clock pins found in the flat netlist"
}
set starts [concat [all_registers -clock_pins] $macro_clocks]
set ends [concat [all_registers -data_pins] [all_registers -async_pins] $macro_inputs]
foreach {check side} {setup max hold min} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  foreach end [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stop "$check: no path between registers is constrained"
  }
  verdict $check [expr {$worst >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps between registers and SRAMs" $worst $total]
  puts [format "NOTE %s: WNS %.1f ps, TNS %.1f ps on all paths, ports' budgets as the flat netlist places them" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# PATHS BETWEEN THE TOP AND THE PARTITIONS
set into {}
set out_of {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk"} {
      lappend into $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend out_of $pin
    }
  }
}
set report [setting FLAT_REPORT]
if {$report ne ""} {
  file mkdir [file dirname $report]
  set stream [open $report w]
}
foreach {direction pins} [list "top to partition" $into "partition to top" $out_of] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "NOTE $check $direction: no constrained path"
      continue
    }
    foreach end $ends {
      set pins_on_path [[$end path] pins]
      set start [get_full_name [lindex $pins_on_path end]]
      foreach pin [lreverse $pins_on_path] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_port]} {
          set start [get_full_name $pin]
        }
        if {[get_property $pin is_register_clock]} {
          break
        }
      }
      # A path can come back more than once from find_timing_paths, and it is printed once.
      set line [format "PATH %s %s: slack %.1f ps from %s to %s" $check $direction [sta::time_sta_ui [$end slack]] $start \
        [get_full_name [[$end path] pin]]]
      if {![info exists printed($line)]} {
        set printed($line) 1
        puts $line
      }
    }
    if {$report ne ""} {
      sta::redirect_string_begin
      report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap fanout}
      puts $stream "$check, $direction\n[sta::redirect_string_end]"
    }
  }
}
if {$report ne ""} {
  close $stream
  puts "NOTE report: worst paths in full in $report"
}

# FLAT INSERTION
# Propagated latency of the rising edge from the clk pin to every register and SRAM clock pin, without derates. The
# SDC's driving cell delays clk at its port, and that delay belongs to the neighbour, so it is taken off.
if {$mode eq "func"} {
  unset_timing_derate
  sta::redirect_string_begin
  report_checks -from [get_clocks clk] -path_delay max -format full_clock_expanded
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s+(\S+)\s+\S+ \^ clk \(in\)$} $text -> drive]} {
    stop "insertion: no path launched by clk shows its port"
  }
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "clk"} {
      continue
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_partition_\d+)/} $name -> owner] ? $owner : "top"}]
    set time [expr {[get_property $pin arrival_max_rise] - $drive}]
    if {![dict exists $times $group] || $time > [lindex [dict get $times $group] 1]} {
      dict set times $group [list $name $time]
    }
  }
  if {[dict size $times] != 9} {
    verdict insertion 0 "clk reaches registers in [lsort [dict keys $times]] only"
  } else {
    set late 0.0
    foreach group [concat top $partitions] {
      lassign [dict get $times $group] name time
      puts [format "NOTE insertion_%s: latest %.1f ps at %s" $group $time $name]
      if {$time > $late} {
        set late $time
        set latest $name
      }
    }
    verdict insertion [expr {$late <= 595.0}] [format "latest register or SRAM clock pin at %.1f ps, %s (at most 595 ps; %.1f ps of driving cell left out)" \
      $late $latest $drive]
  }
}

if {$failures} {
  puts "flat_timing $mode $corner: $failures failed"
  exit 1
}
puts "flat_timing $mode $corner: passed"
