# CLOCK TRIM ON THE ROUTED WIRES
# The balance stage times its delay buffers before they have wires, and the tree stage matched the sampler chains on
# estimated wires, so the routed clock can miss the port skew, partition pin and insertion limits at SS. This stage
# times the cleaned database on its extracted wires and mends each such miss. Threshold-voltage swaps come first and
# change no wire. Then delay buffers are taken out of the chain of a sampler that is still late, and each merged net
# is routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/clock_arrival.tcl
source $::env(TOP_FLOW)/threshold_swap.tcl
set block [ord::get_db_block]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Driver of a pin's net on the clock path: the instance, and its clock input (CLK of a clock gate, else the input
# with the latest clock arrival).
proc ::clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return [list $inst [$inst findITerm CLK]]
      }
      set best ""
      set latest 0.0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set arrival [mean_arrival [list [$inst getName]/[[$input getMTerm] getName]] slow]
          if {$arrival > $latest} {
            set latest $arrival
            set best $input
          }
        }
      }
      return [list $inst $best]
    }
  }
  return {}
}

proc ::swap_threshold {inst suffix} {
  set variant [threshold_variant [$inst getMaster] $suffix]
  if {$variant eq "NULL"} {
    return 0
  }
  replace_cell [$inst getName] [$variant getName]
  return 1
}

# LATEST REGISTER
# Cells on the latest register's clock path that are not SL become SL while it lies within ECO_TRIM_MARGIN of the
# insertion limit. On run 37's database the one such cell was the pair's clock multiplexer (AO22x2, R).
set limit $::env(ECO_TRIM_INSERTION_LIMIT)
set margin $::env(ECO_TRIM_MARGIN)
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set latest_pin ""
set latest 0.0
dict for {pin corners} $clock_pins {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $times clk slow] && 1e12 * [dict get $times clk slow] > $latest} {
    set latest [expr {1e12 * [dict get $times clk slow]}]
    set latest_pin $pin
  }
}
if {$latest_pin eq ""} {
  utl::error FLW 993 "clock trim: no register clock pin takes clk"
}
set latest_iterm [[pin_instance $latest_pin] findITerm [get_property $latest_pin lib_pin_name]]
set latest_pin [[$latest_iterm getInst] getName]/[[$latest_iterm getMTerm] getName]
# A faster clock path launches earlier, so the swaps are undone where worst hold falls below ECO_TRIM_HOLD_FLOOR.
set swapped {}
if {$latest > $limit - $margin} {
  set iterm $latest_iterm
  while {1} {
    set driver [clock_driver $iterm]
    if {[llength $driver] == 0 || [lindex $driver 1] eq ""} {
      break
    }
    lassign $driver inst iterm
    set master [$inst getMaster]
    if {![regexp {_SL$} [$master getName]] && [swap_threshold $inst SL]} {
      lappend swapped [list $inst $master]
      utl::info FLW 994 "clock trim: [$inst getName] swapped to [[$inst getMaster] getName] on the clock path of $latest_pin"
    }
  }
}
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
if {[llength $swapped] && $hold < $::env(ECO_TRIM_HOLD_FLOOR) && $hold < 1e12 * $hold_before} {
  foreach swap $swapped {
    lassign $swap inst master
    replace_cell [$inst getName] [$master getName]
  }
  utl::warn FLW 935 [format "clock trim: swaps on the latest register's path undone, hold %.2f ps" $hold]
  set swapped {}
}
set after [mean_arrival [list $latest_pin] slow]
utl::info FLW 995 [format "clock trim: latest register %s at %.1f ps, %.1f ps after %d swaps (limit %.0f ps)" \
  $latest_pin $latest $after [llength $swapped] $limit]

