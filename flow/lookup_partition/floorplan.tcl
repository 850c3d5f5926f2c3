set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# SRAMS BY WAY
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {(\d+)} [$inst getName] -> way]} {
      utl::error FLW 911 "no way number in SRAM instance [$inst getName]"
    }
    dict set rams $way $inst
  }
}
if {[lsort -integer [dict keys $rams]] ne {0 1 2 3}} {
  utl::error FLW 912 "expected the SRAMs of ways 0 to 3, found [dict keys $rams]"
}

# SRAM ROW
# Ways 0 and 1 face each other across the west pin channel and ways 2 and 3 across the east one. The outer edges
# keep one halo to the core, and the rest of the width parts the backs of ways 1 and 2 for a column of cells
# between the north and south halves. SRAM pins sit on M4 at a 0.288 um step from the origin, so its y lies on
# the 0.048 um M4 grid.
set halo 1.0
set channel 14.0
set ram_master [[dict get $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($micron)}]
set ram_height [expr {[$ram_master getHeight] / double($micron)}]
set middle [expr {$core_right - $core_left - 4 * $ram_width - 2 * $channel - 2 * $halo}]
set ram_y [expr {0.048 * round(($core_bottom + $core_top - $ram_height) / 2 / 0.048)}]

set x [expr {$core_left + $halo}]
foreach way {0 1 2 3} orient {MY R0 MY R0} gap [list $channel $middle $channel 0] {
  set x [expr {0.048 * round($x / 0.048)}]
  place_macro -macro_name [[dict get $rams $way] getName] -location [list $x $ram_y] -orientation $orient
  [dict get $rams $way] setPlacementStatus FIRM
  set x [expr {$x + $ram_width + $gap}]
}
utl::info FLW 913 [format "SRAM row at y %.3f um, pin channels %.1f um, middle gap %.2f um" $ram_y $channel $middle]

# KEEP-OUTS
foreach inst [dict values $rams] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($micron) - $halo}] [expr {[$box yMin] / double($micron) - $halo}] \
    [expr {[$box xMax] / double($micron) + $halo}] [expr {[$box yMax] / double($micron) + $halo}]]
}
