# CORNER AND STAGE
# A stage of placed times ideal clocks, cts the built tree with placement parasitics, and final the routed tree
# with the extracted SPEF. One corner is loaded a session.
set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
set stage placed
if {[info exists ::env(TIMING_STAGE)]} {
  set stage $::env(TIMING_STAGE)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
# The routed stage reads its wires before the constraints, as sign-off does: the port budgets count from the
# register whose clock arrives nearest the mean, and without wires that is another register. On run 34's final
# database at FF, the constraints read first gave functional hold -1.1 ps on req_valid[2], and read after the wires
# +7.8 ps, sign-off's figure.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "final"} {
  read_spef $::env(TIMING_SPEF)
  read_sdc $::env(TIMING_SDC)
} else {
  read_sdc $::env(TIMING_SDC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CELLS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set scan_flops 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# REPORT
set lines [list "corner $corner, stage $stage, [file tail $::env(TIMING_SDC)]"]
lappend lines [format "cells %d (SLVT %.1f%%), scan flops %d, slew and capacitance violations %d %d" $cells \
  [expr {100.0 * $slvt / $cells}] $scan_flops [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
lappend lines [format "utilization %.1f%% (cells, taps and partitions over the core), cell area %.1f um2" \
  [expr {100.0 * $used_area / $core_area}] $cell_area]
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# CLOCK TREE
# Arrivals of the rising edge, late, from each clock's source edge. A partition's registers are counted at its clock
# pin plus the internal insertion of its view, midway between the view's shortest and longest clock path.
proc arrival {pin} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock
    dict set found $clock [sta::time_sta_ui $time]
  }
  return $found
}

proc partition_latency {} {
  set times {}
  foreach kind {min max} {
    set view [open [lindex [lsearch -all -inline $::env([string toupper $::corner]_LIB_FILES) *lookup_partition*] 0]]
    set text [read $view]
    close $view
    regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" $text -> time
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

if {$stage ne "placed"} {
  set internal [partition_latency]
  lappend lines [format "partition internal insertion %.1f ps (from its view)" $internal]
  set register_times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match u_partition_* [get_full_name $pin]]} {
      continue
    }
    dict for {clock time} [arrival $pin] {
      dict lappend register_times $clock [list $time [get_full_name $pin]]
    }
  }
  dict for {clock times} $register_times {
    set times [lsort -real -index 0 $times]
    set sum 0.0
    foreach item $times {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    lappend lines [format "%s: band registers %.1f to %.1f ps, mean %.1f ps over %d (earliest %s, latest %s)" $clock \
      [lindex $times 0 0] [lindex $times end 0] [expr {$sum / [llength $times]}] [llength $times] \
      [lindex $times 0 1] [lindex $times end 1]]
  }
  set pins {}
  for {set k 0} {$k < 8} {incr k} {
    dict for {clock time} [arrival [get_pins u_partition_$k/clk]] {
      lappend lines [format "%s: u_partition_%d/clk %.1f ps, its registers about %.1f ps" $clock $k $time \
        [expr {$time + $internal}]]
      dict lappend pins $clock $time
    }
  }
  dict for {clock times} $pins {
    set times [lsort -real $times]
    lappend lines [format "%s: partition clock pins within %.1f ps" $clock [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

file mkdir [file dirname $::env(TIMING_REPORT)]
set channel [open $::env(TIMING_REPORT) w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
set report $::env(TIMING_REPORT)
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 40 >> $report
report_checks -path_delay min -format end -group_path_count 40 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