# PARTITION CLOCK PINS
# A partition pin more than ECO_TRIM_PIN_SPREAD before the latest one gets a slower drop buffer (L, then R), kept
# only where the pin stays at or before the latest and hold stays above the floor.
set spread $::env(ECO_TRIM_PIN_SPREAD)
set pins {}
for {set k 0} {$k < 8} {incr k} {
  dict set pins $k [mean_arrival [list u_partition_$k/clk] slow]
}
set latest_partition [tcl::mathfunc::max {*}[dict values $pins]]
for {set k 0} {$k < 8} {incr k} {
  set drop [$block findInst clock_drop_$k]
  foreach suffix {L R} {
    set arrival [mean_arrival [list u_partition_$k/clk] slow]
    if {$latest_partition - $arrival <= $spread} {
      break
    }
    set master [$drop getMaster]
    if {![swap_threshold $drop $suffix]} {
      continue
    }
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    if {[mean_arrival [list u_partition_$k/clk] slow] > $latest_partition \
        || ($hold < $::env(ECO_TRIM_HOLD_FLOOR) && $hold < 1e12 * $hold_before)} {
      replace_cell [$drop getName] [$master getName]
      break
    }
  }
  utl::info FLW 996 [format "clock trim: u_partition_%d/clk %.1f to %.1f ps against the latest %.1f ps, drop buffer %s" \
    $k [dict get $pins $k] [mean_arrival [list u_partition_$k/clk] slow] $latest_partition [[$drop getMaster] getName]]
}

# LATE SAMPLERS
# A sampler more than ECO_TRIM_PORT_SKEW less ECO_TRIM_MARGIN after the core clock's mean loses the fewest delay
# buffers next to it in its chain that bring it within that, by their cell and wire delays. Each buffer taken out
# launches the sampler's own paths earlier: on run 37's database its scan output had 23.6 ps of hold at FF, and two
# buffers there cost about 27 ps.
set core_mean [mean_clock_arrival clk slow]
set late [expr {$::env(ECO_TRIM_PORT_SKEW) - $margin}]
set bypassed {}
set merged {}
foreach inst [$block getInsts] {
  if {![regexp {^gen_lookup_sample\\?\[(\d)\\?\]} [$inst getName] -> pipe] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [mean_arrival [list [$inst getName]/CLK] slow]
  if {$arrival - $core_mean <= $late} {
    continue
  }
  set chain {}
  set iterm $clock_pin
  while {1} {
    set driver [clock_driver $iterm]
    if {[llength $driver] == 0 || ![string match clock_sample_delay_* [[lindex $driver 0] getName]]} {
      break
    }
    lassign $driver buffer iterm
    lappend chain $buffer
  }
  set best 0
  for {set count 1} {$count <= [llength $chain]} {incr count} {
    # the far buffer's input, plus the last wire to the sampler
    set far [lindex $chain [expr {$count - 1}]]
    set estimate [expr {[mean_arrival [list [$far getName]/A] slow] + $arrival - \
      [mean_arrival [list [[lindex $chain 0] getName]/Y] slow]}]
    if {$estimate - $core_mean <= $late} {
      set best $count
      break
    }
  }
  if {$best == 0} {
    continue
  }
  set far [lindex $chain [expr {$best - 1}]]
  dict set merged [$inst getName] [[$far findITerm A] getNet]
  dict set bypassed [$inst getName] [lrange $chain 0 [expr {$best - 1}]]
  utl::info FLW 997 [format "clock trim: %s at %.1f ps against the mean %.1f ps, %d of %d delay buffers taken out, %.1f ps estimated" \
    [$inst getName]/CLK $arrival $core_mean $best [llength $chain] $estimate]
}
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
utl::info FLW 998 [format "clock trim: setup %.2f to %.2f ps, hold %.2f to %.2f ps before the sampler chains change" \
  [expr {1e12 * $setup_before}] [expr {1e12 * $setup_after}] [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]

# ROUTING OF THE MERGED NETS
# The swaps above keep every wire. The global router comes in only now, because with it running a swap takes the
# wires off the swapped cell's nets (eco_vt.tcl).
if {[dict size $bypassed]} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(TOP_FLOW)/global_route.tcl
  global_route -start_incremental
  dict for {name chain} $bypassed {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set net [dict get $merged $name]
    $clock_pin disconnect
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    $clock_pin connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  set_thread_count $::env(ECO_ROUTE_CORES)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set out_report [file rootname $::env(ECO_OUT)]_drc.rpt
  file delete -force $out_report
  detailed_route -droute_end_iter 24 -verbose 1 -output_drc $out_report
  if {![file exists $out_report]} {
    utl::error FLW 945 "detailed routing wrote no violation report ($out_report)"
  }
  set count 0
  set source [open $out_report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^violation type: } $line]} {
      incr count
    }
  }
  close $source
  if {$count} {
    utl::warn FLW 944 "detailed routing: $count violations remain (report: $out_report)"
  } else {
    utl::info FLW 949 "detailed routing: 0 violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
write_db $::env(ECO_OUT)
