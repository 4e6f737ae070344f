# Trunk jog patches
# Where a trunk wire on Metal5 changes track beside supply metal, the router can draw the
# short wrong-way jog at the default width, since the pad or strap stands closer than the
# trunk rule's spacing. Each narrow trunk piece that is left outside pin access gets a patch
# of the trunk width over it, placed across the piece where it keeps the layer's spacing
# to every other shape. Each patch is first tried as a shape of its own on the net, and
# joins the net's wire only if the router's check then finds nothing new around it. A
# piece with no such place stays narrow, and the trunk report shows it.

set patch_block [ord::get_db_block]
set patch_unit [$patch_block getDbUnitsPerMicron]
set patch_rule [$patch_block findNonDefaultRule long_life_trunk]
set patch_layers {Metal4 Metal5}

# spacing of the kit's Metal4 and Metal5 rules, by run length and the wider shape
proc patch_spacing {run wider} {
  if {$wider >= 10.0 && $run > 10.0} {
    return 0.60
  }
  if {$run > 1.0} {
    return 0.24
  }
  return 0.21
}

proc patch_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set gx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set gy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  set run [expr {max(min($ax1, $bx1) - max($ax0, $bx0), min($ay1, $by1) - max($ay0, $by0))}]
  return [list [expr {hypot($gx, $gy)}] $run]
}

proc patch_violations {report box} {
  drt::check_drc -output_file $report -box $box
  set channel [open $report]
  set found [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $found
}

proc patch_inside {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $x1 <= $a1 && $y0 >= $b0 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# metal of one layer as boxes: wires, and via pads from each via's own layer shapes
proc patch_via_boxes {via box} {
  set origin [$via getBBox]
  set ox [expr {[lindex $box 0] - [$origin xMin]}]
  set oy [expr {[lindex $box 1] - [$origin yMin]}]
  set boxes {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} continue
    lappend boxes [$layer getName] [list [expr {$ox + [$shape xMin]}] [expr {$oy + [$shape yMin]}] \
      [expr {$ox + [$shape xMax]}] [expr {$oy + [$shape yMax]}]]
  }
  return $boxes
}

# one wire or supply shape: its layer's box, or a via's pads
proc patch_shape_boxes {shape block_via} {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName] $box]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [patch_via_boxes $via $box]
}

proc patch_net_boxes {net} {
  set boxes {}
  set shape [odb::dbShape]
  if {[$net getWire] ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      lappend boxes {*}[patch_shape_boxes $shape getVia]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend boxes {*}[patch_shape_boxes $sbox getBlockVia]
    }
  }
  return $boxes
}

# whether both long edges of a piece meet the boxes along its whole length
proc patch_sandwiched {box boxes} {
  lassign $box x0 y0 x1 y1
  set upright [expr {$y1 - $y0 > $x1 - $x0}]
  foreach side {low high} {
    set spans {}
    foreach other $boxes {
      lassign $other b0 c0 b1 c1
      if {$upright} {
        set meets [expr {$side eq "low" ? $b0 < $x0 && $b1 >= $x0 : $b1 > $x1 && $b0 <= $x1}]
        set span [list [expr {max($c0, $y0)}] [expr {min($c1, $y1)}]]
      } else {
        set meets [expr {$side eq "low" ? $c0 < $y0 && $c1 >= $y0 : $c1 > $y1 && $c0 <= $y1}]
        set span [list [expr {max($b0, $x0)}] [expr {min($b1, $x1)}]]
      }
      if {$meets && [lindex $span 1] > [lindex $span 0]} {
        lappend spans $span
      }
    }
    set reached [expr {$upright ? $y0 : $x0}]
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reached} break
      set reached [expr {max($reached, [lindex $span 1])}]
    }
    if {$reached < ($upright ? $y1 : $x1)} {
      return 0
    }
  }
  return 1
}

