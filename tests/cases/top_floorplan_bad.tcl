read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# PARTITION TURNED
set partition [$block findInst u_partition_2]
set box [$partition getBBox]
set x [$box xMin]
set y [$box yMin]
$partition setPlacementStatus PLACED
$partition setOrient R180
$partition setLocation $x $y
$partition setPlacementStatus FIRM

# WIDE CHANNEL
set partition [$block findInst u_partition_5]
$partition setPlacementStatus PLACED
$partition setLocation [expr {[[$partition getBBox] xMin] + 6 * $micron}] [[$partition getBBox] yMin]
$partition setPlacementStatus FIRM

# RESULT PIN ON THE NORTH EDGE
set bterm [$block findBTerm {res_data[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set top [[$block getDieArea] yMax]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {20 * $micron}] [expr {$top - 100}] [expr {20 * $micron + 24}] $top
$bpin setPlacementStatus PLACED

# REQUEST PIN ABOVE THE WRONG PARTITION
set bterm [$block findBTerm {req_data[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {([[[$block findInst u_partition_7] getBBox] xMin] + [[[$block findInst u_partition_7] getBBox] xMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer M5] $x [expr {$top - 100}] [expr {$x + 24}] $top
$bpin setPlacementStatus PLACED

file mkdir [file dirname $::env(CHECK_BAD)]
write_db $::env(CHECK_BAD)
