set block [ord::get_db_block]
set die [$block getDieArea]
set band_bottom [[[$block findInst u_partition_0] getBBox] yMax]

# NORTH: requests above their partitions, the clock at the middle
place_pin -pin_name clk -layer M5 -location [list [ord::dbu_to_microns [expr {[$die xCenter]}]] \
  [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.6} -force_to_die_boundary
for {set k 0} {$k < 8} {incr k} {
  set partition [[$block findInst u_partition_$k] getBBox]
  place_pin -pin_name req_valid\[$k\] -layer M5 -pin_size {0.024 0.6} -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [expr {([$partition xMin] + [$partition xMax]) / 2}]] \
    [ord::dbu_to_microns [$die yMax]]]
  set requests {}
  for {set bit [expr {58 * $k}]} {$bit < 58 * $k + 58} {incr bit} {
    lappend requests [get_ports req_data\[$bit\]]
  }
  set_io_pin_constraint -pin_names $requests \
    -region top:[ord::dbu_to_microns [$partition xMin]]-[ord::dbu_to_microns [$partition xMax]]
}

# SOUTH: results below their partitions
for {set k 0} {$k < 8} {incr k} {
  set partition [[$block findInst u_partition_$k] getBBox]
  set results [get_ports res_valid\[$k\]]
  for {set bit [expr {56 * $k}]} {$bit < 56 * $k + 56} {incr bit} {
    lappend results [get_ports res_data\[$bit\]]
  }
  set_io_pin_constraint -pin_names $results \
    -region bottom:[ord::dbu_to_microns [$partition xMin]]-[ord::dbu_to_microns [$partition xMax]]
}

# WEST: register port, resets and test, beside the band
set west [get_ports {reg_* rst_n test_mode scan_en scan_clk* scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $west \
  -region left:[ord::dbu_to_microns $band_bottom]-[ord::dbu_to_microns [$die yMax]]
