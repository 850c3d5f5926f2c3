# LAST ROUTING VIOLATIONS
# The repair stage's detailed routing stops at iteration 24 and logs what is left (FLW-0977). In a trial of the
# repair stage on run 26's routed database, six markers stayed on M3 beside a VDD via stack of the M5 straps at
# x = 563.2 um: spacing and shorts between VDD and four signal nets whose pins sit under it (u_insert_engine/_09145_
# and _08862_ among them). Routed again in the second round's detailed routing, they kept their markers.
# This stage moves the cells whose pins lie within ECO_CLEAN_REACH um of a marker out of a blockage around it, and
# routes again the nets of the moved cells and the signal nets of the cells beside them. Without markers the database is written unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_CLEAN_REACH) * $micron)}]

# MARKERS
# The repair stage writes one report a routing round; the last one that exists holds what is left.
set drc_report ""
foreach candidate $::env(ECO_DRC_REPORTS) {
  if {[file exists $candidate]} {
    set drc_report $candidate
  }
}
if {$drc_report eq ""} {
  utl::error FLW 943 "routing markers: none of $::env(ECO_DRC_REPORTS) exists"
}
set boxes {}
set names {}
set report [open $drc_report]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    set nets {}
    # Read as text, not as a Tcl list, which would drop the backslashes of escaped names.
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [list [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] [expr {round($x1 * $micron)}] \
      [expr {round($y1 * $micron)}] $nets]
    lappend names {*}$nets
  } elseif {[string trim $line] ne "" && ![regexp {^violation type: } $line]} {
    utl::error FLW 957 "routing markers: line not read in $drc_report: $line"
  }
}
close $report
utl::info FLW 956 "[llength $boxes] routing markers in [file tail $drc_report] on nets [lsort -unique $names]"

# CELLS AT THE MARKERS
set moved {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1 nets
  foreach name $nets {
    # The router writes names as the database holds them, bus bits of a flattened module with escaped brackets.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 948 "routing markers: net $name is not in the database"
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {[$pin xMax] + $reach >= $x0 && [$pin xMin] - $reach <= $x1 && [$pin yMax] + $reach >= $y0 \
          && [$pin yMin] - $reach <= $y1} {
        dict set moved [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
if {[llength $boxes] && [dict size $moved] == 0} {
  utl::error FLW 954 "routing markers: no pin of the marked nets lies within $::env(ECO_CLEAN_REACH) um of a marker"
}

if {[dict size $moved]} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(TOP_FLOW)/global_route.tcl
  global_route -start_incremental
  set before {}
  foreach inst [dict values $moved] {
    dict set before [$inst getName] [$inst getLocation]
  }
  # A placement blockage of half ECO_CLEAN_REACH around each marker, over its rows, keeps the marked cells from
  # their places, and the legalizer, with every other cell locked, finds each the nearest free place outside it.
  set half [expr {$reach / 2}]
  set blockages {}
  foreach marker $boxes {
    lassign $marker x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] \
      [expr {$y1 + $half}]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst [dict values $moved] {
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    utl::info FLW 947 [format "%s moved by %.3f um in x and %.3f um in y" [$inst getName] \
      [expr {($nx - $x) / double($micron)}] [expr {($ny - $y) / double($micron)}]]
  }

  # Nets of the moved cells, and the signal nets of the cells beside their old and new places, are routed again.
  set changed {}
  foreach inst [dict values $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  # The router can stop with DRT-1231 on a pin of a net that this stage did not touch. Such a net is routed again
  # from the start, because a second detailed_route in the session that stopped begins from thousands of
  # violations. The pins come from ECO_CLEAN_PIN_FILES, one name a line as the router writes it.
  foreach pin_file $::env(ECO_CLEAN_PIN_FILES) {
    set source [open $pin_file]
    foreach line [split [read $source] "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string index $name 0] eq "#"} {
        continue
      }
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]]
      }
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]] eq "NULL" \
          || [$iterm getNet] eq "NULL"} {
        utl::error FLW 939 "pin $name of $pin_file is not a connected pin in the database"
      }
      dict set changed [[$iterm getNet] getName] [$iterm getNet]
      utl::info FLW 940 "$name: net [[$iterm getNet] getName] routed again from the start"
    }
    close $source
  }
  set areas {}
  foreach inst [dict values $moved] {
    lassign [dict get $before [$inst getName]] x y
    set box [$inst getBBox]
    lappend areas [list [expr {min($x, [$box xMin]) - $reach}] [expr {min($y, [$box yMin]) - $reach}] \
      [expr {max($x + [$box getDX], [$box xMax]) + $reach}] [expr {max($y + [$box getDY], [$box yMax]) + $reach}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set changed [$net getName] $net
          }
        }
      }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 946 "[dict size $moved] cells moved, [dict size $changed] nets routed again"
  global_connect
  # The moved cells' 28 nets are routed again globally with congestion allowed, and the detailed router settles it.
  # On run 34's repaired database the incremental router did not clear its overflow (8 tracks over GCell edges on
  # M2, M3, M5 and M6 in a trial), took the non-default rule off a partition's clock trunk (GRT-0273) and was still
  # routing after 40 minutes, when it was stopped. With 5 iterations and congestion allowed it returned in seconds.
  # Sign-off's routing and DRC checks judge the result.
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
