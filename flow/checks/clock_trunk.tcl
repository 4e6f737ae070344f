# Clock trunk report: clock wire length by layer and width, each trunk net's length on the
# double-width rule, in pin access and off the rule, and the share on the rule outside pin access

set trunk_layers {Metal4 Metal5}
set width_factor 2.0
set pin_access 3.0
set port_access 5.0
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
  set loads [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    incr loads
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
  dict set kind [$net getName] [expr {$leaf ? "leaf" : $loads ? "trunk" : "unloaded"}]
}

# pin access boxes
# Pin access is the part of a trunk wire, on any layer and at any width, that lies within
# 3 um of one of its own net's cell or block pins, or within 5 um of its port. The router
# leaves the double-width rule there to drop its via stack onto a Metal1 cell pin between
# the neighbouring pins, and lands that stack up to six Metal3 tracks (2.5 um) off the pin
# where the pin's neighbours leave no room, or it narrows to meet a block's 0.2 um Metal4
# pin. A port stands at the die edge, below the 3.78 um margin row, and the router draws
# the wire from it to the first row at the default width. A wire that runs between two
# points farther than that from every pin is never pin access, whatever its layer.
proc pin_boxes {net cell_margin port_margin} {
  set boxes {}
  foreach pins [list [$net getITerms] [$net getBTerms]] margin [list $cell_margin $port_margin] {
    foreach pin $pins {
      set box [$pin getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

# Parts of the interval a0..a1 along a wire that the boxes cover, as a sorted union. With
# contain set, a box counts only where it spans the wire's whole width.
proc covered {a0 a1 c0 c1 horizontal boxes {contain 0}} {
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$horizontal} {
      lassign [list $x0 $x1 $y0 $y1] b0 b1 d0 d1
    } else {
      lassign [list $y0 $y1 $x0 $x1] b0 b1 d0 d1
    }
    if {$c0 >= $d1 || $c1 <= $d0} continue
    if {$contain && ($d0 > $c0 || $d1 < $c1)} continue
    set s0 [expr {max($a0, $b0)}]
    set s1 [expr {min($a1, $b1)}]
    if {$s1 > $s0} {
      lappend spans [list $s0 $s1]
    }
  }
  return [union_spans $spans]
}

proc union_spans {spans} {
  set union {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    if {[llength $union] && $s0 <= [lindex $union end 1]} {
      lset union end 1 [expr {max([lindex $union end 1], $s1)}]
    } else {
      lappend union $span
    }
  }
  return $union
}

# Parts of the interval a0..a1 where the wire's two long edges both meet boxes: a narrow
# piece between two of the net's own wide shapes, whose merged metal is wider still.
proc sandwiched {a0 a1 c0 c1 horizontal boxes} {
  set sides {{} {}}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$horizontal} {
      lassign [list $x0 $x1 $y0 $y1] b0 b1 d0 d1
    } else {
      lassign [list $y0 $y1 $x0 $x1] b0 b1 d0 d1
    }
    if {$b1 <= $a0 || $b0 >= $a1} continue
    if {$d0 < $c0 && $d1 >= $c0} {
      lset sides 0 [concat [lindex $sides 0] [list [list [expr {max($a0, $b0)}] [expr {min($a1, $b1)}]]]]
    }
    if {$d1 > $c1 && $d0 <= $c1} {
      lset sides 1 [concat [lindex $sides 1] [list [list [expr {max($a0, $b0)}] [expr {min($a1, $b1)}]]]]
    }
  }
  set unions [lmap spans $sides {union_spans $spans}]
  set both {}
  foreach low [lindex $unions 0] {
    foreach high [lindex $unions 1] {
      set s0 [expr {max([lindex $low 0], [lindex $high 0])}]
      set s1 [expr {min([lindex $low 1], [lindex $high 1])}]
      if {$s1 > $s0} {
        lappend both [list $s0 $s1]
      }
    }
  }
  return $both
}

proc add_length {layer width type length} {
  set key [list $layer [format %.3f $width] $type]
  dict set ::lengths $key [expr {([dict exists $::lengths $key] ? [dict get $::lengths $key] : 0.0) + $length}]
}

