# UPPER GRID
# M8 and M9 carry no signal, so the grid is built again on the routed database from the flow's own grid file, and
# only M8, M9 and the vias down to M7 change. pdngen extends a few M7 straps to the new top straps, where a signal
# may run, so every M7 strap is put back as it was and a via that then lands on no M7 strap is removed. The stage
# stops if anything below M8 differs from before.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

proc ::via_top {box} {
  foreach via [list [$box getBlockVia] [$box getTechVia]] {
    if {$via ne "NULL"} {
      return [[$via getTopLayer] getName]
    }
  }
  return ""
}

# Every supply shape that ends below M8, as {net kind layer box}.
proc ::lower_shapes {block} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set kind via
          set layer [via_top $box]
        } else {
          set kind wire
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni {M8 M9}} {
          lappend shapes [list $name $kind $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort $shapes]
}

set before [lower_shapes $block]
source $::env(TOP_FLOW)/pdn.tcl
pdngen -ripup
pdngen

# M7 AS BEFORE
set m7 {}
foreach shape $before {
  if {[lindex $shape 1] eq "wire" && [lindex $shape 2] eq "M7"} {
    dict set m7 $shape 1
  }
}
set layer [[ord::get_db_tech] findLayer M7]
set restored 0
set dropped 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set shape [list $name wire M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $m7 $shape]} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
set now [lower_shapes $block]
foreach shape [dict keys $m7] {
  if {$shape ni $now} {
    lassign $shape name kind layer_name x1 y1 x2 y2
    odb::dbSBox_create [lindex [[$block findNet $name] getSWires] 0] $layer $x1 $y1 $x2 $y2 STRIPE
    incr restored
  }
}

# vias to M8 whose centre lies on no M7 strap of their net
set removed 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [via_top $box] ne "M8"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set landed 0
      foreach shape [dict keys $m7] {
        lassign $shape net kind layer_name x1 y1 x2 y2
        if {$net eq $name && $x > $x1 && $x < $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 963 "M7: $dropped new shapes removed, $restored straps restored, $removed vias to M8 removed"

if {[lower_shapes $block] ne $before} {
  utl::error FLW 964 "the grid stage changed supply shapes below M8"
}
write_db $::env(ECO_OUT)
