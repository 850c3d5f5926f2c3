# PINS BY SIDE
# Requests, maintenance, clock, reset and test pins come from the band on the north side. Results leave south.
set north {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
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