# narrow trunk pieces outside pin access, and trunk wire on other layers
# As in the trunk report, metal within the net's own wide wire or via pads, or between two
# of them, is not a piece. Returns the Metal4 and Metal5 pieces as {net layer box}, and the
# rest as {name layer box reason}.
proc patch_find_pieces {} {
  set pieces {}
  set other {}
  set shape [odb::dbShape]
  foreach net [$::patch_block getNets] {
    if {[$net getNonDefaultRule] ne $::patch_rule || [$net getWire] eq "NULL"} continue
    set access {}
    foreach pins [list [$net getITerms] [$net getBTerms]] margin [list 3.0 5.0] {
      foreach pin $pins {
        set box [$pin getBBox]
        set reach [expr {round($margin * $::patch_unit)}]
        lappend access [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
    set own [dict create]
    set narrow {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          dict lappend own [[$via getTopLayer] getName] $box
          dict lappend own [[$via getBottomLayer] getName] $box
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] in $::patch_layers && min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) >= 2 * [$layer getWidth]} {
        dict lappend own [$layer getName] $box
      } else {
        lappend narrow [$layer getName] $box
      }
    }
    foreach {layer_name box} $narrow {
      if {[patch_inside $box $access]} continue
      set cover [expr {[dict exists $own $layer_name] ? [dict get $own $layer_name] : {}}]
      if {[patch_inside $box $cover] || [patch_sandwiched $box $cover]} continue
      if {$layer_name in $::patch_layers} {
        lappend pieces [list $net $layer_name $box]
      } else {
        lappend other [list [$net getName] $layer_name $box "trunk wire on $layer_name"]
      }
    }
  }
  return [list $pieces $other]
}

lassign [patch_find_pieces] patch_pieces patch_other

# neighbouring metal
# Every shape of a patch's layer within 1 um of a piece is collected once, by 10 um bins.
set patch_bin [expr {10 * $patch_unit}]
set patch_bins [dict create]
set index 0
foreach piece $patch_pieces {
  lassign [lindex $piece 2] x0 y0 x1 y1
  for {set bx [expr {($x0 - $patch_unit) / $patch_bin}]} {$bx <= ($x1 + $patch_unit) / $patch_bin} {incr bx} {
    for {set by [expr {($y0 - $patch_unit) / $patch_bin}]} {$by <= ($y1 + $patch_unit) / $patch_bin} {incr by} {
      dict lappend patch_bins $bx,$by $index
    }
  }
  incr index
}
set patch_neighbours [dict create]

proc patch_collect {layer_name box owner} {
  lassign $box x0 y0 x1 y1
  set seen {}
  for {set bx [expr {$x0 / $::patch_bin}]} {$bx <= $x1 / $::patch_bin} {incr bx} {
    for {set by [expr {$y0 / $::patch_bin}]} {$by <= $y1 / $::patch_bin} {incr by} {
      if {![dict exists $::patch_bins $bx,$by]} continue
      foreach index [dict get $::patch_bins $bx,$by] {
        if {$index in $seen} continue
        lappend seen $index
        lassign [lindex $::patch_pieces $index] net piece_layer piece
        if {$piece_layer ne $layer_name} continue
        if {[lindex [patch_gap $piece $box] 0] > 2 * $::patch_unit} continue
        dict lappend ::patch_neighbours $index [list $owner $box]
      }
    }
  }
}

if {[llength $patch_pieces]} {
  foreach net [$patch_block getNets] {
    foreach {layer_name box} [patch_net_boxes $net] {
      if {$layer_name in $patch_layers} {
        patch_collect $layer_name $box [$net getName]
      }
    }
  }
  # A block counts whole on a layer where its view has an obstruction: a lane at the top
  # on both layers, a memory on Metal4 only.
  foreach inst [$patch_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set obstructed [lsort -unique [lmap shape [$master getObstructions] {expr {[$shape getTechLayer] ne "NULL" ? [[$shape getTechLayer] getName] : [continue]}}]]
    foreach layer_name $patch_layers {
      if {$layer_name in $obstructed} {
        patch_collect $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "block [$inst getName]"
      }
    }
  }
}

