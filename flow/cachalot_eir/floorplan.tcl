# PARTITIONS
# One row along the south edge, partition 0 at the west end, all in R0 so that their request pins face the band.
set block [ord::get_db_block]
set die [$block getDieArea]
# The channel is rounded down to whole sites. place_macro then puts each partition on the track grid of its pin
# layers, which moved partitions by up to one track and widened two channels of run 15 to 12.02 um, so the channel
# also keeps one track in hand.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tech [[ord::get_db] getTech]
set track [expr {max([[$tech findLayer M4] getPitch], [[$tech findLayer M5] getPitch])}]
set channel [expr {([ord::microns_to_dbu $::env(TOP_CHANNEL)] - $track) / $site_width * $site_width}]
set partition_width [[[$block findInst u_partition_0] getMaster] getWidth]
set row_width [expr {8 * $partition_width + 7 * $channel}]
set west_edge [expr {([$die dx] - $row_width) / 2 / $site_width * $site_width}]
set south_edge [ord::microns_to_dbu $::env(TOP_SOUTH_GAP)]
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$west_edge + $k * ($partition_width + $channel)}]
  place_macro -macro_name u_partition_$k -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $south_edge]] \
    -orientation R0
}
