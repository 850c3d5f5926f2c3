# Setup and hold values of a written timing view, timed again with the SDC's derates.
#
# write_timing_model sets the SDC's derates aside while it times the block (OpenSTA's MakeTimingModel moves the
# derating factors out of the SDC for the run), so every value in the view is undereated. At the next level up the
# derates of that level's SDC apply to the view's delay arcs (clock to output), which carry them whole, but never to
# its setup and hold arcs, which are checks. Those were therefore 15 to 38 ps optimistic for the partition at SS.
#
# For each setup or hold arc in the view this file times the same input with the same clock edge, as
# write_timing_model does (an input delay of 0 on the arc's clock, every endpoint that the input reaches), and takes
# the largest margin as write_timing_model defines it:
#   setup = data delay - capture clock latency + library setup time
#   hold  = capture clock latency - data delay + library hold time
# First with the derates set aside, where each value must equal the written one within 0.05 ps (this proves that
# the same paths are timed), then with the derates in place, whose values replace the written ones. An arc without a
# path, a value that differs, or a line of the view that cannot be read stops the run.

namespace eval ::derated_checks {
  # {pin related_pin kind clock_edge data_edge}: every scalar setup or hold value in the view, in file order.
  proc arcs {lines} {
    set found {}
    set pin ""
    set related ""
    set kind ""
    set clock_edge ""
    set data_edge ""
    set index -1
    foreach line $lines {
      incr index
      if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set kind ""
      } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set related ""
        set kind ""
      } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> kind clock_edge]} {
        set clock_edge [dict get {rising rise falling fall} $clock_edge]
      } elseif {[regexp {^\s*timing_type : } $line]} {
        set kind ""
      } elseif {$kind ne "" && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> data_edge template]} {
        if {$template ne "scalar"} {
          error "derated checks: $pin $kind has a table ($template), not a scalar value"
        }
      } elseif {$kind ne "" && $data_edge ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);$} $line -> value]} {
        if {$related eq ""} {
          error "derated checks: $pin $kind has no related pin"
        }
        lappend found [list $index $pin $related $kind $clock_edge $data_edge $value]
        set data_edge ""
      } elseif {$kind ne "" && $data_edge ne "" && [regexp {values\(} $line]} {
        error "derated checks: line [expr {$index + 1}] is not read: $line"
      }
    }
    return $found
  }

  # The margin of one arc, as write_timing_model takes it, under the derates now set.
  proc margin {pin related kind clock_edge data_edge} {
    set clock ""
    foreach candidate [all_clocks] {
      foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq $related} {
          set clock $candidate
        }
      }
    }
    if {$clock eq ""} {
      error "derated checks: no clock has its source at $related"
    }
    set port [get_ports $pin]
    set_input_delay 0 -clock $clock $port
    set side [dict get {setup max hold min} $kind]
    set mark [dict get {rise ^ fall v} $clock_edge]
    # Like write_timing_model, every endpoint that the input reaches counts, and the largest margin is kept.
    set ends [find_timing_paths -${data_edge}_from $port -to $clock -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      # A register or latch check, or a set_max_delay or set_min_delay ending at one (an asynchronous reset's port).
      if {![$end is_check] && ![$end is_latch_check] && ![$end is_path_delay]} {
        continue
      }
      if {[[$end target_clk_edge] transition] ne $mark} {
        continue
      }
      # The path's own arrival, as write_timing_model takes it: the input delay is 0 at the edge at time 0, and a
      # multicycle hold's shift of the launching edge stays out.
      set data [sta::time_sta_ui [[$end path] arrival]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set check [sta::time_sta_ui [$end margin]]
      set value [expr {$kind eq "setup" ? $data - $latency + $check : $latency - $data + $check}]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst eq ""} {
      error "derated checks: no $kind path from $pin ($data_edge) to $related ($clock_edge)"
    }
    return $worst
  }

  # Times every arc twice, checks the undereated values against the view and writes the derated ones into it.
  # The SDC must be read and the derates set. Returns {arcs largest_change arc_of_largest_change}.
  proc apply {view} {
    set stream [open $view]
    set lines [split [read $stream] "\n"]
    close $stream
    set arcs [arcs $lines]
    if {[llength $arcs] == 0} {
      error "derated checks: $view has no setup or hold value"
    }
    set derated {}
    foreach arc $arcs {
      lappend derated [margin {*}[lrange $arc 1 5]]
    }
    unset_timing_derate
    set largest ""
    set largest_arc ""
    foreach arc $arcs value $derated {
      lassign $arc index pin related kind clock_edge data_edge written
      set plain [margin $pin $related $kind $clock_edge $data_edge]
      if {abs($plain - $written) > 0.05} {
        error [format "derated checks: %s %s (%s, %s %s) times %.3f ps without derates, the view says %.3f ps" \
          $pin $kind $data_edge $related $clock_edge $plain $written]
      }
      set line [lindex $lines $index]
      regexp {^(\s*)values} $line -> indent
      lset lines $index [format {%svalues("%.5f");} $indent $value]
      set change [expr {$value - $written}]
      if {$largest eq "" || $change > $largest} {
        set largest $change
        set largest_arc "$pin $kind $data_edge"
      }
    }
    set stream [open $view w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
    return [list [llength $arcs] $largest $largest_arc]
  }
}
