# PINS BY SIDE
# Requests, maintenance, clock, reset and test pins come from the band on the north side. Results leave south.
set block [ord::get_db_block]
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[string match res_* $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south

# CLOCK PIN
# clk enters at the middle of the north edge, where the band's pair trunk drops onto the partition.
set micron [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $micron}]
set_io_pin_constraint -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names clk
