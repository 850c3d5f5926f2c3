# THRESHOLD-VOLTAGE VARIANTS
# The kit draws a cell's R, L and SL variants alike, but a swap is made only where size and every pin shape match,
# so that no wire needs routing again.
proc ::pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

proc ::same_layout {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return 1
}

# The master of the same function and size at threshold suffix R, L or SL, or NULL.
proc ::threshold_variant {master suffix} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem]} {
    return NULL
  }
  set other [[ord::get_db] findMaster $stem$suffix]
  if {$other eq "NULL" || $other eq $master || ![same_layout $master $other]} {
    return NULL
  }
  return $other
}

# The database instance of a timing pin, or NULL for a port. Names with brackets are escaped in the database, so
# findInst on the timing name misses them.
proc ::pin_instance {pin} {
  if {[$pin is_top_level_port]} {
    return NULL
  }
  return [sta::sta_to_db_inst [$pin instance]]
}