# wire lengths
set lengths [dict create]
set net_rows {}
set off_segments {}
set shape [odb::dbShape]
dict for {name type} $kind {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$type eq "trunk"} {
      lappend net_rows [list $name 0.0 0.0 0.0 0.0 unrouted]
    }
    continue
  }
  set access [pin_boxes $net [expr {round($pin_access * $unit)}] [expr {round($port_access * $unit)}]]
  set on_rule 0.0
  set in_access 0.0
  set inside 0.0
  set off_rule 0.0
  set pieces {}
  set wide [dict create]
  set pads [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        foreach via_layer [list [$via getTopLayer] [$via getBottomLayer]] {
          dict lappend pads [$via_layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      continue
    }
    set layer [$shape getTechLayer]
    set layer_name [$layer getName]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set width [expr {min($dx, $dy) / double($unit)}]
    set length [expr {max($dx, $dy) / double($unit)}]
    add_length $layer_name $width $type $length
    if {$type ne "trunk"} continue

    set minimum [ord::dbu_to_microns [$layer getWidth]]
    if {$layer_name in $trunk_layers && $width >= $width_factor * $minimum - 0.001} {
      set on_rule [expr {$on_rule + $length}]
      dict lappend wide $layer_name $box
    } else {
      lappend pieces [list $layer_name $width $box]
    }
  }

  # off the rule: pin access, metal that the net's own double-width wire or via pads
  # already cover (a narrow stub at a via inside the wide wire's end) or that fills the gap
  # between two of them, and the rest
  foreach piece $pieces {
    lassign $piece layer_name width box
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {$horizontal} {
      lassign [list $x0 $x1 $y0 $y1] a0 a1 c0 c1
    } else {
      lassign [list $y0 $y1 $x0 $x1] a0 a1 c0 c1
    }
    set near [covered $a0 $a1 $c0 $c1 $horizontal $access]
    set own {}
    foreach boxes [list $wide $pads] {
      if {[dict exists $boxes $layer_name]} {
        lappend own {*}[dict get $boxes $layer_name]
      }
    }
    set within [concat [covered $a0 $a1 $c0 $c1 $horizontal $own 1] [sandwiched $a0 $a1 $c0 $c1 $horizontal $own]]
    foreach span $near {
      set in_access [expr {$in_access + ([lindex $span 1] - [lindex $span 0]) / double($unit)}]
    }
    set start $a0
    foreach span [covered $a0 $a1 $c0 $c1 $horizontal [lmap span [concat $near $within] {
        expr {$horizontal ? [list [lindex $span 0] $c0 [lindex $span 1] $c1] : [list $c0 [lindex $span 0] $c1 [lindex $span 1]]}}]] {
      lassign $span s0 s1
      if {$s0 > $start} {
        lappend off_segments [list $name $layer_name $width $horizontal $start $s0 $c0 $c1]
        set off_rule [expr {$off_rule + ($s0 - $start) / double($unit)}]
      }
      set start [expr {max($start, $s1)}]
    }
    if {$a1 > $start} {
      lappend off_segments [list $name $layer_name $width $horizontal $start $a1 $c0 $c1]
      set off_rule [expr {$off_rule + ($a1 - $start) / double($unit)}]
    }
    set inside [expr {$inside + ($a1 - $a0) / double($unit)}]
  }
  set inside [expr {$inside - $in_access - $off_rule}]
  if {$type eq "trunk"} {
    lappend net_rows [list $name $on_rule $in_access $inside $off_rule routed]
  }
}

# report
proc um {value} {
  format %.2f [expr {$value / double($::unit)}]
}
set trunk_nets [llength [lsearch -all [dict values $kind] trunk]]
set leaf_nets [llength [lsearch -all [dict values $kind] leaf]]
set unloaded_nets [lsort [dict keys [dict filter $kind value unloaded]]]
set total_on 0.0
set total_access 0.0
set total_inside 0.0
set total_off 0.0
set unrouted 0
foreach row $net_rows {
  lassign $row name on access inside off state
  set total_on [expr {$total_on + $on}]
  set total_access [expr {$total_access + $access}]
  set total_inside [expr {$total_inside + $inside}]
  set total_off [expr {$total_off + $off}]
  if {$state ne "routed"} {
    incr unrouted
  }
}

