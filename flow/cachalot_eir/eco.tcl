# DESIGN AND PARASITICS
# The routed database with its extracted wires at both corners, in the functional mode.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set changed {}

# LONG CLOCK LEAVES
# The tree stage cuts every leaf wider than 60 um. The switch repeats that here for a database built before it.
if {![info exists ::env(ECO_SPLIT_LEAVES)] || $::env(ECO_SPLIT_LEAVES)} {
  source $::env(PROJECT_ROOT)/flow/common/split_leaves.tcl
  set changed [split_long_leaves 60 50 clkbuf_leaf_*]
}
global_connect

# RESET SYNCHRONIZER
# Placement put the core reset synchronizer's second flop 200 um from its first, next to the reset pipes that it
# feeds, and the path from rst_n to it missed its one-period bound by 28.9 ps at global routing (run 19). It moves
# beside the first flop, onto the first flop's clock leaf, and takes its data straight from its gate without the
# wire buffers. One buffer midway drives its output to the reset pipes.
set first [$block findInst {u_sync_core_reset/first_stage$_SDFF_PN0_}]
set second [$block findInst {u_sync_core_reset/q$_SDFF_PN0_}]
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
if {abs($second_x - $first_x) + abs($second_y - $first_y) > 20 * [$block getDbUnitsPerMicron]} {
  set old_clock [[$second findITerm CLK] getNet]
  [$second findITerm CLK] disconnect
  [$second findITerm CLK] connect [[$first findITerm CLK] getNet]
  foreach iterm [$old_clock getITerms] {
    set leaf [$iterm getInst]
    if {[llength [$old_clock getITerms]] == 1 && [$iterm isOutputSignal]} {
      set leaf_input [[$leaf findITerm A] getNet]
      dict set changed [$leaf_input getName] $leaf_input
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old_clock
    }
  }

  # data straight from the gate
  set data [$second findITerm D]
  set net [$data getNet]
  set chain {}
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  $data disconnect
  $data connect $net
  dict set changed [$net getName] $net
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # output buffer midway
  set output [[$second findITerm QN] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] eco_reset_sync_buffer]
  set buffered [odb::dbNet_create $block eco_reset_sync_net]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]
  $buffer setPlacementStatus PLACED
  $second setLocation [expr {$first_x + [[$first getMaster] getWidth]}] $first_y
  utl::info FLW 967 [format "reset synchronizer: second flop moved %.1f um, %d wire buffers removed" \
    [ord::dbu_to_microns [expr {abs($second_x - $first_x) + abs($second_y - $first_y)}]] [llength $chain]]
}

# CLOCK BALANCE ON THE EXTRACTED WIRES
# The tree stage matches the samplers and the partition clock pins on estimated wires, and routing moved them apart:
# four samplers 42 to 76 ps early against the core clock's mean arrival, where sign-off allows 41.65 ps, and the
# partition clock pins 32.1 ps apart, where the specification allows 25 (release run). Delay buffers go in front of
# each early pin until it is within 10 ps of its target at SS: for a sampler the mean arrival of all the core
# clock's registers, as sign-off takes it, and for a partition clock pin the latest of the eight. The repair that
# follows times the new arrivals.
source $::env(TOP_FLOW)/clock_arrival.tcl
set_propagated_clock [all_clocks]
proc ::delay_pin {pin target prefix} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  set count 0
  set before [mean_arrival [list $pin] slow]
  set arrival $before
  while {$target - $arrival > 10 && $count < 8} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${prefix}_$count \
      -net_name ${prefix}_${count}_net
    set arrival [mean_arrival [list $pin] slow]
    incr count
  }
  utl::info FLW 966 [format "%s: %d delay buffers, %.1f to %.1f ps against %.1f ps at SS, %.1f ps at FF" $pin $count \
    $before $arrival $target [mean_arrival [list $pin] fast]]
}
set latest 0.0
for {set k 0} {$k < 8} {incr k} {
  set latest [expr {max($latest, [mean_arrival [list u_partition_$k/clk] slow])}]
}
for {set k 0} {$k < 8} {incr k} {
  delay_pin clock_drop_$k/A [expr {$latest - [mean_arrival [list u_partition_$k/clk] slow] + \
    [mean_arrival [list clock_drop_$k/A] slow]}] eco_partition_delay_$k
}
set core_mean [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
  if {[regexp {^gen_lookup_sample\\?\[(\d)\\?\]} [$inst getName] -> pipe] && [$inst findITerm CLK] ne "NULL"} {
    delay_pin [$inst getName]/CLK $core_mean eco_sample_delay_$pipe
  }
}

# REPAIR
# The flow's cells only, as in its own repair steps, and the lockup latches keep their DLLx1.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/global_route.tcl
global_route -start_incremental
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 20 -cap_margin 10
}
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8
report_worst_slack -max
report_worst_slack -min

# LEGALIZING
# Only new and resized cells move, so that the untouched cells keep their wires.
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

# CHANGED NETS
# Every net on a new, moved or resized cell is routed again, and so are the signal nets of the cells beside such a
# cell and in the rows above and below it, whose pin access the new neighbour changes. The neighbours' clock nets
# keep their wires, so that the tree stays as it was timed: routed again, about 100 leaves moved the clock arrivals
# that the repair had used. The shift stage's nets come from its list.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  lappend moved $inst
}
if {[info exists ::env(ECO_SHIFT_CELLS)]} {
  set list [open $::env(ECO_SHIFT_CELLS)]
  foreach name [split [string trim [read $list]]] {
    lappend moved [$block findInst $name]
  }
  close $list
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
}
set micron [$block getDbUnitsPerMicron]
set reach [expr {2 * $micron}]
set neighbours {}
foreach inst $moved {
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / $row_height - 1}]} {$row * $row_height < [$box yMax] + $row_height} {incr row} {
    if {![dict exists $rows $row]} {
      continue
    }
    foreach entry [dict get $rows $row] {
      lassign $entry left right other
      if {$right + $reach >= [$box xMin] && $left - $reach <= [$box xMax]} {
        dict set neighbours [$other getName] $other
      }
    }
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}

# A kept wire that meets a pin of its net on a GCell edge ends on the border of a routing worker, and the worker on
# the far side finds no access point of that pin (DRT-1231 at rsp_data[91]/SI, cut at x = 483.93 um). Such nets are
# routed again too.
set routed [dict size $changed]
set grid [$block getGCellGrid]
set edges {}
foreach x [$grid getGridX] {
  dict set edges x$x 1
}
foreach y [$grid getGridY] {
  dict set edges y$y 1
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } else {
      continue
    }
    if {![dict exists $edges x$x] && ![dict exists $edges y$y]} {
      continue
    }
    set layer [$decoder getLayer]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $layer} {
            dict set changed [$net getName] $net
          }
        }
      }
    }
  }
}
rename $decoder ""

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[llength $moved] changed cells, [dict size $neighbours] cells beside them,\
  [expr {[dict size $changed] - $routed}] nets meeting a pin on a GCell edge, [dict size $changed] nets routed again"
global_connect
global_route -end_incremental

# ROUTING
set_thread_count $::env(ECO_ROUTE_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
