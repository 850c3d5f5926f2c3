set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trunks run on M6 and the leaf trees on M4 and M5.
set_wire_rc -clock -layer M5

# FENCES
# The fences have done their work once the band is placed. Tree and repair buffers join no group, and inside the
# centre fence the nearest legal site for one of them would lie outside the band, so the fences go before the tree.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Fixed cells that a clock cell must not overlap: taps, the root multiplexers and the clock cells placed so far.
set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend ::fixed_boxes [$inst getBBox]
  }
}

# Places a cell on the row nearest to y, centred as near to x as the sites and the fixed cells allow, and fixes it
# there. The tree builder moves the drivers of the nets that it buffers, and legalization moves cells in the
# crowded centre by several rows, so every clock cell of the trunks is fixed.
proc ::place_fixed {inst x y} {
  set block [ord::get_db_block]
  set best ""
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x - $width < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $row
    }
  }
  set row_box [$nearest getBBox]
  set site [[$nearest getSite] getWidth]
  set left [expr {[$row_box xMin] + round(($x - $width / 2.0 - [$row_box xMin]) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::fixed_boxes {
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMin] < $left + $width \
        && [$box xMax] > $left} {
        set left [expr {[$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  $inst setOrient [$nearest getOrient]
  $inst setLocation $left [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [$inst getBBox]
}

proc ::clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_fixed $inst $x $y
  return $output
}

proc ::pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Disconnects every load of a net and returns the loads.
proc ::take_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  return $loads
}

# GEOMETRY
# The root is the clk pin at the middle of the north edge. Each pair's tap lies midway between the clock pins of its
# two partitions, in the band's bottom rows. The trunk of the farthest pair sets the length of every trunk. Each
# pair's buffers take rows of their own, so that the trunks that share places stack up.
set root_x [[$block getDieArea] xCenter]
set band_bottom [[[$block findInst u_partition_0] getBBox] yMax]
set band_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps {}
set length 0
foreach pair {0 1 2 3} {
  set west [lindex [pin_centre [[$block findInst u_partition_[expr {2 * $pair}]] findITerm clk]] 0]
  set east [lindex [pin_centre [[$block findInst u_partition_[expr {2 * $pair + 1}]] findITerm clk]] 0]
  dict set taps $pair [expr {($west + $east) / 2}]
  set length [expr {max($length, abs([dict get $taps $pair] - $root_x))}]
}
set ::band_top $band_top
set ::row_height $row_height
proc ::band_row {rows_down} {
  return [expr {$::band_top - ($rows_down + 1) * $::row_height}]
}
set tap_y [expr {$band_bottom + 3 * $row_height}]

# TRUNKS
# Every trunk has a buffer at the root, two more at a third and two thirds of the trunk length, and a tap, all
# heading from the root towards its pair's side. The inner pairs' taps lie at about a third of that length, so
# their trunks turn back at the second buffer, and every trunk has three segments of about one third each. At the
# tap, one buffer drives the two partitions' clock pins and another the band's registers of the pair.

# A net that ends on clock pins is a leaf to the global router, which keeps leaves off the clock layers. Ending on
# the partitions' pins, pair 1's tap net went round on M2 and M3 and reached its pins 27 ps after the others (run
# 15). A drop buffer right above each partition's clock pin makes the tap net an inner clock net on M6.

# The rule doubles the spacing and keeps the width. The kit allows only the widths of each layer's width table
# (0.032 um on M6, then 0.16 um), and trunks at double width left detailed routing stuck on M4 and M5 beside the
# power grid's vias.
create_ndr -name clock_trunk -width {*1} -spacing {*2}
set trunk_master BUFx16f_ASAP7_75t_SL
set trunk_nets {}

# ROOT BUFFER
# The clk port drives one buffer in the top row beside the root multiplexers, and the buffer drives them, so that
# no logic meets the port without a buffer between.
set clk_net [[$block findBTerm clk] getNet]
set loads [take_loads $clk_net]
set root_net [clock_buffer clock_root $trunk_master $root_x [band_row 0] $clk_net]
foreach iterm $loads {
  $iterm connect $root_net
}
lappend trunk_nets $root_net
set leaf_nets {}
foreach pair {0 1 2 3} {
  set tap_x [dict get $taps $pair]
  set heading [expr {$tap_x < $root_x ? -1 : 1}]
  set net [[[$block findInst u_clock_mux_$pair/u_select] findITerm Y] getNet]
  set loads [take_loads $net]
  set net [clock_buffer clock_trunk_${pair}_0 $trunk_master $root_x [band_row [expr {1 + $pair}]] $net]
  lappend trunk_nets $net
  set net [clock_buffer clock_trunk_${pair}_1 $trunk_master [expr {$root_x + $heading * $length / 3}] \
    [band_row [expr {16 + $pair}]] $net]
  lappend trunk_nets $net
  set net [clock_buffer clock_trunk_${pair}_2 $trunk_master [expr {$root_x + $heading * 2 * $length / 3}] \
    [band_row [expr {16 + $pair}]] $net]
  lappend trunk_nets $net
  set partition_net [clock_buffer clock_tap_partition_$pair $trunk_master $tap_x $tap_y $net]
  lappend trunk_nets $partition_net
  set leaf_net [clock_buffer clock_tap_leaf_$pair BUFx12f_ASAP7_75t_SL $tap_x [expr {$tap_y + $row_height}] $net]
  lappend leaf_nets [$leaf_net getName]
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      regexp {u_partition_(\d)} [[$iterm getInst] getName] -> partition
      set drop_net [clock_buffer clock_drop_$partition BUFx4f_ASAP7_75t_SL [lindex [pin_centre $iterm] 0] $tap_y \
        $partition_net]
      $iterm connect $drop_net
    } else {
      $iterm connect $leaf_net
    }
  }
  utl::info FLW 950 [format "pair %d: trunk %.1f um to the tap at x %.1f um, %d loads" $pair \
    [expr {double($length) / $micron}] [expr {double($tap_x) / $micron}] [llength $loads]]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# REGISTER PORT
# The register port's multiplexer joins the others at the root, and its clock takes four stages from there to the
# port's registers at the west end.
# Its select joins the test_mode branch of the other multiplexers, since its own branch ends at the west end.
set next [$block findInst u_clock_mux_0/u_select_invert]
lassign [$next getLocation] x y
foreach name {u_select u_select_invert} {
  set inst [$block findInst u_clock_mux_reg/$name]
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  $inst setOrient [$next getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set select [[[$block findInst u_clock_mux_0/u_select] findITerm B2] getNet]
foreach pin {u_select/B2 u_select_invert/A} {
  set iterm [[$block findInst u_clock_mux_reg/[file dirname $pin]] findITerm [file tail $pin]]
  $iterm disconnect
  $iterm connect $select
}
set port_net [[[$block findInst u_clock_mux_reg/u_select] findITerm Y] getNet]
set loads [take_loads $port_net]
set port_x 0
foreach iterm $loads {
  incr port_x [lindex [pin_centre $iterm] 0]
}
set port_x [expr {$port_x / [llength $loads]}]
set net [clock_buffer clock_port_0 $trunk_master $root_x [band_row 5] $port_net]
for {set stage 1} {$stage <= 3} {incr stage} {
  set net [clock_buffer clock_port_$stage $trunk_master [expr {$root_x - $stage * ($root_x - $port_x) / 4}] \
    [band_row 20] $net]
}
set net [clock_buffer clock_tap_port BUFx12f_ASAP7_75t_SL $port_x [band_row 20] $net]
lappend leaf_nets [$net getName]
foreach iterm $loads {
  $iterm connect $net
}

# SHIFT CLOCKS AND REGISTER PORT CLOCK
# The four shift clocks and reg_clk run from the west pins to the root multiplexers through buffers at the same
# four places, so that the shift clocks keep their offsets at the root.
set stage_master BUFx12f_ASAP7_75t_SL
set track 8
foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3 reg_clk} {
  set net [[$block findBTerm $port] getNet]
  set loads [take_loads $net]
  for {set stage 1} {$stage <= 4} {incr stage} {
    set net [clock_buffer clock_${port}_$stage $stage_master [expr {$stage * $root_x / 5}] [band_row $track] $net]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  incr track
}

# RESET PORT BUFFERS
# A reset port's budget counts from its domain's mean clock arrival, so its buffer stands at its synchronizer,
# not somewhere along the band.
foreach port {rst_n reg_rst_n} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set output [$buffer findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    if {$count} {
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}
global_connect

# LEAF TREES
# The tree builder makes only the leaf trees below the taps, so the trunks stay as built.
set_cts_config -apply_ndr none
# Clusters of at most 30 um keep each leaf short: at the default of 50 um, leaves along the band reached 190 um and
# their far registers saw clock slews of 150 to 370 ps once routed.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -clk_nets $leaf_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