# placement across each piece
# The patch is the trunk width across the piece and the piece's own length along it. It
# must not come within the spacing of another net's metal, a block, or metal of its own
# net that it does not touch. Positions are tried from the centre outwards on the 5 nm grid.
set patch_step [expr {round(0.005 * $patch_unit)}]
set patched {}
set unpatched {}
set index 0
foreach piece $patch_pieces {
  lassign $piece net layer_name box
  lassign $box x0 y0 x1 y1
  set width [expr {2 * [[[ord::get_db_tech] findLayer $layer_name] getWidth]}]
  set upright [expr {$y1 - $y0 > $x1 - $x0}]
  set neighbours [expr {[dict exists $patch_neighbours $index] ? [dict get $patch_neighbours $index] : {}}]
  incr index

  # narrow extent n0..n1 across the piece, and the span along it
  if {$upright} {
    lassign [list $x0 $x1] n0 n1
  } else {
    lassign [list $y0 $y1] n0 n1
  }
  set low [expr {$n1 - $width}]
  set centre [expr {(($n0 + $n1 - $width) / 2 / $patch_step) * $patch_step}]
  set offsets [list $centre]
  for {set shift $patch_step} {$centre - $shift >= $low || $centre + $shift <= $n0} {incr shift $patch_step} {
    foreach start [list [expr {$centre - $shift}] [expr {$centre + $shift}]] {
      if {$start >= $low && $start <= $n0} {
        lappend offsets $start
      }
    }
  }
  # Along the piece the patch reaches as far past its ends as a path of the trunk width
  # would, so that it meets the wide wire at either end, and a sliver grows to a square.
  set along [expr {$upright ? [list $y0 $y1] : [list $x0 $x1]}]
  lassign $along a0 a1
  set reach [expr {($width - ($n1 - $n0)) / 2}]
  set a0 [expr {$a0 - $reach}]
  set a1 [expr {$a1 + $reach}]
  if {$a1 - $a0 < $width} {
    set a0 [expr {(($a0 + $a1 - $width) / 2 / $patch_step) * $patch_step}]
    set a1 [expr {$a0 + $width}]
  }

  set chosen {}
  foreach start $offsets {
    set candidate [expr {$upright ? [list $start $a0 [expr {$start + $width}] $a1] : [list $a0 $start $a1 [expr {$start + $width}]]}]
    set clear 1
    foreach neighbour $neighbours {
      lassign $neighbour owner other
      lassign [patch_gap $candidate $other] gap run
      if {$owner eq [$net getName] && $gap == 0} continue
      lassign $other b0 c0 b1 c1
      set wider [expr {max(min($b1 - $b0, $c1 - $c0), $width) / double($patch_unit)}]
      if {$gap < round([patch_spacing [expr {$run / double($patch_unit)}] $wider] * $patch_unit)} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    lappend unpatched [list [$net getName] $layer_name $box "no place clear of other metal"]
    continue
  }

  # trial as a shape of the net, judged by the router's check against the same box without it
  lassign $chosen p0 q0 p1 q1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {2 * $patch_unit}]
  set around [list [expr {$p0 - $margin}] [expr {$q0 - $margin}] [expr {$p1 + $margin}] [expr {$q1 + $margin}]]
  set report $::env(RESULTS_DIR)/reports/trunk_patch_drc.rpt
  set before [patch_violations $report $around]
  set trial [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $trial $layer $p0 $q0 $p1 $q1 NONE
  set after [patch_violations $report $around]
  odb::dbSWire_destroy $trial
  if {$after > $before} {
    lappend unpatched [list [$net getName] $layer_name $box "[expr {$after - $before}] violations from the patch"]
    continue
  }

  # the patch joins the net's wire as a rectangle at the trunk rule
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED [$patch_rule getLayerRule $layer]
  $encoder addPoint $cx $cy
  $encoder addRect [expr {$p0 - $cx}] [expr {$q0 - $cy}] [expr {$p1 - $cx}] [expr {$q1 - $cy}]
  $encoder end
  lappend patched [list [$net getName] $layer_name $chosen]
}

proc patch_um {box} {
  lmap value $box {format %.3f [expr {$value / double($::patch_unit)}]}
}
# what is left once every patch is in, since one patch can cover another piece
lassign [patch_find_pieces] left_pieces left_other
set reasons [dict create]
foreach item $unpatched {
  dict set reasons [lrange $item 0 2] [lindex $item 3]
}
set unpatched $left_other
foreach piece $left_pieces {
  lassign $piece net layer_name box
  set key [list [$net getName] $layer_name $box]
  lappend unpatched [concat $key [list [expr {[dict exists $reasons $key] ? [dict get $reasons $key] : "new"}]]]
}
set patch_left_nets [lsort -unique [lmap item $unpatched {$patch_block findNet [lindex $item 0]}]]
puts "trunk patch: [llength $patch_pieces] narrow pieces outside pin access, [llength $patched] patched, [llength $unpatched] left on [llength $patch_left_nets] nets"
foreach item $unpatched {
  lassign $item name layer_name box reason
  puts "trunk patch: left $name $layer_name [patch_um $box], $reason"
}
