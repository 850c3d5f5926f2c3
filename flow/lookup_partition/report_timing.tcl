# CORNER AND STAGE
# A stage of placed times ideal clocks, cts the built tree with placement parasitics, and final the routed tree
# with the extracted SPEF. One corner is loaded a session.
source $::env(PLATFORM_TCL)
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
# register whose clock arrives nearest the mean, and without wires that can be another register (the top's
# report_timing.tcl gives a case).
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
set clock_gates 0
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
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
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[string match ICG* $name]} { incr clock_gates }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# REPORT
file mkdir [file dirname $::env(TIMING_REPORT)]
set report $::env(TIMING_REPORT)
set lines [list "corner $corner, stage $stage"]
lappend lines [format "cells %d (SLVT %.1f%%), scan flops %d, clock gates %d, slew and capacitance violations %d %d" \
  $cells [expr {100.0 * $slvt / $cells}] $scan_flops $clock_gates [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
lappend lines [format "utilization %.1f%% (cells, taps and SRAMs over the core), cell area %.1f um2" \
  [expr {100.0 * $used_area / $core_area}] $cell_area]
lappend lines [format "hold buffers %d, %.1f um2, %.2f%% of the cell area" $hold_buffers $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "hold WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# CLOCK TREE
# Latency is the late arrival of the rising edge at each register and SRAM clock pin, from the clock port.
if {$stage ne "placed"} {
  set sinks [sta::all_registers -clock_pins]
  foreach inst [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {
    lappend sinks [get_pins -of_objects $inst -filter "name == clk"]
  }
  set latencies {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lappend latencies [list [sta::time_sta_ui $time] [get_full_name $pin]]
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  # the band's driver model (set_driving_cell) ends at the loads of the clock port
  set pin_arrival 0.0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      set pin_arrival [expr {max($pin_arrival, [sta::time_sta_ui $time])}]
    }
  }
  lappend lines [format "insertion delay %.1f to %.1f ps over %d sinks, spread %.1f ps" $earliest $latest \
    [llength $latencies] [expr {$latest - $earliest}]]
  lappend lines [format "  of which %.1f ps up to the clock pin's load, so %.1f to %.1f ps from the pin" $pin_arrival \
    [expr {$earliest - $pin_arrival}] [expr {$latest - $pin_arrival}]]
  lappend lines "  earliest $earliest_pin" "  latest $latest_pin"
  lappend lines [format "clock slew at sinks at most %.1f ps (%s)" $worst_slew $worst_slew_pin]
  foreach inst [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      lappend lines [format "  SRAM %s at %.1f ps" [get_full_name $pin] [sta::time_sta_ui $time]]
    }
  }
}
set channel [open $report w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 40 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
