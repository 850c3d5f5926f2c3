# OUTLINE
# The partitions stand in one row along the south edge with the band above them. The block is five times as wide as
# it is tall, so the band grows when the row needs more width than the height allows.
set partition [[ord::get_db] findMaster lookup_partition]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set row_width [expr {8 * $partition_width + 8 * $::env(TOP_CHANNEL)}]
set height [expr {max($::env(TOP_SOUTH_GAP) + $partition_height + $::env(TOP_BAND), $row_width / 5.0)}]

# Four rows of 0.27 um keep the outline on the row grid.
set height [expr {ceil($height / 1.08) * 1.08}]
set width [expr {5 * $height}]
set margin 1.08
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
