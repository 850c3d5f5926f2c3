# DESIGN AND PARASITICS
# The routed database after both ECO rounds, with its wires as the extraction stage measured them, for both corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
# The wires come from the extraction stage (extract.tcl), which runs in a session of its own: an extraction in this
# session would encode the wires again without the router's patch shapes, and this session writes the database.
set spef $::env(ECO_SPEF)
# The session has no global route: with one, every swap took the detailed wires off the nets of the swapped cell
# (93 nets open at sign-off in run 25). The swaps below are plain replace_cell calls, which keep them.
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

# SETUP BY THRESHOLD VOLTAGE
# The last setup misses are repaired by threshold-voltage swaps alone, which change no footprint, pin or wire, so
# the routing stays as it is. The estimates of the repair rounds time new and moved nets without wires (EST-0027:
# the kit's Liberty has no wire-load model), and in run 24 the routed result fell 27.6 ps below the second round's
# estimate. Every cell on a path below the margin becomes SL, pass by pass, while worst setup improves.
# repair_timing's own swaps crashed OpenROAD in a session without global routes (signal 11 in
# GlobalRouter::addDirtyNet), and took the wires off in a session with them.
set swapped {}

# CAPTURE REGISTERS AND THEIR CLOCK LEAVES
# The setup misses that the swaps leave end on registers whose paths are SL already. In run 25 there were 19, all
# bits of the issuer's holding register behind the credit count's 17-cell load enable. Each such register becomes an
# SL flop, whose setup time is about 4 ps shorter, and the leaf buffer that clocks it is then slowed (L, then R)
# while worst setup improves, or it stays and total negative slack improves. That moves the capture edge later. The
# leaves' other registers launch into the bus stages, whose slack bounds the step. On run 25's repaired database the
# setup step took setup from -39.35 to -11.40 ps, the first capture step (30 flops, five leaves to L) to +0.28 ps,
# and the second (all six leaves to R) to +8.66 ps, with hold unchanged. The hold guard below covers these swaps.
# The setup step and the capture step alternate twice: a leaf slowed in the first round makes the paths that its
# registers launch critical, and the second setup step then speeds those up, so that the leaf can be slowed more.
# A path into a partition's input asks for ECO_VT_PIN_MARGIN more. The partition's views hold one setup value a pin,
# timed with an ideal slew at the pin, and the cells behind the pin are slower at the slew that the top's wire gives:
# a pin driven at 98 ps of slew at SS read +28.6 ps of setup slack through the view and -0.4 ps in flat timing, on
# run 26's databases (u_maint_bus/mnt_cmd_data[373] to u_partition_2).
proc ::partition_pin {pin} {
  set inst [pin_instance $pin]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}
proc ::setup_candidates {} {
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$::env(ECO_VT_MARGIN) + $::env(ECO_VT_PIN_MARGIN)}]] {
    if {[$end slack] < $::env(ECO_VT_MARGIN) * 1e-12 || [partition_pin [get_property $end endpoint]]} {
      lappend found $end
    }
  }
  return $found
}
for {set round 1} {$round <= 2} {incr round} {
  set worst [sta::worst_slack_cmd max]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set count 0
    set candidates [setup_candidates]
    if {[llength $candidates] == 0} {
      break
    }
    foreach end $candidates {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [pin_instance $pin]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set fast [threshold_variant [$inst getMaster] SL]
        if {$fast ne "NULL"} {
          lappend swapped "[$inst getName] [[$inst getMaster] getName] [$fast getName]"
          replace_cell [$inst getName] [$fast getName]
          incr count
        }
      }
    }
    set before $worst
    set worst [sta::worst_slack_cmd max]
    utl::info FLW 992 [format "setup step, round %d, pass %d: %d cells swapped to SL on %d paths, setup %.2f ps" \
      $round $pass $count [llength $candidates] [expr {$worst * 1e12}]]
    if {$count == 0 || ($worst <= $before && $worst < $::env(ECO_VT_MARGIN) * 1e-12)} {
      break
    }
  }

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
  utl::info FLW 991 [format "capture step, round %d: %d registers swapped to SL, %d of %d clock leaves slowed,\
    setup %.2f ps" $round $flops $slowed [dict size $leaves] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# DATA SLEW BY THRESHOLD VOLTAGE
# A data driver whose slew at the slow corner comes within the margin of the kit's limit is swapped to its SL
# variant. In run 24, ten inverters that each drive one command bit into both partitions of a pair reached up to
# 350.9 ps on the extracted wires, and as SL cells the worst fell to 244.7 ps in a session on that database. Clock
# pins have no slack and are left to the tree.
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

foreach line $swapped {
  puts "swapped $line"
}
utl::info FLW 979 "threshold-voltage step: [llength $swapped] cells swapped"

# HOLD GUARD
# A faster cell can take hold slack at the fast corner. If worst hold falls below zero and below its value before
# the step, every swap is taken back.
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
report_worst_slack -max
report_worst_slack -min
if {$hold_after < 0 && $hold_after < $hold_before} {
  foreach line [lreverse $swapped] {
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
# The shift-mode stage after this one slows cells for hold and reads here how much functional setup each cell has:
# the worst slack at any of its pins, so that a flop's own setup at its data input counts too.
set list [open $::env(ECO_SETUP_SLACK) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set worst {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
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
