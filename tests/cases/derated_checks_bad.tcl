# Bad case of the derated checks of a timing view (flow/common/derated_checks.tcl).
#
# Writes the slow view of a placed partition as the partition's abstract does, raises one setup value of the written
# view by 1 ps, and runs the derated checks on it. They must stop, naming that value, because it no longer equals the
# same path timed without derates. Run by ORFS's 'run' target with ABSTRACT_ODB, ABSTRACT_SDC and VIEWS_DIR set;
# prints 'FAIL derated checks: ...' and exits 1 when the checks stop as they must.
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
file mkdir $::env(VIEWS_DIR)
set sdc $::env(VIEWS_DIR)/bad.sdc
set target [open $sdc w]
puts $target [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $target
set ::clock_tree_built 0
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEWS_DIR)/bad_slow.lib
write_timing_model -library_name bad_slow $view

# The first setup value of rst_n goes up by 1 ps.
set stream [open $view]
set lines [split [read $stream] "\n"]
close $stream
set pin ""
set kind ""
set changed ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\S+);} $line -> kind
  if {$pin eq "rst_n" && $kind eq "setup_rising" && [regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent value]} {
    lset lines $index [format {%svalues("%.5f");} $indent [expr {$value + 1.0}]]
    set changed "$value to [expr {$value + 1.0}] ps"
    break
  }
}
if {$changed eq ""} {
  puts "bad case: no setup value of rst_n in $view"
  exit 2
}
set stream [open $view w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "bad case: rst_n setup raised from $changed"

source [file join [file dirname [file normalize [info script]]] .. .. flow common derated_checks.tcl]
if {[catch {::derated_checks::apply $view} message]} {
  puts "FAIL $message"
  exit 1
}
puts "bad case: the derated checks passed a raised value"
exit 0
