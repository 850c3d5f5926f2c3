# Buffers from port buffering and repair join no fence, and one that lands in a fence, or on a partition just below
# it, cannot be legalized there. Each such cell joins the fence above it before every detailed placement.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 55]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] - $reach && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}
