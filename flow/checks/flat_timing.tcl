# Flat timing across both levels: worst setup and hold slack in every mode and corner

if {[info exists ::env(CHECK_SESSION)]} {
  source flow/checks/flat_session.tcl
  puts [format "session setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -digits 3 -format full_clock_expanded
  report_checks -path_delay min -digits 3 -format full_clock_expanded
  exit 0
}

source flow/checks/sessions.tcl
set results [run_sessions flat_timing [info script]]

set failures {}
set worst_setup 1e9
set worst_hold 1e9
foreach {mode corner figures} $results {
  if {![regexp {setup (\S+) hold (\S+)} $figures -> setup hold]} {
    lappend failures "$mode $corner: no slack reported"
    continue
  }
  puts "$mode $corner: setup $setup ns, hold $hold ns"
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
if {$worst_setup < 0.0} {
  lappend failures "setup"
}
if {$worst_hold < 0.0} {
  lappend failures "hold"
}

set note [expr {$::env(CHECK_FINAL) ? "" : " (placed level, estimated parasitics and ideal clocks: not final)"}]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "FLAT TIMING %s %s: worst setup %.3f ns, worst hold %.3f ns (limit 0.000 ns)%s%s" \
  $verdict $::env(CHECK_LEVEL) $worst_setup $worst_hold $note \
  [expr {[llength $failures] ? ", failed: [join $failures {, }]" : ""}]]
exit [llength $failures]
