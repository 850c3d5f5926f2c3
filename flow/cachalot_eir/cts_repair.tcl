set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# LOCKUP LATCHES
# Repair keeps the DLLx1 of every lockup latch and buffers a long chain link instead. Marked not to be touched,
# a latch would stop hold repair on the link into it (RSZ-3009).
set_dont_use {DLLx2_* DLLx3_*}

source $::env(TOP_FLOW)/clock_arrival.tcl

# LONG LEAVES
# A register far from the rest of its pair (a request sampler in its own fence, a synchronizer, a lockup latch)
# joins the nearest cluster, whose leaf then spanned up to 198 um of band and gave clock slews of up to 304 ps at TT
# once routed. Every leaf wider than 60 um is cut into parts of 50 um, each with a copy of its buffer. The upper
# levels stay whole: cut as well, their copies hung on one long net and put up to 200 ps of skew at FF between the
# bus stages (run 17). A leaf is any net of the tree that drives registers only, whatever its name: pair 2's tree has
# leaves one level up, and one of 101 um gave a lockup latch 137.9 ps of clock slew at TT (release run).
source $::env(PROJECT_ROOT)/flow/common/split_leaves.tcl
split_long_leaves 60 50 clkbuf_*

# SAMPLER BRANCHES
# Each pipe's request sampler is a single flop whose clock arrival counts in the port skew, which allows 41.65 ps
# from the mean of the port registers. On the tree builder's leaves the samplers came up to 53 ps early (run 15) or,
# with the long leaves cut, up to 54 ps late (run 17), and moving one up its tree drew a net near the root of the
# leaf tree along the band and made its whole pair late. Each sampler gets a branch of its own from its pair's leaf
# tap instead, and delay buffers on that branch bring it to its pair's mean once the leaf delay is matched.
set ::samplers {}
foreach inst [$block getInsts] {
  if {![regexp {^gen_lookup_sample\\?\[(\d)\\?\]} [$inst getName] -> pipe] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set tap_net [[[$block findInst clock_tap_leaf_[expr {$pipe / 2}]] findITerm Y] getNet]
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clock_sample_$pipe]
  set branch_net [odb::dbNet_create $block clock_sample_${pipe}_net]
  $branch_net setSigType CLOCK
  lassign [$inst getLocation] x y
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $tap_net
  [$branch findITerm Y] connect $branch_net
  $clock_pin disconnect
  $clock_pin connect $branch_net
  # a leaf part left without loads goes
  if {[llength [$leaf getITerms]] == 1} {
    set part [[lindex [$leaf getITerms] 0] getInst]
    odb::dbInst_destroy $part
    odb::dbNet_destroy $leaf
  }
  dict set ::samplers $pipe [$inst getName]/CLK
}
global_connect

# Midway between the shortest and the longest rising clock path inside the partition, in ps, from its view.
proc ::partition_latency {corner} {
  set view [open $::env(PARTITION_VIEWS)/lookup_partition_$corner.lib]
  set text [read $view]
  close $view
  set times {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\""
    if {![regexp $pattern $text -> time]} {
      utl::error FLW 953 "lookup_partition_$corner.lib has no ${kind}_clock_tree_path"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Inserts delay buffers in front of a load pin of the tree until the mean arrival of the sinks at SS is within half a
# buffer of the target, and returns the number of buffers.
proc ::delay_to_target {load_pin sinks target prefix} {
  set block [ord::get_db_block]
  set slash [string last / $load_pin]
  set inst [$block findInst [string range $load_pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $load_pin [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  set count 0
  set arrival [mean_arrival $sinks slow]
  while {$arrival < $target && $count < 40} {
    set input [$iterm getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $load_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${prefix}_$count \
      -net_name ${prefix}_${count}_net
    estimate_parasitics -placement
    set delayed [mean_arrival $sinks slow]
    # the last buffer stays only if it brings the sinks closer to the target
    if {$delayed - $target > $target - $arrival} {
      set output [$iterm getNet]
      foreach other [$output getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [$other getInst]
        }
      }
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set arrival $delayed
    incr count
  }
  return $count
}

# LEAF DELAY
# A partition's view carries its own tree in its arcs, so the band's registers of a pair are clocked a partition's
# internal insertion after the pair's partition clock pins. Delay buffers go in front of each pair's leaf tap until
# its registers' mean arrival at SS is within half a buffer of that target. They are SLVT, like the partition's
# tree, so that the match holds at FF too.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set internal [partition_latency slow]
set ::leaf_sinks {}
foreach pair {0 1 2 3} {
  set tap [$block findInst clock_tap_leaf_$pair]
  set sinks [tree_sinks [[$tap findITerm Y] getNet]]
  dict set ::leaf_sinks $pair $sinks
  set partition_pins [list u_partition_[expr {2 * $pair}]/clk u_partition_[expr {2 * $pair + 1}]/clk]
  set target [expr {[mean_arrival $partition_pins slow] + $internal}]
  set count [delay_to_target clock_tap_leaf_$pair/A $sinks $target clock_delay_$pair]
  utl::info FLW 951 [format "pair %d: %d delay buffers, registers at %.1f ps against %.1f ps at SS" $pair $count \
    [mean_arrival $sinks slow] $target]
}

# SAMPLER DELAY
# Sign-off holds the samplers to the mean arrival of all the core clock's registers, which pair 1's 3,686 band
# registers set. Matched to their own pairs' means, which routing left 72 ps apart, four samplers were 42 to 76 ps
# early against it (release run). The target is that mean at SS, as sign-off's port budgets take it.
set target [mean_clock_arrival clk slow]
dict for {pipe pin} $::samplers {
  set before [mean_arrival [list $pin] slow]
  set count [delay_to_target $pin [list $pin] $target clock_sample_delay_$pipe]
  utl::info FLW 955 [format "sampler %d: %d delay buffers, %.1f ps to %.1f ps against %.1f ps at SS" $pipe $count \
    $before [mean_arrival [list $pin] slow] $target]
}

# CLOCK REPORT
proc ::clock_report {} {
  foreach corner {slow fast} {
    foreach pair {0 1 2 3} {
      set partition_pins [list u_partition_[expr {2 * $pair}]/clk u_partition_[expr {2 * $pair + 1}]/clk]
      utl::info FLW 952 [format "%s pair %d: partition clock pins %.1f and %.1f ps, their registers %.1f ps,\
        band registers %.1f ps" $corner $pair [mean_arrival [lindex $partition_pins 0] $corner] \
        [mean_arrival [lindex $partition_pins 1] $corner] \
        [expr {[mean_arrival $partition_pins $corner] + [partition_latency $corner]}] \
        [mean_arrival [dict get $::leaf_sinks $pair] $corner]]
    }
  }
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

# TIMING REPAIR
# The scan flops' SI checks hold in the functional mode too, so the chain links are repaired at the core clock.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_report
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

clock_report
