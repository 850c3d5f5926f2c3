read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# SRAM TURNED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(\d+)} [$inst getName] -> way] && $way == 1} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# ROW AND CELL IN A HALO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set ram [$inst getBBox]
    break
  }
}
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block bad_row $site [$ram xMax] [expr {[$ram yMin] + 10 * $micron}] R0 HORIZONTAL 10 [$site getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$ram xMax] + $micron / 4}] [expr {[$ram yMin] + 10 * $micron}]
    break
  }
}

# RESULT PIN ON THE NORTH EDGE
set bterm [$block findBTerm {res_data[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {10 * $micron}] [expr {$top - 100}] [expr {10 * $micron + 24}] $top
$bpin setPlacementStatus PLACED

# FLOP WITHOUT SCAN
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] bad_plain_flop]
$flop setLocation [expr {5 * $micron}] [expr {5 * $micron}]
$flop setPlacementStatus PLACED

file mkdir [file dirname $::env(CHECK_BAD)]
write_db $::env(CHECK_BAD)
