# Cuts every clock net whose sinks span more than span_limit um in x into parts of at most part_width um, and gives
# each part a copy of the net's driver at the centre of its sinks. The copy's inputs join the driver's input nets, so
# a clock gate's copy has the same clock and enables. Only drivers whose names match one of the patterns are copied,
# and only on nets that drive no other buffer of the tree: cut as well, an upper level's copies hung on one long net.
# Returns the nets that were changed.
proc ::split_long_leaves {span_limit part_width patterns} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set span_limit [expr {round($span_limit * $micron)}]
  set part_width [expr {round($part_width * $micron)}]
  set changed {}
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    set output "NULL"
    set sinks {}
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set output $iterm
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
        set load_output [[$iterm getInst] findITerm Y]
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] && $load_output ne "NULL" \
          && [$load_output getNet] ne "NULL"} {
          set inner 1
        }
      }
    }
    if {$driver eq "NULL" || [llength $sinks] < 2 || $inner} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$driver getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set left [lindex $sinks 0 0]
    set span [expr {[lindex $sinks end 0] - $left}]
    if {$span <= $span_limit} {
      continue
    }
    set parts [expr {int(ceil(double($span) / $part_width))}]
    set groups {}
    foreach sink $sinks {
      set part [expr {min($parts - 1, ([lindex $sink 0] - $left) * $parts / ($span + 1))}]
      dict lappend groups $part $sink
    }

    # the part nearest the driver keeps it
    lassign [$driver getLocation] driver_x driver_y
    set kept -1
    set nearest ""
    dict for {part members} $groups {
      set distance [expr {abs(([lindex $members 0 0] + [lindex $members end 0]) / 2 - $driver_x)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set kept $part
      }
    }
    dict set changed [$net getName] $net
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    dict for {part members} $groups {
      if {$part == $kept} {
        continue
      }
      set name [$driver getName]_part$part
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set part_net [odb::dbNet_create $block ${name}_net]
      $part_net setSigType CLOCK
      set x_sum 0
      set y_sum 0
      foreach member $members {
        incr x_sum [lindex $member 0]
        incr y_sum [lindex $member 1]
      }
      $copy setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
      $copy setPlacementStatus PLACED
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm [[$output getMTerm] getName]] connect $part_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      dict set changed [$part_net getName] $part_net
      incr copies
    }
  }
  utl::info FLW 962 "$copies clock driver copies on long leaves"
  return $changed
}
