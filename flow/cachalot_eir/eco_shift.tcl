# DESIGN AND PARASITICS
# The routed database after the clock balance, with the routed block's extracted wires at both corners, in the shift
# mode. The functional repair follows in a session of its own, since one session holds one mode's constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The constraints come after the extracted wires: the port budgets refer to the register whose clock arrives
# nearest the mean, and chosen without wires that was another register, of another arrival, than in sign-off. On
# run 24's database after the swap stages, the request inputs' shift hold at FF read +4.0 ps in such a session and
# -0.9 ps in a session in sign-off's order.
source $::env(PROJECT_ROOT)/constraints/cachalot_eir.shift.sdc
# The partitions' scan inputs are repaired for hold with 12 ps more than the others: the functional repair and the
# rerouting of its nets, which follow this stage, took 9 ps off them, and left scan_in[7] at -6.3 ps at FF (release
# run). Their paths have four core periods in the functional mode and 4 ns in the shift mode, so the delay costs no
# setup.
foreach pair {0 1 2 3} {
  set scan_inputs {}
  for {set chain [expr {8 * $pair}]} {$chain < 8 * $pair + 8} {incr chain} {
    lappend scan_inputs scan_in\[$chain\]
  }
  set_input_delay -clock scan_clk$pair -min -12 [get_ports $scan_inputs]
}
# The request inputs get 8 ps more: the functional rounds took 5 ps off their hold in shift at FF and left 9 of
# them at -2.1 ps (run 20), on short paths through one input buffer. The repair adds delay only on such short
# paths, which have setup to spare in the functional mode.
foreach pair {0 1 2 3} {
  set requests {}
  foreach pipe [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend requests req_valid\[$pipe\]
    for {set bit [expr {58 * $pipe}]} {$bit < 58 * $pipe + 58} {incr bit} {
      lappend requests req_data\[$bit\]
    }
  }
  set_input_delay {*}[at_mean_arrival scan_clk$pair] -min -8 [get_ports $requests]
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# SETUP AND HOLD REPAIR
# The scan outputs of the east partitions run the length of the block to the west pins, and the functional repair
# does not see their shift budget. Hold in shift is repaired with a margin of 3 ps only: the shift stage before routing
# left the request paths into partition 0 inside its 8 ps margin, and the routed wires took 63 of them to -5.4 ps at
# FF (run 15). Those paths are timed at 1.2 GHz in the functional mode too, whose repair follows.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DLLx2_* DLLx3_*}
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/global_route.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 3
report_worst_slack -max
report_worst_slack -min

# LEGALIZING
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# CHANGED CELLS
# The functional stage routes their nets again with its own.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $name
  }
}
set list [open $::env(ECO_SHIFT_CELLS) w]
puts $list [join $changed \n]
close $list
utl::info FLW 963 "[llength $changed] cells changed by the shift repair"
write_db $::env(ECO_OUT)
