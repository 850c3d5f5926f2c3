source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS AS WRITTEN
# The mode's SDC is read from the checkout in a session of its own, so that a name that matches nothing shows.
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "[file tail $::env(CHECK_SDC)]: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# In shift, OpenSTA passes no edge through a clock gate whose SE is held at 1, so only the other modes are held here.
if {$::env(CHECK_ENDPOINTS)} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::redirectStringEnd]]
  if {$messages ne ""} {
    lappend failures "check_setup: $messages"
  }
}

# MACROS
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name in [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
    [$box yMax] > [$core yMax]} {
    lappend failures "macro $name outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
      [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set status [catch {check_power_grid -net $net -floorplanning} result]
  set messages [utl::redirectStringEnd]
  if {$status || [regexp {WARNING|ERROR} $messages]} {
    lappend failures "power grid $net: $result $messages"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "partition placement check: passed"
