set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# LEAF BUFFERS
# Only buffers that reach the clock port through buffers alone count, so that no SRAM lands behind a clock gate.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      dict set leaves $driver 1
    }
  }
}
foreach leaf [dict keys $leaves] {
  if {![ungated [[$leaf findITerm A] getNet]]} {
    dict unset leaves $leaf
  }
}

# SRAM CLOCK PINS
# Each SRAM hangs on the register tree through a copy of the leaf buffer nearest to its clock pin, fed from the
# same branch and placed in the pin channel, so it is clocked with the registers around it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  set best 1e12
  foreach leaf [dict keys $leaves] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  regexp {(\d+)} [$inst getName] -> way
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$way]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$way]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set ram_box [$inst getBBox]
  if {$pin_x - [$ram_box xMin] < [$ram_box xMax] - $pin_x} {
    set x [expr {[$ram_box xMin] - 2 * $micron - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$ram_box xMax] + 2 * $micron}]
  }
  $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 "[$inst getName] clocked by [$buffer getName], a copy of [$nearest getName]\
    [format %.1f [expr {double($best) / $micron}]] um away"
}

# CLOCK PIN BUFFER
# The tree's root stands near the middle of the partition, so the clock pin would drive 27 fF of wire and two
# root buffers. A buffer at the pin takes that load, and the band's driver sees one input.
set port [$block findBTerm clk]
set clock_net [$port getNet]
set root_net [odb::dbNet_create $block clknet_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin_name] connect $root_net
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_pin]
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $root_net
set port_box [$port getBBox]
$buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - 2 * $micron}]
$buffer setPlacementStatus PLACED

# CLOCK GATE ENABLES
# Each clock gate is clocked about 100 ps ahead of the registers that its enable logic starts from, and some
# enable drivers stand far from their gate. A buffer at the driver takes the wire, so the enable's slew, and with
# it the gate's setup time, stays small.
set enable_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set enable_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  lassign [$driver getLocation] x y
  lassign [$inst getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 10 * $micron} {
    set buffer [odb::dbInst_create $block $enable_buffer clock_enable_buffer_$enable_buffers]
    set buffered [odb::dbNet_create $block clock_enable_$enable_buffers]
    $enable disconnect
    $enable connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr enable_buffers
  }
}
utl::info FLW 942 "$enable_buffers clock gate enables buffered at their drivers"
global_connect

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(PARTITION_SDC_FILE)

# TIMING REPAIR
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
