# Utilization as planned: cell area over the area of the placement rows

# The outline is sized for 51%, and a layout below 50% wastes area that the specification
# does not plan for.
set min_utilization 50.0
set max_utilization 52.0

source flow/checks/open_layout.tcl

# The rows are the core less the macros and their 10 um halos, and at the top less the
# lanes' band, whose channels carry no rows. Fill, decap and tap cells hold no logic and
# stay out of the cell area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
if {$free_area <= 0.0 || $cell_area <= 0.0} {
  puts "UTILIZATION FAIL $::env(CHECK_LEVEL): no cells or no rows in $::env(CHECK_DEF)"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]

set failed [expr {$utilization > $max_utilization + 0.05 || $utilization < $min_utilization - 0.05}]
puts [format "UTILIZATION %s %s: %.1f %% (%.0f um2 of cells over %.0f um2, required %.0f to %.0f %%)%s" \
  [expr {$failed ? "FAIL" : "PASS"}] $::env(CHECK_LEVEL) $utilization $cell_area $free_area $min_utilization $max_utilization $note]
exit $failed
