source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# CHAIN HEAD LATCHES
# The shift clock reaches a top chain's first flop about 0.7 ns after the pin, and scan_in may change right after
# the pin's edge, so each top chain starts with a latch that is transparent while that flop's clock is high. It
# passes the new bit only once the flop has sampled, and the flop takes it at the next edge as before.
set block [ord::get_db_block]
set head_master [[ord::get_db] findMaster DHLx1_ASAP7_75t_R]
foreach chain {32 33} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    utl::error FLW 961 "scan_in\[$chain\] does not drive exactly one scan input"
  }
  set first [[lindex $loads 0] getInst]
  set latch [odb::dbInst_create $block $head_master scan_lockup_head_$chain]
  set latched [odb::dbNet_create $block scan_lockup_head_${chain}_q]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $latched
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $latched
  [$latch findITerm CLK] connect [[$first findITerm CLK] getNet]
  lassign [$first getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  if {[$first getGroup] ne "NULL"} {
    [$first getGroup] addInst $latch
  }
  utl::info FLW 960 "chain $chain: head latch before [$first getName]"
}

# SCAN PORT BUFFERS
# The chains are stitched after port buffering, so the top's own scan ports get their buffers here, next to
# their pins.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach port {scan_in[32] scan_in[33] scan_out[32] scan_out[33]} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set name scan_port_[regsub -all {\W} $port ""]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + 540}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
