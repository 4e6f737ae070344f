# Trunk reroute
# The router narrows a trunk wire to the default width where it runs close to a macro's
# edge or jogs by a track between two wide segments. Each trunk net with narrowed Metal4
# or Metal5 away from its pins (3 um from a cell or block pin, 5 um from a port, as the
# trunk report counts pin access) loses its wires and is routed again, up to three times.

proc narrowed_trunk_nets {block rule} {
  set unit [$block getDbUnitsPerMicron]
  set found {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} continue
    set boxes {}
    foreach pins [list [$net getITerms] [$net getBTerms]] margin [list 3.0 5.0] {
      foreach pin $pins {
        set box [$pin getBBox]
        set reach [expr {round($margin * $unit)}]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {Metal4 Metal5}} continue
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      if {min($dx, $dy) >= 2 * [$layer getWidth] || max($dx, $dy) < 0.3 * $unit} continue
      set near 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set trunk_rule [$block findNonDefaultRule long_life_trunk]
for {set round 1} {$round <= 3} {incr round} {
  set narrowed [narrowed_trunk_nets $block $trunk_rule]
  puts "trunk reroute: round $round, [llength $narrowed] nets narrowed away from their pins: [join [lmap net $narrowed {$net getName}] {, }]"
  if {![llength $narrowed]} break
  global_route -start_incremental
  foreach net $narrowed {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/trunk_drc.rpt
}
