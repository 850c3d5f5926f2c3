# DESIGN AND PARASITICS
# The routed database with its extracted wires at both corners, in the functional mode. The moves and delay buffers
# of this stage come ahead of both repairs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/final_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The constraints come after the extracted wires: the port budgets refer to the register whose clock arrives
# nearest the mean, and chosen without wires that was another register, of another arrival, than in sign-off. On
# run 24's database after the swap stages, the request inputs' shift hold at FF read +4.0 ps in such a session and
# -0.9 ps in a session in sign-off's order.
source $::env(TOP_SDC_FILE)

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set changed {}

# RESET SYNCHRONIZER
# Placement put the core reset synchronizer's second flop 200 um from its first, next to the reset pipes that it
# feeds, and the path from rst_n to it missed its one-period bound by 28.9 ps at global routing (run 19). It moves
# beside the first flop, onto the first flop's clock leaf, and takes its data straight from its gate without the
# wire buffers. One buffer midway drives its output to the reset pipes.
proc ::source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set first [$block findInst {u_sync_core_reset/first_stage$_SDFF_PN0_}]
set second [$block findInst {u_sync_core_reset/q$_SDFF_PN0_}]
lassign [$first getLocation] first_x first_y
lassign [$second getLocation] second_x second_y
if {abs($second_x - $first_x) + abs($second_y - $first_y) > 20 * [$block getDbUnitsPerMicron]} {
  set old_clock [[$second findITerm CLK] getNet]
  [$second findITerm CLK] disconnect
  [$second findITerm CLK] connect [[$first findITerm CLK] getNet]
  foreach iterm [$old_clock getITerms] {
    set leaf [$iterm getInst]
    if {[llength [$old_clock getITerms]] == 1 && [$iterm isOutputSignal]} {
      set leaf_input [[$leaf findITerm A] getNet]
      dict set changed [$leaf_input getName] $leaf_input
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $old_clock
    }
  }

  # data straight from the gate
  set data [$second findITerm D]
  set net [$data getNet]
  set chain {}
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  $data disconnect
  $data connect $net
  dict set changed [$net getName] $net
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # scan enable from the first flop's net
  # The flop kept its scan-enable net, whose buffer stayed 200 um away, and its SE pin then had 364.5 ps of slew at SS
  # (run 20). It takes the first flop's net when both come from the same port through buffers only.
  set enable [$second findITerm SE]
  set old_enable [$enable getNet]
  set new_enable [[$first findITerm SE] getNet]
  if {$old_enable ne $new_enable && [source_port $old_enable] ne "" && [source_port $old_enable] eq [source_port $new_enable]} {
    $enable disconnect
    $enable connect $new_enable
    dict set changed [$old_enable getName] $old_enable
    dict set changed [$new_enable getName] $new_enable
    utl::info FLW 970 "reset synchronizer: scan enable of the second flop from [$new_enable getName]"
  }

  # output buffer midway
  set output [[$second findITerm QN] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] eco_reset_sync_buffer]
  set buffered [odb::dbNet_create $block eco_reset_sync_net]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}]
  $buffer setPlacementStatus PLACED
  $second setLocation [expr {$first_x + [[$first getMaster] getWidth]}] $first_y
  utl::info FLW 967 [format "reset synchronizer: second flop moved %.1f um, %d wire buffers removed" \
    [ord::dbu_to_microns [expr {abs($second_x - $first_x) + abs($second_y - $first_y)}]] [llength $chain]]
}

