# STUBS TO A PIN THAT LEFT
# A signal net reaches an M1 pin through a V1 via; no signal is routed on M1 (MIN_ROUTING_LAYER = M2). Where a stage
# takes a pin off a routed net and keeps the net's wire, as the balance stage (eco_balance.tcl) does with the clock
# leaf that the reset synchronizer's second flop leaves, the wire keeps its way down to the pin's old place: a V1 via
# whose M1 enclosure lies on no pin of the net and is smaller than the M1 minimum area (M1.A.1).
# This stage takes each such via out of its wire and changes nothing else. It does not route the net again, because
# the incremental global and detailed routing of a clock leaf also routes again the clock root, the trunks, the
# partition taps and their delay buffers' nets, which would move the balanced clocks.
# Each wire is written again from its own decoded path list (the router's patch rectangles included), less the via,
# and read back; the stage stops if the result differs from the old wire in anything but the via, or if a via that it
# cannot take out alone is found. Without such vias the database is written unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# The wire as a list of operations {kind junction_id fields...}, in the decoder's order.
proc ::decode_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list PATH -1 [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend ops [list JUNCTION -1 [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The rectangle's offsets from the last point are the four data words from its opcode on (read back below).
      set id [$decoder getJunctionId]
      lappend ops [list RECT $id [$wire getData $id] [$wire getData [expr {$id + 1}]] \
        [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend ops [list ITERM -1 [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list BTERM -1 [$decoder getBTerm]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend ops [list RULE -1 [$decoder getRule]]
    } else {
      utl::error FLW 922 "[[$wire getNet] getName]: wire operation $op (short or virtual wire) not handled"
    }
  }
  return $ops
}

# One operation as text, without junction ids, which change when an operation is taken out.
proc ::op_text {op} {
  set fields [lassign $op kind id]
  set text $kind
  foreach field $fields {
    if {[string match _*_p_odb__* $field]} {
      append text " [$field getName]"
    } else {
      append text " $field"
    }
  }
  return $text
}

# V1 vias on none of the net's pins, as a list of indices into ops.
proc ::stub_vias {net ops} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set found {}
  set index 0
  foreach op $ops {
    set kind [lindex $op 0]
    if {$kind in {VIA TECH_VIA} && [[[lindex $op 2] getBottomLayer] getName] eq "M1"} {
      lassign [lrange $op 3 4] x y
      set on_pin 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        lappend found $index
      }
    }
    incr index
  }
  return $found
}

# Indices of the operations to take out for the via at index: the whole path where it is a path of its own that
# starts on M1 at the via (M1 point, via up), or the via alone where it ends its path. Anything else stops the stage.
proc ::stub_ops {net ops index} {
  set via [lindex $ops $index]
  set via_id [lindex $via 1]
  set start $index
  while {$start > 0 && [lindex $ops $start 0] ni {PATH JUNCTION}} {
    incr start -1
  }
  set end $index
  while {$end + 1 < [llength $ops] && [lindex $ops [expr {$end + 1}] 0] ni {PATH JUNCTION}} {
    incr end
  }
  set path [lrange $ops $start $end]
  set kinds [lmap op $path {lindex $op 0}]
  set where [format "(%.3f, %.3f) um" [ord::dbu_to_microns [lindex $via 3]] [ord::dbu_to_microns [lindex $via 4]]]
  if {$kinds eq [list PATH POINT [lindex $via 0]] && [[lindex $path 0 2] getName] eq "M1"} {
    set remove [list $start [expr {$start + 1}] $index]
    set ids [list [lindex $path 1 1] $via_id]
  } elseif {$index == $end && $index > $start + 1} {
    set remove [list $index]
    set ids [list $via_id]
  } else {
    utl::error FLW 923 "[$net getName]: the V1 via at $where is not alone at the end of its path ($kinds)"
  }
  foreach op $ops {
    if {[lindex $op 0] eq "JUNCTION" && [lindex $op 4] in $ids} {
      utl::error FLW 924 "[$net getName]: another path branches from the V1 via at $where"
    }
  }
  utl::info FLW 925 "[$net getName]: V1 via at $where on none of its pins taken out ([join [lmap i $remove \
    {op_text [lindex $ops $i]}] {, }])"
  return $remove
}

# The wire written again from ops.
proc ::encode_wire {wire ops} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set fields [lassign $op kind id]
    set rule ""
    if {$kind in {PATH JUNCTION} && $i + 1 < $count && [lindex $ops [expr {$i + 1}] 0] eq "RULE"} {
      set rule [lindex $ops [expr {$i + 1}] 2]
    }
    switch $kind {
      PATH {
        lassign $fields layer type
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      JUNCTION {
        # The decoder gives the junction's point next; the encoder starts the path there.
        lassign $fields layer type junction
        set point [lindex $ops [expr {$i + 1 + ($rule ne "")}]]
        set new_junction [dict get $ids $junction]
        if {[lindex $point 0] eq "POINT_EXT"} {
          if {$rule eq ""} {
            $encoder newPathExt $new_junction [lindex $point 4] $type
          } else {
            $encoder newPathExt $new_junction [lindex $point 4] $type $rule
          }
        } elseif {$rule eq ""} {
          $encoder newPath $new_junction $type
        } else {
          $encoder newPath $new_junction $type $rule
        }
        dict set ids [lindex $point 1] $new_junction
        set i [expr {$i + 1 + ($rule ne "")}]
      }
      RULE {
      }
      POINT {
        dict set ids $id [$encoder addPoint {*}$fields]
      }
      POINT_EXT {
        dict set ids $id [$encoder addPoint {*}$fields]
      }
      TECH_VIA {
        dict set ids $id [$encoder addTechVia [lindex $fields 0]]
      }
      VIA {
        dict set ids $id [$encoder addVia [lindex $fields 0]]
      }
      RECT {
        $encoder addRect {*}$fields
      }
      ITERM {
        $encoder addITerm [lindex $fields 0]
      }
      BTERM {
        $encoder addBTerm [lindex $fields 0]
      }
    }
  }
  $encoder end
}

set changed 0
set vias 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set ops [decode_wire $wire]
  set stubs [stub_vias $net $ops]
  if {[llength $stubs] == 0} {
    continue
  }
  set remove {}
  foreach index $stubs {
    lappend remove {*}[stub_ops $net $ops $index]
  }
  set kept {}
  set index 0
  foreach op $ops {
    if {$index ni $remove} {
      lappend kept $op
    }
    incr index
  }
  encode_wire $wire $kept
  # Read back: every operation but the vias taken out, in order, with its layer, wire type, rule, point, via,
  # rectangle and pin; a rectangle read wrongly above would show here as other offsets.
  set expected [lmap op $kept {op_text $op}]
  set now [decode_wire $wire]
  if {[lmap op $now {op_text $op}] ne $expected} {
    utl::error FLW 926 "[$net getName]: the wire written again differs from the old one beyond the V1 vias"
  }
  if {[llength [stub_vias $net $now]]} {
    utl::error FLW 927 "[$net getName]: a V1 via on none of its pins is left"
  }
  incr changed
  incr vias [llength $stubs]
}
utl::info FLW 928 "$vias V1 vias on none of their net's pins taken out of $changed nets"
write_db $::env(ECO_OUT)
