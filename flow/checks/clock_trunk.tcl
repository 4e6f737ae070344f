# Clock trunk report: clock wire length by layer and width, and the trunk's share on
# Metal4 and Metal5 at twice the minimum width, outside pin access

set trunk_layers {Metal4 Metal5}
set width_factor 2.0
set pin_access 2.0
set required 100.0

source flow/checks/open_layout.tcl
set unit [$block getDbUnitsPerMicron]
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp_* sg13g2_mux2_* sg13g2_dlygate*}

proc tree_cell {inst} {
  foreach pattern $::tree_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# clock tree nets
# The walk starts at the clk port and passes through buffers, inverters, clock gates and
# muxes. A net that reaches a register or memory clock pin is a leaf; every other tree net
# is trunk, including the nets to the lanes' clock pins at the top.
set root [$block findBTerm clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  puts "CLOCK TRUNK FAIL $::env(CHECK_LEVEL): no clk port with a net"
  exit 1
}
set pending [list [$root getNet]]
set kind [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $kind [$net getName]]} continue
  set leaf 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$inst getMaster] getName] ni $::env(CHECK_PARTITIONS)} {
      set leaf 1
    }
  }
  dict set kind [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
}

# pin access boxes
# A wire below Metal4 within 2 um of one of its net's pins is pin access.
proc pin_boxes {net margin} {
  set boxes {}
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach pin [$net getBTerms] {
    set box [$pin getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# wire lengths
set lengths [dict create]
set trunk_total 0.0
set trunk_good 0.0
set access_total 0.0
set shape [odb::dbShape]
dict for {name type} $kind {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set access [pin_boxes $net [expr {round($pin_access * $unit)}]]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    set layer_name [$layer getName]
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set width [expr {min($dx, $dy) / double($unit)}]
    set length [expr {max($dx, $dy) / double($unit)}]
    dict set lengths $layer_name [format %.3f $width] $type \
      [expr {[dict exists $lengths $layer_name [format %.3f $width] $type]
             ? [dict get $lengths $layer_name [format %.3f $width] $type] + $length : $length}]
    if {$type ne "trunk"} continue
    if {$layer_name ni $trunk_layers} {
      set near 0
      foreach box $access {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set near 1
          break
        }
      }
      if {$near} {
        set access_total [expr {$access_total + $length}]
        continue
      }
    }
    set trunk_total [expr {$trunk_total + $length}]
    set minimum [ord::dbu_to_microns [$layer getWidth]]
    if {$layer_name in $trunk_layers && $width >= $width_factor * $minimum - 0.001} {
      set trunk_good [expr {$trunk_good + $length}]
    }
  }
}

# report
set trunk_nets [llength [lsearch -all [dict values $kind] trunk]]
set leaf_nets [llength [lsearch -all [dict values $kind] leaf]]
set report [open $::env(CHECK_OUT)/clock_trunk_report.txt w]
puts $report "Clock wires of $::env(CHECK_LEVEL): $trunk_nets trunk nets, $leaf_nets leaf nets"
puts $report ""
puts $report [format "%-10s %9s %12s %12s" Layer "Width um" "Trunk um" "Leaf um"]
foreach layer_name [lsort [dict keys $lengths]] {
  foreach width [lsort -real [dict keys [dict get $lengths $layer_name]]] {
    set row [dict get $lengths $layer_name $width]
    puts $report [format "%-10s %9s %12.1f %12.1f" $layer_name $width \
      [expr {[dict exists $row trunk] ? [dict get $row trunk] : 0.0}] \
      [expr {[dict exists $row leaf] ? [dict get $row leaf] : 0.0}]]
  }
}
puts $report ""
puts $report [format "Trunk outside pin access %.1f um, of which %.1f um on Metal4 and Metal5 at twice the minimum width; pin access %.1f um" \
  $trunk_total $trunk_good $access_total]
close $report
puts [read [open $::env(CHECK_OUT)/clock_trunk_report.txt]]

if {$trunk_total <= 0.0} {
  puts "CLOCK TRUNK FAIL $::env(CHECK_LEVEL): no routed trunk wire over $trunk_nets trunk nets (required $required %)$note"
  exit 1
}
set share [expr {100.0 * $trunk_good / $trunk_total}]
set failed [expr {$share < $required - 0.005}]
puts [format "CLOCK TRUNK %s %s: %.2f %% of %.1f um on Metal4 and Metal5 at twice the minimum width (required %.0f %%)%s" \
  [expr {$failed ? "FAIL" : "PASS"}] $::env(CHECK_LEVEL) $share $trunk_total $required $note]
exit $failed
