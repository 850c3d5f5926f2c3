read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# LATE SINK
# Eight buffers in series between one clock pin and its leaf net delay that sink alone, by about 150 ps at SS.
# A partition's clock pin is taken at the top, the first scan flop by name in a partition.
set target [expr {[info exists ::env(CHECK_PIN)] ? $::env(CHECK_PIN) : ""}]
if {$target eq ""} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [$inst getName]
    }
  }
  set partition [$block findInst u_partition_3]
  set target [expr {$partition ne "NULL" ? "u_partition_3/clk" : "[lindex [lsort $flops] 0]/CLK"}]
}
set separator [string last / $target]
set inst [$block findInst [string range $target 0 [expr {$separator - 1}]]]
if {$inst eq "NULL"} {
  error "no instance for $target"
}
set iterm [$inst findITerm [string range $target [expr {$separator + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "no connected pin $target"
}
set previous [$iterm getNet]
$iterm disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$inst getLocation] x y
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $master clock_delay_$i]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_delay_net_$i]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$iterm connect $previous

puts "clocks bad case: $target delayed by eight buffers"
file mkdir [file dirname $::env(CHECK_BAD)]
write_db $::env(CHECK_BAD)
