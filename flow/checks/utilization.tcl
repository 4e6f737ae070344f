# Utilization as planned: cell area over the core less the macros and their 10 um halos

set halo 10.0
set max_utilization 52.0

source flow/checks/open_layout.tcl

# Each macro keeps the part of its haloed box that lies in the core. The top's core is the
# spine's strip, and the lanes above it keep none of it. Fill, decap and tap cells hold no
# logic and stay out of the figure.
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
  core_x0 core_y0 core_x1 core_y1
set cell_area 0.0
set kept_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set y0 [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $halo)}]
    set x1 [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    set y1 [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $halo)}]
    if {$x1 > $x0 && $y1 > $y0} {
      set kept_area [expr {$kept_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
            && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $kept_area}]
if {$free_area <= 0.0 || $cell_area <= 0.0} {
  puts "UTILIZATION FAIL $::env(CHECK_LEVEL): no cells or no core in $::env(CHECK_DEF)"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]

set failed [expr {$utilization > $max_utilization + 0.05}]
puts [format "UTILIZATION %s %s: %.1f %% (%.0f um2 of cells over %.0f um2, limit %.0f %%)%s" \
  [expr {$failed ? "FAIL" : "PASS"}] $::env(CHECK_LEVEL) $utilization $cell_area $free_area $max_utilization $note]
exit $failed
