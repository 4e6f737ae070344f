# Clock insertion delay and skew over every register clock pin, flops and macros

set max_insertion 5.1
set max_skew 0.7

if {[info exists ::env(CHECK_SESSION)]} {
  set ::env(CHECK_PROPAGATED) 1
  source flow/checks/flat_session.tcl

  # Insertion counts from the level's clk pin, so a generated clock's figure holds its
  # source path too. A register that no clock reaches fails the check.
  set latest -1e9
  set earliest 1e9
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  puts "latest $latest_pin $latest"
  puts "earliest $earliest_pin $earliest"
  puts [format "session insertion %.3f skew %.3f registers %d unclocked %d" \
    $latest [expr {$latest - $earliest}] [llength [all_registers -clock_pins]] $unclocked]
  exit 0
}

source flow/checks/sessions.tcl
set results [run_sessions clock_insertion [info script]]

set failures {}
set worst_insertion 0.0
set worst_skew 0.0
foreach {mode corner figures} $results {
  if {![regexp {insertion (\S+) skew (\S+) registers (\d+) unclocked (\d+)} $figures -> insertion skew registers unclocked]} {
    lappend failures "$mode $corner: no figures"
    continue
  }
  puts "$mode $corner: insertion $insertion ns, skew $skew ns over $registers register clock pins, $unclocked unclocked"
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  if {$unclocked} {
    lappend failures "$unclocked unclocked at $corner"
  }
}
if {$worst_insertion > $max_insertion} {
  lappend failures insertion
}
if {$worst_skew > $max_skew} {
  lappend failures skew
}

set note [expr {$::env(CHECK_FINAL) ? "" : " (placed level without a clock tree: not final)"}]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "CLOCK INSERTION %s %s: insertion %.3f ns (limit %.1f ns), skew %.3f ns (limit %.1f ns)%s%s" \
  $verdict $::env(CHECK_LEVEL) $worst_insertion $max_insertion $worst_skew $max_skew $note \
  [expr {[llength $failures] ? ", failed: [join $failures {, }]" : ""}]]
exit [llength $failures]
