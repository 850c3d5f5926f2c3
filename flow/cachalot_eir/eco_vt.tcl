# DESIGN AND PARASITICS
# The routed database after both ECO rounds, extracted here once for both corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
# Swapping a master with no global route in the session crashed OpenROAD (signal 11 in
# GlobalRouter::addDirtyNet), so the block is routed globally first. The extracted wires are read after that
# estimate and keep their values.
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/global_route.tcl
global_route
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The constraints come after the extracted wires, as in the repair stage.
source $::env(TOP_SDC_FILE)
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min

source $::env(TOP_FLOW)/threshold_swap.tcl
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# SETUP BY THRESHOLD VOLTAGE
# The last setup misses are repaired by threshold-voltage swaps alone, which change no footprint, pin or wire, so
# the routing stays as it is. The estimates of the repair rounds time new and moved nets without wires (EST-0027:
# the kit's Liberty has no wire-load model), and in run 24 the routed result fell 27.6 ps below the second round's
# estimate. On run 24's final database this stage took setup from -21.79 ps to +3.34 ps with 10 swaps.
repair_timing -setup -setup_margin $::env(ECO_VT_MARGIN) -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

# A resize to another drive strength would need placement and routing: it is taken back.
set swapped {}
set reverted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 980 "threshold-voltage step: $name was added"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  if {[same_layout $old $new]} {
    lappend swapped "$name [$old getName] [$new getName]"
  } else {
    replace_cell $name [$old getName]
    lappend reverted "$name [$old getName] [$new getName]"
  }
}
if {[llength [dict keys $masters]] != [llength [$block getInsts]]} {
  utl::error FLW 980 "threshold-voltage step: the number of cells changed"
}

# DATA SLEW BY THRESHOLD VOLTAGE
# A data driver whose slew at the slow corner comes within the margin of the kit's limit is swapped to its SL
# variant. In run 24, ten inverters that each drive one command bit into both partitions of a pair reached up to
# 350.9 ps on the extracted wires, and as SL cells the worst fell to 244.7 ps in a session on that database. Clock
# pins have no slack and are left to the tree. A swap before the setup repair stopped that repair (EST-0104,
# inconsistent parasitics state), so this step comes after it.
set slew_limit [expr {$::env(ECO_VT_SLEW_LIMIT) - $::env(ECO_VT_SLEW_MARGIN)}]
set slew_swaps 0
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  set slew [get_property $pin slew_max]
  set slack [get_property $pin slack_max]
  if {$slew <= $slew_limit || ![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set inst [pin_instance $pin]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set fast [threshold_variant [$inst getMaster] SL]
  if {$fast eq "NULL"} {
    utl::warn FLW 983 [format "slew step: %s (%s) at %.1f ps has no faster variant" \
      [get_full_name $pin] [[$inst getMaster] getName] $slew]
    continue
  }
  puts [format "slew %s %.1f ps: %s to %s" [get_full_name $pin] $slew [[$inst getMaster] getName] [$fast getName]]
  lappend swapped "[$inst getName] [[$inst getMaster] getName] [$fast getName]"
  replace_cell [$inst getName] [$fast getName]
  incr slew_swaps
}
utl::info FLW 984 "slew step: $slew_swaps drivers swapped to SL"

# CAPTURE REGISTERS AND THEIR CLOCK LEAVES
# The setup misses that the swaps leave end on registers whose paths are SL already. In run 25 there were 19, all
# bits of the issuer's holding register behind the credit count's 17-cell load enable. Each such register becomes an
# SL flop, whose setup time is about 4 ps shorter, and the leaf buffer that clocks it is then slowed (L, then R)
# while worst setup improves, or it stays and total negative slack improves. That moves the capture edge later. The
# leaves' other registers launch into the bus stages, whose slack bounds the step: in a session on run 25's
# database, R on the six leaves took 6.3 ps from one such path, and L kept every path while setup went from -11.6 to
# +0.03 ps. The hold guard below covers these swaps too.
set leaves {}
set flops 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_VT_MARGIN)] {
  set inst [pin_instance [get_property $end endpoint]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set fast [threshold_variant [$inst getMaster] SL]
  if {$fast ne "NULL"} {
    lappend swapped "[$inst getName] [[$inst getMaster] getName] [$fast getName]"
    replace_cell [$inst getName] [$fast getName]
    incr flops
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    dict set leaves [[[$net getFirstOutput] getInst] getName] 1
  }
}
set slowed 0
foreach name [dict keys $leaves] {
  set inst [$block findInst $name]
  set original [$inst getMaster]
  set best $original
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  if {![regexp {_(SL|L|R)$} [$original getName] -> threshold]} {
    continue
  }
  foreach suffix [dict get {SL {L R} L {R} R {}} $threshold] {
    set slow [threshold_variant $original $suffix]
    if {$slow eq "NULL" || $worst >= $::env(ECO_VT_MARGIN) * 1e-12} {
      continue
    }
    replace_cell $name [$slow getName]
    set new_worst [sta::worst_slack_cmd max]
    set new_total [sta::total_negative_slack_cmd max]
    if {$new_worst > $worst || ($new_worst == $worst && $new_total > $total)} {
      set best $slow
      set worst $new_worst
      set total $new_total
    } else {
      break
    }
  }
  if {[$inst getMaster] ne $best} {
    replace_cell $name [$best getName]
  }
  if {$best ne $original} {
    lappend swapped "$name [$original getName] [$best getName]"
    incr slowed
  }
}
utl::info FLW 991 [format "capture step: %d registers swapped to SL, %d of %d clock leaves slowed, setup %.2f ps" \
  $flops $slowed [dict size $leaves] [expr {[sta::worst_slack_cmd max] * 1e12}]]

foreach line $swapped {
  puts "swapped $line"
}
foreach line $reverted {
  puts "taken back $line"
}
utl::info FLW 979 "threshold-voltage step: [llength $swapped] cells swapped, [llength $reverted] resizes taken back"

# HOLD GUARD
# A faster cell can take hold slack at the fast corner. If worst hold falls below zero and below its value before
# the step, every swap is taken back.
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min
if {$hold_after < 0 && $hold_after < $hold_before} {
  foreach line $swapped {
    lassign $line name old
    replace_cell $name $old
  }
  utl::warn FLW 981 [format "threshold-voltage step: hold fell from %.2f to %.2f ps, so all %d swaps were taken back" \
    [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}] [llength $swapped]]
} else {
  utl::info FLW 982 [format "threshold-voltage step: setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
    [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
}

# SETUP SLACK PER CELL
# The shift-mode stage after this one slows cells for hold and reads here how much functional setup each cell has.
set list [open $::env(ECO_SETUP_SLACK) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set worst {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $list [format "%s %.2f" [$inst getName] $worst]
  }
}
close $list

write_db $::env(ECO_OUT)
