# SLOW CORNER
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CELLS
set cells 0
set slvt 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
}

# REPORT
file mkdir [file dirname $::env(TIMING_REPORT)]
set report $::env(TIMING_REPORT)
set summary [format "cells %d (SLVT %.1f%%), scan flops %d" $cells [expr {100.0 * $slvt / $cells}] $scan_flops]
puts $summary
set channel [open $report w]
puts $channel $summary
close $channel
report_design_area
report_design_area >> $report
report_wns
report_tns
report_worst_slack -min
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 40 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
