set failures 0

proc verdict {rule ok message} {
  global failures
  if {$ok} {
    puts "PASS $rule: $message"
  } else {
    puts "FAIL $rule: $message"
    incr failures
  }
}

foreach name {HANDOFF_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
set folder $::env(HANDOFF_DIR)
set corners {slow fast typical}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
define_corners {*}$corners

foreach design {lookup_partition cachalot_eir} {
  # LEF
  set lef $folder/$design.lef
  if {[catch {read_lef $lef} message]} {
    verdict ${design}_lef 0 "$lef does not load: $message"
    continue
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    verdict ${design}_lef 0 "$lef defines no macro $design"
    continue
  }
  set supplies {}
  set signals {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend signals [$term getName]
    }
  }
  set signals [lsort $signals]
  verdict ${design}_lef [expr {[llength $signals] > 0 && [llength $supplies] == 2}] \
    "[llength $signals] signal and [llength $supplies] supply pins"

  # LIBERTY
  # The timing model lists the supplies as plain pins, so they are taken off before the pins are compared.
  foreach corner $corners {
    set lib $folder/${design}_$corner.lib
    if {[catch {read_liberty -corner $corner $lib} message]} {
      verdict ${design}_$corner 0 "$lib does not load: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      verdict ${design}_$corner 0 "$lib defines no cell $design in library ${design}_$corner"
      continue
    }
    set bits {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {![$port is_bus] && [get_name $port] ni $supplies} {
        lappend bits [get_name $port]
      }
    }
    set bits [lsort $bits]
    set missing 0
    foreach pin $signals {
      if {$pin ni $bits} {
        incr missing
      }
    }
    set extra 0
    foreach pin $bits {
      if {$pin ni $signals} {
        incr extra
      }
    }
    verdict ${design}_$corner [expr {$bits eq $signals}] \
      "[llength $bits] pins in the Liberty against the LEF, $missing missing and $extra extra"
  }

  # NETLISTS AND PARASITICS
  foreach file [list $design.v $design.pg.v] {
    set found [expr {[file readable $folder/$file] && ![catch {exec grep -c "^module $design " $folder/$file}]}]
    verdict ${design}_netlist $found "$file [expr {$found ? "defines" : "does not define"}] module $design"
  }
  foreach corner {slow fast} {
    set spef $folder/${design}_$corner.spef
    set header ""
    if {[file readable $spef]} {
      set stream [open $spef]
      for {set line 0} {$line < 10 && [gets $stream text] >= 0} {incr line} {
        append header $text "\n"
      }
      close $stream
    }
    set named [expr {[lsearch -exact [split $header "\n"] "*DESIGN \"$design\""] >= 0}]
    verdict ${design}_spef_$corner $named \
      "[file tail $spef] [expr {$named ? "names" : "does not name"}] $design in its header"
  }
}

if {$failures} {
  puts "check_handoff_views: $failures failed"
  exit 1
}
puts "check_handoff_views: passed"