# CLOCK BALANCE ON THE EXTRACTED WIRES
# The tree stage matches the samplers and the partition clock pins on estimated wires, and routing moved them apart:
# four samplers 42 to 76 ps early against the core clock's mean arrival, where sign-off allows 41.65 ps, and the
# partition clock pins 32.1 ps apart, where the specification allows 25 (release run). Delay buffers go in front of
# each early pin until it is within 10 ps of its target at SS: for a sampler the mean arrival of all the core
# clock's registers, as sign-off takes it, and for a partition clock pin the latest of the eight. Both repairs that
# follow time the new arrivals. Placed after the shift repair in run 19, the sampler buffers took the request paths
# into the samplers to -24.1 ps of hold in shift at FF.
source $::env(TOP_FLOW)/clock_arrival.tcl
set_propagated_clock [all_clocks]
proc ::delay_pin {pin target prefix} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  set count 0
  set before [mean_arrival [list $pin] slow]
  set arrival $before
  while {$target - $arrival > 10 && $count < 8} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${prefix}_$count \
      -net_name ${prefix}_${count}_net
    set arrival [mean_arrival [list $pin] slow]
    incr count
  }
  utl::info FLW 966 [format "%s: %d delay buffers, %.1f to %.1f ps against %.1f ps at SS, %.1f ps at FF" $pin $count \
    $before $arrival $target [mean_arrival [list $pin] fast]]
}
# CLOCK LEAF SLEW
# One leaf net of the register tree gave five far sinks 66.4 ps of clock slew at TT (limit 60 ps; run 20), where its
# other sinks had at most 44.5 ps. A larger driver (BUFx16f) left them at 58.5 ps, since the wire to them sets it.
# Sinks whose slew at SS passes a threshold get a buffer of their own near them, ahead of the balance, so that it
# times their new arrivals. On run 20's leaf nets SS slew was 1.3 times TT's.
# Every net of the tree is searched, and only register and latch clock pins (CLK) are moved: in run 26 the worst
# clock slew (63.5 ps at TT, 8 pins) was on clknet_4_14_0_clock_tap_leaf_2_net, a net of the trunks' last level
# that drives registers directly and that a search of clknet_leaf_* alone passed by. On that net the slew is set by
# the wire, not by the cells: its worst sink read 65.3 ps at SS on the routed database in a trial of this stage, and
# 63.5 ps at TT in run 26's sign-off, so sinks over 55 ps at SS get the buffer.
# The far sinks of one net are grouped, with one buffer per group at its centre. In run 28 one buffer at the centre
# of all 17 far sinks of clknet_leaf_102_clock_tap_leaf_1_net, which lay in two groups 50 um apart, left the
# eastern five 40 um of wire away and at 64.8 ps at TT. A group spans at most 20 um in each direction: the groups
# that held in run 28 spanned 10 um. The new net has no wire until it is routed, so this stage cannot time it.
set split 0
foreach net [get_nets -quiet clknet_*] {
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK" && [get_property $pin slew_max] > 55.0} {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      lappend far [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set far [lsort -integer -index 1 $far]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink pin x y
      if {$x - $seed_x <= $reach && abs($y - $seed_y) <= $reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set pins [lmap sink $group {lindex $sink 0}]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
      -buffer_name eco_leaf_split_$split -net_name eco_leaf_split_${split}_net
    utl::info FLW 973 [format "%s: %d sinks up to %.1f ps of slew at SS on a buffer of their own at (%.1f, %.1f), group %.1f by %.1f um" \
      [get_full_name $net] [llength $pins] $worst $x $y \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
    incr split
  }
}

set latest 0.0
for {set k 0} {$k < 8} {incr k} {
  set latest [expr {max($latest, [mean_arrival [list u_partition_$k/clk] slow])}]
}
for {set k 0} {$k < 8} {incr k} {
  delay_pin clock_drop_$k/A [expr {$latest - [mean_arrival [list u_partition_$k/clk] slow] + \
    [mean_arrival [list clock_drop_$k/A] slow]}] eco_partition_delay_$k
}
set core_mean [mean_clock_arrival clk slow]
foreach inst [$block getInsts] {
  if {[regexp {^gen_lookup_sample\\?\[(\d)\\?\]} [$inst getName] -> pipe] && [$inst findITerm CLK] ne "NULL"} {
    delay_pin [$inst getName]/CLK $core_mean eco_sample_delay_$pipe
  }
}

# LEGALIZING
# Only the new buffers and the moved flop move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# CHANGED CELLS AND NETS
# The functional stage routes them again: the cells' nets, and the nets that lost or changed a pin here.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
set list [open $::env(ECO_BALANCE_CELLS) w]
puts $list [join $moved \n]
close $list
set list [open $::env(ECO_BALANCE_NETS) w]
puts $list [join [dict keys $changed] \n]
close $list
utl::info FLW 968 "[llength $moved] cells and [dict size $changed] further nets changed by the clock balance"
write_db $::env(ECO_OUT)
