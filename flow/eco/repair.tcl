# ECO repair: slew, capacitance, fanout, setup and hold on the changed nets only
#
# Every cell and net that the change left alone is held, so repair can only buffer the
# changed nets and size the new cells. Wires are estimated from placement.

source flow/eco/session.tcl

set changed [eco_changed_nets $block]
foreach net $changed {
  set is_changed([$net getName]) 1
}
set new_cells {}
foreach entry $eco_add {
  set is_new([lindex $entry 0]) 1
}
foreach inst [$block getInsts] {
  if {[regexp {^eco_} [$inst getName]] || [info exists is_new([$inst getName])]} {
    set is_new([$inst getName]) 1
  }
}
set held_cells [lmap inst [$block getInsts] {expr {[info exists is_new([$inst getName])] ? [continue] : [$inst getName]}}]
set held_nets [lmap net [$block getNets] {expr {[info exists is_changed([$net getName])] || [$net getSigType] ne "SIGNAL" ? [continue] : [$net getName]}}]
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco repair: [llength $held_cells] cells and [llength $held_nets] nets held, [llength $changed] nets changed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 45
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_changed_timing 0.4 0.05

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set touched {}
foreach inst $added {
  foreach pin [$inst getITerms] {
    lappend touched [$pin getNet]
  }
}
eco_legalize $block $added
eco_mark_nets $touched
puts "eco repair: [llength $added] buffers added"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

eco_release_held
source flow/common/save.tcl
