# Trunk reroute
# The router narrows a trunk wire to the default width where it runs close to a macro's
# edge or jogs by a track between two wide segments, and now and then leaves a trunk on a
# lower layer. Each trunk net with such wire away from its pins (3 um from a cell or block
# pin, 5 um from a port, as the trunk report counts pin access) that a patch can't mend
# loses its wires and is routed again, up to five times.
#
# Most of those jogs stand beside supply metal on Metal5: the 0.62 um pads of the rails'
# via stacks, which cut every Metal5 track through a rail each 25.2 um, and the ends of the
# straps over the memories. The trunk arrives on such a track and changes track next to
# the pad or strap end, within the rule's spacing of it. While the nets are routed again,
# Metal5 routing blockages close those tracks: each row of supply metal is walled from
# shape to shape where they stand within 30 um, and 3 um past its ends. A wall leaves out
# every stretch where a signal net's wire lies, so that only trunk nets see it: the
# rerouted ones, and any other trunk that the router moves in the same round. The walls go
# after each round.

proc supply_walls {block rerouted} {
  set rule [$block findNonDefaultRule long_life_trunk]
  set unit [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer Metal5]
  set join [expr {round(30.0 * $unit)}]
  set reach [expr {round(3.0 * $unit)}]
  set keep [expr {round(0.24 * $unit)}]

  # supply metal on Metal5 by row band, and other nets' Metal5 as x stretches
  set rows [dict create]
  set taken [dict create]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set origin [$via getBBox]
            set ox [expr {[$sbox xMin] - [$origin xMin]}]
            set oy [expr {[$sbox yMin] - [$origin yMin]}]
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $layer} {
                dict lappend rows "[expr {$oy + [$box yMin]}] [expr {$oy + [$box yMax]}]" \
                  [list [expr {$ox + [$box xMin]}] [expr {$ox + [$box xMax]}]]
              }
            }
          } elseif {[$sbox getTechLayer] eq $layer} {
            dict lappend rows "[$sbox yMin] [$sbox yMax]" [list [$sbox xMin] [$sbox xMax]]
          }
        }
      }
      continue
    }
    if {$net in $rerouted || [$net getNonDefaultRule] eq $rule || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} continue
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      set box [list [expr {[$shape xMin] - $keep}] [expr {[$shape yMin] - $keep}] \
        [expr {[$shape xMax] + $keep}] [expr {[$shape yMax] + $keep}]]
      for {set bin [expr {[lindex $box 1] / $unit}]} {$bin <= [lindex $box 3] / $unit} {incr bin} {
        dict lappend taken $bin $box
      }
    }
  }

  # runs of supply metal along each band, less the stretches that other nets hold
  set walls {}
  dict for {band spans} $rows {
    lassign $band y0 y1
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {[llength $runs] && $x0 - [lindex $runs end 1] <= $join} {
        lset runs end 1 [expr {max([lindex $runs end 1], $x1)}]
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    set held {}
    for {set bin [expr {$y0 / $unit}]} {$bin <= $y1 / $unit} {incr bin} {
      if {![dict exists $taken $bin]} continue
      foreach box [dict get $taken $bin] {
        lassign $box a0 b0 a1 b1
        if {$b1 > $y0 && $b0 < $y1} {
          lappend held [list $a0 $a1]
        }
      }
    }
    set held [lsort -integer -index 0 -unique $held]
    foreach run $runs {
      set start [expr {[lindex $run 0] - $reach}]
      set end [expr {[lindex $run 1] + $reach}]
      foreach span $held {
        lassign $span a0 a1
        if {$a1 <= $start || $a0 >= $end} continue
        if {$a0 > $start} {
          lappend walls [odb::dbObstruction_create $block $layer $start $y0 $a0 $y1]
        }
        set start [expr {max($start, $a1)}]
      }
      if {$end > $start} {
        lappend walls [odb::dbObstruction_create $block $layer $start $y0 $end $y1]
      }
    }
  }
  return $walls
}

# rounds
# Each round first patches what it can (trunk_patch.tcl), then routes again the nets that
# still have narrow or low-layer trunk wire, with the walls in place. A last patch pass
# follows the fifth reroute.
set block [ord::get_db_block]
for {set round 1} {$round <= 6} {incr round} {
  source flow/common/trunk_patch.tcl
  if {![llength $patch_left_nets] || $round == 6} break
  set walls [supply_walls $block $patch_left_nets]
  puts "trunk reroute: round $round, [llength $patch_left_nets] nets with [llength [lsort -unique $walls]] walls along supply metal on Metal5: [join [lmap net $patch_left_nets {$net getName}] {, }]"
  global_route -start_incremental
  foreach net $patch_left_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/reports/trunk_drc.rpt
  foreach wall $walls {
    odb::dbObstruction_destroy $wall
  }
}
