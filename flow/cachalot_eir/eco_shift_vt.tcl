# DESIGN AND PARASITICS
# The routed database after the threshold-voltage stage, in the shift mode, with that stage's extracted wires. Swaps
# change no wire, so the extraction still holds.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The constraints come after the extracted wires, as in the repair stage.
source $::env(PROJECT_ROOT)/constraints/cachalot_eir.shift.sdc
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min

# FUNCTIONAL SETUP PER CELL
set setup {}
set list [open $::env(ECO_SETUP_SLACK)]
# Each line is a database name and a slack. The names keep their escapes, as findInst and getName give them.
foreach line [split [string trim [read $list]] "\n"] {
  if {![regexp {^(\S+) (\S+)$} $line -> name slack]} {
    utl::error FLW 990 "shift hold step: line not read in $::env(ECO_SETUP_SLACK): $line"
  }
  dict set setup $name $slack
}
close $list
if {[dict size $setup] == 0} {
  utl::error FLW 985 "shift hold step: no setup slack in $::env(ECO_SETUP_SLACK)"
}

# SHIFT HOLD BY THRESHOLD VOLTAGE
# The functional rounds come after the shift repair and take a few ps off its hold fixes: in run 24 they left 12
# paths at up to -1.9 ps at FF, one register-port bit and 11 requests into partition 0, whose shift hold buffers the
# setup repair had sized up to BUFx4 SL. On each shift hold path below the margin, the cell of the top with the most
# functional setup slack is swapped to its R variant, provided that this slack is above the floor; flops count, since
# the list holds a flop's setup at its data input too. The passes repeat while paths stay below the margin.
# Swaps must not pile up on one functional path: in run 34, six cells of one request path, each with 52.6 ps of
# functional setup, were all slowed and took the path's setup to -57.6 ps at SS (18 ps a swap). So a swap of a cell
# with slack s leaves each other cell of that hold path at most s minus the cost of one swap. A functional path
# through several slowed cells then keeps at least the floor less one swap's cost, since each later swap on it met
# the floor after the earlier ones' cost, and a path through one slowed cell keeps its slack less that cost.
source $::env(TOP_FLOW)/threshold_swap.tcl
set block [ord::get_db_block]
set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set floor $::env(ECO_SHIFT_VT_SETUP)
set cost 20.0
set swapped {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set candidates {}
  set short 0
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    incr short
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [pin_instance $pin]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} {
        continue
      }
      set name [$inst getName]
      if {$name ni $cells && [dict exists $setup $name]} {
        lappend cells $name
      }
    }
    set best ""
    foreach name $cells {
      set inst [$block findInst $name]
      if {[dict exists $candidates $name] || [dict get $setup $name] < $floor} {
        continue
      }
      set slow [threshold_variant [$inst getMaster] R]
      if {$slow ne "NULL" && ($best eq "" || [dict get $setup $name] > [dict get $setup $best])} {
        set best $name
        set change [list [[$inst getMaster] getName] [$slow getName]]
      }
    }
    if {$best eq ""} {
      continue
    }
    dict set candidates $best $change
    puts "slowed $best [join $change { }] (functional setup [dict get $setup $best] ps)"
    set left [expr {[dict get $setup $best] - $cost}]
    foreach name $cells {
      dict set setup $name [expr {min([dict get $setup $name], $left)}]
    }
  }
  utl::info FLW 986 "shift hold step, pass $pass: $short endpoints below $margin ps, [dict size $candidates] cells to slow"
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name change} $candidates {
    lassign $change old new
    replace_cell $name $new
    lappend swapped [list $name $old $new]
  }
}

# GUARD
# Slower cells can only lengthen shift paths: if shift setup falls below zero and below its value before the step,
# every swap is taken back.
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min
if {$setup_after < 0 && $setup_after < $setup_before} {
  foreach change $swapped {
    lassign $change name old
    replace_cell $name $old
  }
  utl::warn FLW 987 [format "shift hold step: shift setup fell from %.2f to %.2f ps, so all %d swaps were taken back" \
    [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [llength $swapped]]
} else {
  utl::info FLW 988 [format "shift hold step: %d cells slowed, shift hold %.2f to %.2f ps, shift setup %.2f to %.2f ps" \
    [llength $swapped] [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}] \
    [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}]]
}
if {$hold_after < 0} {
  utl::warn FLW 989 [format "shift hold step: hold stays at %.2f ps" [expr {$hold_after * 1e12}]]
}

write_db $::env(ECO_OUT)
