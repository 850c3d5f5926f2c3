# Each group of top logic is fenced in a region across the band, centred where its wires meet. Other cells and
# later repair buffers stay outside a fence, so each is sized to take its cells at 30% density, well below the
# placement density, and is at least 30 um wide: the wire buffers of the long bus nets join a stage's fence later.
# The flow sources this file inside a procedure, so the names that place_in_band reads are declared global.
global block core band_bottom
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [$core yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= [[[$block findInst u_partition_0] getBBox] yMax]} {
    set band_bottom [expr {min($band_bottom, [[$row getBBox] yMin])}]
  }
}

proc partition_box {k} {
  return [[[ord::get_db_block] findInst u_partition_$k] getBBox]
}

proc place_in_band {name centre insts} {
  global block core band_bottom
  set area 0
  foreach inst $insts {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set half_width [expr {max($area / (0.6 * ([$core yMax] - $band_bottom)), [ord::microns_to_dbu 15])}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set left [expr {max([$core xMin] + int(($centre - $half_width - [$core xMin]) / $site) * $site, [$core xMin])}]
  set right [expr {min([$core xMin] + int(($centre + $half_width - [$core xMin]) / $site) * $site, [$core xMax])}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $left $band_bottom $right [$core yMax]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 921 [format "region %s: %d cells, x %.1f to %.1f um" $name [llength $insts] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

# BUS STAGES
# The partitions that a cell drives, also through up to two inverters after it. Every stage register is a flop with
# only an inverted output, so its own net reaches the partitions through an inverter. Counted on its own net alone,
# each of pair 0's and pair 3's stage registers went to the centre fence, about 400 um from its partitions, and only
# its inverter stood in the stage's fence (release run, record "Top closure 3").
proc partitions_reached {inst depth} {
  set reached {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {[regexp {^u_partition_(\d)$} [$cell getName] -> k]} {
        lappend reached $k
      } elseif {$depth > 0 && [string match INV* [[$cell getMaster] getName]]} {
        lappend reached {*}[partitions_reached $cell [expr {$depth - 1}]]
      }
    }
  }
  return $reached
}

# A downstream stage register drives only its own pair's partitions. Synthesis buffers are removed first, as
# global placement would remove them anyway, so that each register drives the partition pins itself. The upstream
# pair registers keep their generate block's name.
remove_buffers
set west_stage {}
set east_stage {}
set centre {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_maint_bus/gen_pair\\\[0\\\]*} $name]} {
    lappend west_stage $inst
    continue
  }
  if {[string match {u_maint_bus/gen_pair\\\[3\\\]*} $name]} {
    lappend east_stage $inst
    continue
  }
  if {[string match u_maint_bus/* $name]} {
    set reached [lsort -unique [partitions_reached $inst 2]]
    if {[llength $reached] && [lsearch -not -inline -all $reached {[01]}] eq ""} {
      lappend west_stage $inst
    } elseif {[llength $reached] && [lsearch -not -inline -all $reached {[67]}] eq ""} {
      lappend east_stage $inst
    } else {
      lappend centre $inst
    }
  } elseif {[regexp {^(u_insert_engine|u_bist_controller|u_control_regs|u_reset_pipe_root|u_reset_pipe_[12]|u_clock_mux_[0-3])/} $name]} {
    lappend centre $inst
  } elseif {[string match u_reset_pipe_0/* $name]} {
    lappend west_stage $inst
  } elseif {[string match u_reset_pipe_3/* $name]} {
    lappend east_stage $inst
  }
}
# The load-enable gate in front of each stage register stands beside it. A gate that drives anything outside the
# stage, such as the root register's output inverter, stays where it is.
foreach stage {west_stage east_stage} {
  foreach flop [set $stage] {
    set data [$flop findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    set only_stage 1
    foreach load [[$data getNet] getITerms] {
      if {[$load isInputSignal] && [lsearch -exact [set $stage] [$load getInst]] < 0} {
        set only_stage 0
      }
    }
    foreach driver [[$data getNet] getITerms] {
      set gate [$driver getInst]
      if {$only_stage && [$driver isOutputSignal] && [string match u_maint_bus/* [$gate getName]] \
        && [lsearch -exact $centre $gate] >= 0} {
        set centre [lsearch -all -inline -not -exact $centre $gate]
        lappend $stage $gate
      }
    }
  }
}
# Each stage stands at its pair boundary, with the outer pair's reset stage.
set west_boundary [expr {([[partition_box 1] xMax] + [[partition_box 2] xMin]) / 2}]
set east_boundary [expr {([[partition_box 5] xMax] + [[partition_box 6] xMin]) / 2}]
place_in_band west_stage $west_boundary $west_stage
place_in_band east_stage $east_boundary $east_stage

# CENTRE
# The engine, BIST controller, control registers, issuer and bus root sit at the middle of the band, next to the
# clock root. Left outside a fence, the counters of the control registers went down the channels between the
# partitions and along their south edge.
place_in_band centre [expr {([$core xMin] + [$core xMax]) / 2}] $centre

# REQUEST SAMPLES
# Each pipe's request count sample sits above its partition, below its req_valid pin, in the centre's fence for
# the middle pipes.
set samples {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lookup_sample\\\[(\d)\\\]\.sample} [$inst getName] -> k]} {
    dict lappend samples $k $inst
  }
}
# A sampler whose own fence would overlap the centre's joins the centre instead, since fences must not overlap.
set centre_box [lindex [[$block findRegion centre] getBoundaries] 0]
set half_width [ord::microns_to_dbu 15]
dict for {k insts} $samples {
  set box [partition_box $k]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x + $half_width > [$centre_box xMin] && $x - $half_width < [$centre_box xMax]} {
    foreach inst $insts {
      [[$block findRegion centre] getGroups] addInst $inst
    }
  } else {
    place_in_band request_sample_$k $x $insts
  }
}

# WEST END
# The register port's own registers sit next to its pins. Its core side is free to follow the control registers.
# Its clock multiplexer stays with them during placement, because a net from the root to the fence made global
# placement diverge, and joins the root when the tree is built.
set multiplexer [$block findInst u_clock_mux_reg/u_select]
set port_side [list $multiplexer [$block findInst u_clock_mux_reg/u_select_invert]]
foreach iterm [[[$multiplexer findITerm Y] getNet] getITerms] {
  lappend port_side [$iterm getInst]
}
place_in_band register_port [expr {[$core xMin] + [ord::microns_to_dbu 10]}] [lsort -unique $port_side]

# ROOT MULTIPLEXERS
# The four pair clock multiplexers stand side by side in the top row below the clk pin, each beside its select
# inverter, and are fixed there, so that every trunk starts at the pin. Room for the register port's multiplexer is
# left at their west end.
set top_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set cells {}
foreach name {u_clock_mux_0 u_clock_mux_1 u_clock_mux_2 u_clock_mux_3} {
  lappend cells [$block findInst $name/u_select_invert] [$block findInst $name/u_select]
}
set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}
set site [[$top_row getSite] getWidth]
set x [expr {([[$block getDieArea] xCenter] - $width * 5 / 8) / $site * $site + $width / 4}]
foreach inst $cells {
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x [[$top_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
