# SETUP REPAIR
# The stock flow repairs timing only after the clock tree. Setup is repaired here on the placed netlist so that
# long RTL paths show at placement. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100

# SLVT SHARE
# Synthesis maps a third of the cells to SLVT, many of them with over 100 ps of slack. The slackest go to LVT until
# SLVT is 22% of the cells, which leaves room for the clock tree and hold repair under the quarter.
set cells 0
set slvt {}
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {[string match TAPCELL* $name] || [string match fakeram* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend slvt [list $inst $slack [string range $name 0 end-2]L]
  }
}
set excess [expr {[llength $slvt] - int(0.22 * $cells)}]
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $slvt] {
  lassign $entry inst slack lvt_name
  if {$swapped >= $excess || $slack < 50} {
    break
  }
  # Both corners are loaded, so the name matches a cell in each; the slow one is named.
  set lvt [lindex [get_lib_cells -quiet */$lvt_name] 0]
  if {$lvt ne ""} {
    replace_cell $inst $lvt
    incr swapped
  }
}
utl::info FLW 921 "SLVT: [llength $slvt] of $cells cells, $swapped swapped to LVT"

# ELECTRICAL REPAIR
# The swapped cells drive some nets past the slew limit, so slew and capacitance are repaired again.
estimate_parasitics -placement
repair_design
detailed_placement

# SECOND PASS
# Legalizing the repaired cells moves them, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
