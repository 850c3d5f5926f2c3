read_db $::env(CHECK_SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT SHARE
# Every RVT cell takes its SLVT twin, which leaves about half the cells in SLVT.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}

# HOLD BUFFERS AND UTILIZATION
# Unconnected RVT buffers named as repair_timing names its hold buffers, worth a quarter of the cell area, also
# lift the utilization over its limit.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
set count [expr {int(ceil(0.25 * $cell_area / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $i}]
}

puts "cells bad case: $swapped cells swapped to SLVT, $count hold buffers added"
file mkdir [file dirname $::env(CHECK_BAD)]
write_db $::env(CHECK_BAD)
