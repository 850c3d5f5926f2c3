# SCAN FLOPS
# swapMaster refuses masters with different pins, so each flop is rebuilt under its own name with the scan
# master, keeping its D, CLK and QN nets. SE goes to scan_en and SI to a tie-low cell until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops_per_tie 16

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    utl::error FLW 901 "[$inst getName] is a $master, which has no scan twin in the flow"
  }
}

set swapped 0
set tie_net NULL
foreach flop $flops {
  lassign $flop inst scan_master_name
  if {$swapped % $flops_per_tie == 0} {
    set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / $flops_per_tie}]]
    set tie_net [odb::dbNet_create $block scan_si_[expr {$swapped / $flops_per_tie}]]
    [$tie findITerm [lindex $::env(TIELO_CELL_AND_PORT) 1]] connect $tie_net
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

global_connect
utl::info FLW 902 "Scan flops: $swapped swapped, [expr {($swapped + $flops_per_tie - 1) / $flops_per_tie}] tie cells"
