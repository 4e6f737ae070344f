# TopMetal2 spacing of wide lines (TM2.bR): 5 um where one line is wider than 5 um and
# both run side by side for more than 50 um

set layer_name TopMetal2
set wide 5.0
set min_spacing 5.0
set min_run 50.0

source flow/checks/open_layout.tcl

set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL"} {
  puts "TOPMETAL2 SPACING FAIL $::env(CHECK_LEVEL): the technology has no $layer_name"
  exit 1
}

# shapes
# Supply straps and rings come as special wires, cut at every via, so the pieces of one
# line are joined again before they are measured. Signal wires on the layer count too.
set boxes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach pin [$block getBTerms] {
  foreach bpin [$pin getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pieces [llength $boxes]

# join pieces of one line
# Pieces of equal span across the line that touch along it become one box.
proc join_lines {boxes along} {
  set across [expr {$along ? {0 2} : {1 3}}]
  set start [expr {$along ? 1 : 0}]
  set keyed [lsort -integer -index $start [lsort -integer -index [lindex $across 1] [lsort -integer -index [lindex $across 0] $boxes]]]
  set joined {}
  set current {}
  foreach box $keyed {
    if {[llength $current] && [lindex $current [lindex $across 0]] == [lindex $box [lindex $across 0]]
        && [lindex $current [lindex $across 1]] == [lindex $box [lindex $across 1]]
        && [lindex $box $start] <= [lindex $current [expr {$start + 2}]]} {
      lset current [expr {$start + 2}] [expr {max([lindex $current [expr {$start + 2}]], [lindex $box [expr {$start + 2}]])}]
    } else {
      if {[llength $current]} {
        lappend joined $current
      }
      set current $box
    }
  }
  if {[llength $current]} {
    lappend joined $current
  }
  return $joined
}
set boxes [join_lines [lsort -unique $boxes] 1]
set boxes [join_lines $boxes 0]

# pairs side by side
set unit [$block getDbUnitsPerMicron]
set violations 0
set closest 1e9
set first ""
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
  set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0) / double($unit)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $boxes $j] bx0 by0 bx1 by1
    set b_width [expr {min($bx1 - $bx0, $by1 - $by0) / double($unit)}]
    if {max($a_width, $b_width) <= $wide} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1) / double($unit)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1) / double($unit)}]
    set overlap_x [expr {(min($ax1, $bx1) - max($ax0, $bx0)) / double($unit)}]
    set overlap_y [expr {(min($ay1, $by1) - max($ay0, $by0)) / double($unit)}]
    if {$gap_x > 0 && $overlap_y > 0} {
      set spacing $gap_x
      set run $overlap_y
    } elseif {$gap_y > 0 && $overlap_x > 0} {
      set spacing $gap_y
      set run $overlap_x
    } else {
      continue
    }
    if {$run <= $min_run} continue
    set closest [expr {min($closest, $spacing)}]
    if {$spacing < $min_spacing} {
      incr violations
      if {$first eq ""} {
        set first [format "at (%.2f, %.2f) um: %.2f um over %.1f um" \
          [expr {$ax0 / double($unit)}] [expr {$ay0 / double($unit)}] $spacing $run]
      }
    }
  }
}

set closest_text [expr {$closest < 1e9 ? [format "%.2f um" $closest] : "none"}]
puts [format "TOPMETAL2 SPACING %s %s: %d violations, closest wide pair %s (limit %.1f um) over %d lines from %d pieces%s%s" \
  [expr {$violations ? "FAIL" : "PASS"}] $::env(CHECK_LEVEL) $violations $closest_text $min_spacing \
  $count $pieces $note [expr {$violations ? ", first $first" : ""}]]
exit [expr {$violations > 0}]
