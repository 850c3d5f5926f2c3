source $::env(PLATFORM_TCL)
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the view is written from the
# functional SDC without its set_driving_cell line. With the tree built, the clock is propagated.
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc $::env(VIEWS_DIR)/lookup_partition_$corner.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $target
set ::clock_tree_built [info exists ::env(ABSTRACT_SPEF)]
read_sdc $sdc

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lookup_partition_$corner $::env(VIEWS_DIR)/lookup_partition_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/lookup_partition.lef

# DERATED CHECKS
# write_timing_model times the block without the SDC's derates, and the next level applies its derates to the view's
# delay arcs only. The setup and hold values are therefore timed again here with them (derated_checks.tcl).
source [file join [file dirname [file normalize [info script]]] .. common derated_checks.tcl]
lassign [::derated_checks::apply $::env(VIEWS_DIR)/lookup_partition_$corner.lib] count largest arc
puts [format "derated checks: %d setup and hold values of the %s view timed again with derates, the largest rise %.1f ps (%s)" \
  $count $corner $largest $arc]
