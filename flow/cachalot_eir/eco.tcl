# DESIGN AND PARASITICS
# The routed database with its extracted wires at both corners, in the functional mode.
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
source $::env(TOP_SDC_FILE)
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

# EARLIER STAGES
# The clock balance and the shift repair changed cells and nets that this stage routes with its own.
set earlier {}
foreach variable {ECO_BALANCE_CELLS ECO_SHIFT_CELLS} {
  set list [open $::env($variable)]
  foreach name [split [string trim [read $list]]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend earlier $inst
    }
  }
  close $list
}
set list [open $::env(ECO_BALANCE_NETS)]
foreach name [split [string trim [read $list]]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed $name $net
  }
}
close $list

# REPAIR
# The flow's cells only, as in its own repair steps, and the lockup latches keep their DLLx1.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/global_route.tcl
# Read after an estimate, the extracted wires keep their values, and the nets that the repairs change or add are
# estimated. With the extraction alone they had no wire at all (EST-0027, the kit's Liberty has no wire-load model),
# and buffering failed on the credit-count drivers (RSZ-0075). The estimate is the placement's: from global routes,
# as first written, the repair stopped in run 25 on a fanout net whose route reached 1 of its 24 pins (RSZ-0074 at
# u_insert_engine/net6650), with buffering and without.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
global_route -start_incremental
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 20 -cap_margin 10
}
# Without buffer removal, as in the second round: the shift stage's hold buffers sit on functional paths too, and
# removing one undoes that stage's repair. On run 33's database the first removal the repair chose was such a
# buffer (hold10920), and incremental global routing stopped on it (GRT-0703, no segment of the loaded guides ends at
# its pin). Without the move the same repair ended at +15.2 ps on the placement estimate, with 46 cells resized,
# 12 buffers inserted and 13 pin swaps.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 8
report_worst_slack -max
report_worst_slack -min

# LEGALIZING AND ROUTING
# Only new and resized cells move, so that the untouched cells keep their wires. Every net on a new, moved or
# resized cell is routed again, and so are the signal nets of the cells beside such a cell and in the rows above and
# below it, whose pin access the new neighbour changes. The neighbours' clock nets keep their wires, so that the tree
# stays as it was timed: routed again, about 100 leaves moved the clock arrivals that the repair had used.
proc ::eco_legalize {before} {
  set block [ord::get_db_block]
  set locked {}
  set moved {}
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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $inst
    }
  }
  return $moved
}

proc ::eco_route {moved changed remake} {
  set block [ord::get_db_block]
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

  # Incremental global routing routes only the nets that it knows or that are created in its session. The nets that
  # the balance stage created had no wire and no guide here, and 19 of them stayed open in run 20, although a pin
  # connected again marked them. In the first round (remake 1) each net without a wire is made again under its own
  # name, before the changed nets lose theirs. The second round's nets are all made inside this process, which the
  # router knows, and making them again there crashed OpenROAD in run 22 (signal 11 after FLW-0971): that round
  # only counts them.
  set unrouted 0
  set unwired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set name [$net getName]
    lappend unwired $name
    if {!$remake} {
      continue
    }
    set copy [odb::dbNet_create $block ${name}_eco_copy]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy
    }
    if {[dict exists $changed $name]} {
      dict set changed $name $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    incr unrouted
  }
  utl::info FLW 971 "[llength $unwired] nets without a wire, $unrouted of them made again for routing\
    (first: [lrange $unwired 0 9])"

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
  set_thread_count $::env(ECO_ROUTE_CORES)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  eco_detailed_route
}

# DETAILED ROUTING
# In run 23 the first round's routing reached 1 violation (M3 spacing to a VSS via stack) at iteration 21 and held
# it past iteration 53, at about a minute an iteration. Routing stops at iteration 24 here. In run 24 two passes
# more on the named nets' guides kept the same marker in both rounds (59 minutes), and the sign-off routing check
# found none there, so the markers are only logged and left to that check.
proc ::eco_detailed_route {} {
  set report [file rootname $::env(ECO_OUT)]_drc_[incr ::eco_route_pass].rpt
  file delete -force $report
  detailed_route -droute_end_iter 24 -verbose 1 -output_drc $report
  if {![file exists $report]} {
    utl::error FLW 978 "detailed routing wrote no violation report ($report)"
  }
  set count 0
  set nets {}
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach item $sources {
        if {[regexp {^net:(.+)$} $item -> name] && $name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $source
  if {$count} {
    utl::warn FLW 977 "detailed routing: $count violations remain (nets: $nets, report: $report)"
  } else {
    utl::info FLW 976 "detailed routing: 0 violations"
  }
}

set moved [eco_legalize $before]
eco_route [concat $moved $earlier] $changed 1

# SECOND ROUND ON THE ROUTED WIRES
# The repair times the nets that it changes on estimates. In run 19 their routing took setup from +15.4 ps at the
# repair to -16.6 ps on the extracted result, and in run 25 from +16.8 to -41.6 ps. The routed block is extracted
# and repaired once more, and only that round's changes are routed again.
# The extraction runs in a session of its own on the first round's database (extract.tcl): in this session it would
# encode every wire again without the router's patch shapes, and this session writes the database.
set round_one [file rootname $::env(ECO_OUT)]_round1.odb
write_db $round_one
set ::env(EXTRACT_ODB) $round_one
set ::env(EXTRACT_SPEF) [file rootname $::env(ECO_OUT)]_routed.spef
if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash $::env(TOP_FLOW)/extract.tcl \
      > [file rootname $::env(ECO_OUT)]_extract.log 2>@1} message]} {
  utl::error FLW 958 "second round: the extraction session failed ([file rootname $::env(ECO_OUT)]_extract.log): $message"
}
set spef $::env(EXTRACT_SPEF)
# The changed nets are estimated from placement, as in the first round, and the extracted wires are read over that
# estimate. With global-route estimates both repairs of this round stopped at once in run 25 (RSZ-0074 on a route
# kept from the first round's session), and six load pins stayed over the slew limit at sign-off.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
# Data slew over the limit (320 ps at SS) is repaired on the extracted wires, where the first round's estimates had
# left ten pins over it in run 20.
# Without buffer removal: in run 21 the removal move's slew estimate crashed OpenROAD here (signal 11 in
# Resizer::stitchTrees under UnbufferMove, on the credit-count drivers that also log RSZ-0075).
# A repair that stops with an error is logged (FLW-0974), and the round goes on with what it changed.
foreach step {
  {repair_design -slew_margin 5 -cap_margin 5}
  {repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal}
  {repair_timing -hold -hold_margin 4}
} {
  if {[catch $step message]} {
    utl::warn FLW 974 "second round: '[lindex $step 0] [lindex $step 1]' stopped: $message"
  }
}
report_worst_slack -max
report_worst_slack -min
set moved [eco_legalize $before]
utl::info FLW 969 "second round: [llength $moved] cells changed"
if {[llength $moved]} {
  eco_route $moved {} 0
} else {
  global_route -end_incremental
}

# NETS WITHOUT A WIRE
# Counted for the log only; sign-off's routing check judges the nets.
set unwired {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unwired [$net getName]
  }
}
utl::info FLW 972 "after routing, [llength $unwired] signal nets without a wire (first: [lrange $unwired 0 9])"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
