# ECO route: the changed nets lose their wires and are routed again, with the rest of the
# wiring kept, then antennas and the clock trunks as in the top's route stage

source flow/eco/session.tcl

set changed [eco_changed_nets $block]

# The incremental global route follows the nets whose pins change in its window, so each
# changed net has a pin taken off and put back there.
global_route -start_incremental
set rerouted 0
foreach net $changed {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pins [$net getITerms]
  if {[llength $pins]} {
    set pin [lindex $pins 0]
    set inst [$pin getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
  }
  incr rerouted
}
global_route -end_incremental
puts "eco route: $rerouted nets routed again"

# antennas on the new wires
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
set diodes [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
eco_legalize $block $diodes
global_route -end_incremental
puts "eco route: [llength $diodes] diodes added"

detailed_route -output_drc $::env(RESULTS_DIR)/reports/route_drc.rpt

# repair on extracted wires
# As in the release's route stage, setup aims past zero by the gap between the router's
# extraction and the sign-off's at maximum RC. Only the changed nets and new cells can
# take repairs, since the rest stays held.
repair_routed 0.5 0.05

source flow/common/trunk_reroute.tcl

check_antennas -report_file $::env(RESULTS_DIR)/reports/antennas.rpt

eco_release_held
source flow/common/save.tcl
