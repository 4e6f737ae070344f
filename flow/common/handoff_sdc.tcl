# Hand-off SDC of one mode and corner: the level's constraints as the timer holds them, in plain commands

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints find on the routed tree. The session times the final layout at one corner,
# as the sign-off does, and the delays name that register's clock pin as -reference_pin.
set ::SIGNOFF_ROLE $::env(HANDOFF_CORNER)
set ::clock_tree_built 1

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

source $::env(HANDOFF_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The derates and transition limits stay with the grade script, which a chip session
# sources at each corner. Written here as well, they would be set twice, and the slow
# file's aging would follow it into any session that reads it at another corner.
set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written

set channel [open $::env(HANDOFF_SDC) w]
puts $channel "# $::env(HANDOFF_TITLE)"
puts $channel "# Times in ns, capacitances in pF. The grade script (long_life.tcl) adds the derates and transition limits."
foreach line $lines {
  if {[regexp {^\s*set_(timing_derate|max_transition)\M} $line]} continue
  if {[regexp {^#+$|^# Created by} $line]} continue
  puts $channel $line
}
close $channel
