# Hand-off SDC check: a fresh session times one level, mode and corner from the hand-off
# files alone, and its worst slacks must equal the sign-off's within the tolerance

package require json

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set session "$level $mode $corner"
set tolerance_ps $::env(HANDOFF_TOLERANCE_PS)

proc verdict {status text} {
  puts "HANDOFF SDC $status $::session: $text"
  exit [expr {$status ne "PASS"}]
}

# The SDC must stand alone, without the sign-off's installation or any sourced file.
set channel [open $::env(HANDOFF_SDC)]
set constraints [read $channel]
close $channel
if {[string first /opt/signoff $constraints] >= 0} {
  verdict FAIL "the SDC names /opt/signoff"
}
if {[regexp -line {^\s*source\M} $constraints]} {
  verdict FAIL "the SDC sources another file"
}

# sign-off's figures
# The worst slacks come from its report. The outputs' come from its list of endpoints, so
# that a wrong port delay shows even where an inner path is the worst.
set channel [open $::env(HANDOFF_REPORT)]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach side {setup hold} {
  set name ${side}_slack_${mode}_$::env(HANDOFF_CORNER_NAME)_ns
  if {![dict exists $figures $name]} {
    verdict FAIL "the sign-off's report has no $name"
  }
  set signoff($side) [dict get $figures $name]
}
set channel [open $::env(HANDOFF_ENDPOINTS)]
foreach line [split [read $channel] \n] {
  lassign [split $line \t] kind path_side role port slack
  if {$kind ne "slack" || $port ne "1"} continue
  set side [expr {$path_side eq "max" ? "output setup" : "output hold"}]
  if {![info exists signoff($side)] || $slack < $signoff($side)} {
    set signoff($side) $slack
  }
}
close $channel

# session as a chip team would open it
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set ::SIGNOFF_ROLE $corner
source flow/common/long_life.tcl

# The grade's early and late derates need on-chip variation. The sign-off also times
# recovery, removal and clock gating checks.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_parasitic_annotation
set handoff(setup) [sta::worst_slack -max]
set handoff(hold) [sta::worst_slack -min]
foreach {path_side side} {max "output setup" min "output hold"} {
  foreach end [find_timing_paths -to [all_outputs] -path_delay $path_side -group_path_count 1] {
    set slack [get_property $end slack]
    if {![info exists handoff($side)] || $slack < $handoff($side)} {
      set handoff($side) $slack
    }
  }
}
report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded

set worst 0.0
set text {}
foreach side {setup hold "output setup" "output hold"} {
  if {![info exists signoff($side)] || ![info exists handoff($side)]} {
    verdict FAIL "no $side slack in [expr {[info exists signoff($side)] ? "this session" : "the sign-off"}]"
  }
  set difference [expr {abs($handoff($side) - $signoff($side)) * 1000.0}]
  set worst [expr {max($worst, $difference)}]
  lappend text [format "%s %+.4f ns (sign-off %+.4f)" $side $handoff($side) $signoff($side)]
}
lappend text [format "difference %.1f ps (limit %s ps)" $worst $tolerance_ps]
verdict [expr {$worst <= $tolerance_ps ? "PASS" : "FAIL"}] [join $text ", "]
