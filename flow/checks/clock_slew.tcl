# Clock slew at every pin of the clock tree: ports, buffers, gates, muxes and clock pins

set max_slew 0.5

if {[info exists ::env(CHECK_SESSION)]} {
  set ::env(CHECK_PROPAGATED) 1
  source flow/checks/flat_session.tcl

  # tree pins
  # The walk starts at every clock's source pins and passes through each cell that is not a
  # register, from its inputs on the clock net to its outputs. Register and macro clock
  # pins end it.
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending $source
    }
  }
  set seen [dict create]
  set worst -1.0
  set worst_pin ""
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {![get_property $pin is_hierarchical]} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    if {[get_property $pin is_register_clock]} continue
    set direction [get_property $pin direction]
    set port [get_property $pin is_port]
    if {[get_property $pin is_hierarchical] || ($port ? $direction eq "input" : $direction eq "output")} {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend pending $load
        }
      }
    } elseif {!$port} {
      foreach output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"] {
        lappend pending $output
      }
    }
  }
  puts [format "session slew %.3f pins %d at %s" $worst [dict size $seen] $worst_pin]
  exit 0
}

source flow/checks/sessions.tcl
set results [run_sessions clock_slew [info script]]

set failures {}
set worst_slew 0.0
set worst_pin ""
foreach {mode corner figures} $results {
  if {![regexp {slew (\S+) pins (\d+) at (\S+)} $figures -> slew pins pin] || $pins < 2} {
    lappend failures "$mode $corner: no tree found"
    continue
  }
  puts "$mode $corner: worst clock slew $slew ns at $pin, over $pins tree pins"
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
  if {$slew > $max_slew} {
    lappend failures "$mode $corner"
  }
}

set note [expr {$::env(CHECK_FINAL) ? "" : " (placed level without a clock tree: not final)"}]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "CLOCK SLEW %s %s: worst %.3f ns at %s (limit %.1f ns)%s%s" \
  $verdict $::env(CHECK_LEVEL) $worst_slew $worst_pin $max_slew $note \
  [expr {[llength $failures] ? ", failed: [join $failures {, }]" : ""}]]
exit [llength $failures]