set report [open $::env(CHECK_OUT)/clock_trunk_report.txt w]
puts $report "Clock wires of $::env(CHECK_LEVEL): $trunk_nets trunk nets, $leaf_nets leaf nets, [llength $unloaded_nets] nets without a load"
puts $report "Rule: Metal4 and Metal5 at $width_factor times the minimum width. Pin access: within $pin_access um of a cell or block pin of the net, $port_access um of its port."
puts $report ""
puts $report [format "%-10s %9s %12s %12s" Layer "Width um" "Trunk um" "Leaf um"]
set layer_widths [lsort -unique [lmap key [dict keys $lengths] {lrange $key 0 1}]]
foreach layer_width [lsort -index 0 [lsort -real -index 1 $layer_widths]] {
  lassign $layer_width layer_name width
  set trunk_length 0.0
  set leaf_length 0.0
  foreach type {trunk leaf} {
    set key [list $layer_name $width $type]
    if {[dict exists $lengths $key]} {
      set ${type}_length [dict get $lengths $key]
    }
  }
  puts $report [format "%-10s %9s %12.1f %12.1f" $layer_name $width $trunk_length $leaf_length]
}

if {[llength $unloaded_nets]} {
  puts $report "Nets without a load, which carry no wire: [join $unloaded_nets {, }]"
}
puts $report ""
puts $report "Trunk nets"
puts $report "Narrow metal inside the net's own double-width wire or via pads, or between two of them, adds no length and is shown apart."
puts $report [format "%-40s %12s %12s %12s %12s" Net "On rule um" "Access um" "Inside um" "Off rule um"]
foreach row [lsort -real -decreasing -index 4 [lsort -index 0 $net_rows]] {
  lassign $row name on access inside off state
  puts $report [format "%-40s %12.2f %12.2f %12.2f %12.2f%s" $name $on $access $inside $off \
    [expr {$state eq "routed" ? "" : "  ($state)"}]]
}
puts $report [format "%-40s %12.2f %12.2f %12.2f %12.2f" Total $total_on $total_access $total_inside $total_off]

puts $report ""
puts $report "Off-rule segments outside pin access ([llength $off_segments])"
puts $report [format "%-40s %-7s %6s %12s %12s %12s %12s %9s" Net Layer Width x0 y0 x1 y1 Length]
foreach segment $off_segments {
  lassign $segment name layer_name width horizontal s0 s1 c0 c1
  if {$horizontal} {
    set box [list [um $s0] [um $c0] [um $s1] [um $c1]]
  } else {
    set box [list [um $c0] [um $s0] [um $c1] [um $s1]]
  }
  puts $report [format "%-40s %-7s %6.3f %12s %12s %12s %12s %9s" $name $layer_name $width {*}$box [um [expr {$s1 - $s0}]]]
}
puts $report ""
puts $report [format "Trunk outside pin access %.1f um, of which %.1f um on the rule and %.1f um off it; pin access %.1f um" \
  [expr {$total_on + $total_off}] $total_on $total_off $total_access]
close $report
puts [read [open $::env(CHECK_OUT)/clock_trunk_report.txt]]

if {$unrouted || $total_on + $total_off <= 0.0} {
  puts "CLOCK TRUNK FAIL $::env(CHECK_LEVEL): $unrouted of $trunk_nets trunk nets unrouted, [format %.1f [expr {$total_on + $total_off}]] um of trunk wire (required $required %)$note"
  exit 1
}
set share [expr {100.0 * $total_on / ($total_on + $total_off)}]
# Any off-rule length outside pin access fails, however small its share.
set failed [expr {$total_off > 0.0 || $share < $required}]
puts [format "CLOCK TRUNK %s %s: %.3f %% of %.1f um on Metal4 and Metal5 at twice the minimum width, %d off-rule segments outside pin access (required %.0f %%)%s" \
  [expr {$failed ? "FAIL" : "PASS"}] $::env(CHECK_LEVEL) $share [expr {$total_on + $total_off}] [llength $off_segments] $required $note]
exit $failed
