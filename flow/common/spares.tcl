# Spare cell groups on a grid over the rows, and more among the control registers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents, in placement order
# Logic inputs and the flops' data pins go to two tie-low cells, eight pins on each, the
# kit's fanout limit, and the rest to the tie-high cell with the flops' reset pins.
set spare_kinds {
  tielo0 sg13g2_tielo  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  inv sg13g2_inv_1
  a21oi sg13g2_a21oi_1  o21ai sg13g2_o21ai_1  tielo1 sg13g2_tielo  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1  buf2 sg13g2_buf_2  buf4 sg13g2_buf_4  diode sg13g2_antennanp
  tiehi sg13g2_tiehi  flop sg13g2_sdfrbpq_1
}
set spare_pitch 230.0
set spare_reach 250.0
set channel_reach 80.0

# clocks, scan enable and the extra groups
# spare_clocks pairs each flop kind with the net of its clock pin, and spare_dense lists the
# instance patterns whose registers get a group of their own, and the flop kinds it holds.
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SCE] getNet]
    if {$scan_enable ne "NULL"} break
  }
}
if {$scan_enable eq "NULL"} {
  error "spares: no scan flop with a scan enable to copy"
}
set clock_nets [dict create]
foreach {kind pin} $spare_clocks {
  if {[string first / $pin] < 0} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    lassign [split $pin /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  }
  if {$net eq "NULL"} {
    error "spares: no clock net at $pin"
  }
  dict set clock_nets $kind $net
}

# rows, as boxes in microns
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# A channel is a gap between two macros, across or along, taken 15 um past their ends:
# rows there carry the routes between them and no spares.
proc in_channel {x y macros reach} {
  set north 0
  set south 0
  set east 0
  set west 0
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 - 15.0 && $x <= $x1 + 15.0} {
      if {$y0 >= $y && $y0 - $y < $reach} { set north 1 }
      if {$y1 <= $y && $y - $y1 < $reach} { set south 1 }
    }
    if {$y >= $y0 - 15.0 && $y <= $y1 + 15.0} {
      if {$x0 >= $x && $x0 - $x < $reach} { set east 1 }
      if {$x1 <= $x && $x - $x1 < $reach} { set west 1 }
    }
  }
  expr {($north && $south) || ($east && $west)}
}

set group_width 0.0
foreach {kind master} $spare_kinds {
  set group_width [expr {$group_width + [ord::dbu_to_microns [[$db findMaster $master] getWidth]]}]
}
set group_width [expr {$group_width + 17.0}]

# The nearest row spot that takes a whole group, outside every channel
proc group_spot {x y rows macros width reach} {
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $width} continue
    set spot_x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set spot_y $y0
    if {[in_channel [expr {$spot_x + $width / 2}] [expr {($y0 + $y1) / 2}] $macros $reach]} continue
    set distance [expr {abs($spot_x + $width / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $spot_x $spot_y]
    }
  }
  return $best
}

# grid
# Points at the middle of squares of at most 230 um on a side over the core. Each group
# goes to the nearest row spot, and a square whose rows all lie outside it gets none.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $lines}]
set spots {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($line + 0.5) * $step_y}]
    set spot [group_spot $x $y $rows $macros $group_width $channel_reach]
    if {[llength $spot] && abs([lindex $spot 2] - $y) <= $step_y / 2 && abs([lindex $spot 1] + $group_width / 2 - $x) <= $step_x / 2} {
      lappend spots [list {*}[lrange $spot 1 2] {}]
    }
  }
}

# extra groups
# Each pattern's registers, as placed, get a group at the middle of each quarter of their
# box, or one at their mean place.
foreach {pattern count extra} $spare_dense {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {![llength $xs]} {
    error "spares: no register matches $pattern"
  }
  if {$count == 1} {
    set centres [list [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  } else {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set centres {}
    foreach fx {0.25 0.75} {
      foreach fy {0.25 0.75} {
        lappend centres [list [expr {$x0 + $fx * ($x1 - $x0)}] [expr {$y0 + $fy * ($y1 - $y0)}]]
      }
    }
  }
  foreach centre $centres {
    set spot [group_spot {*}$centre $rows $macros $group_width $channel_reach]
    if {![llength $spot]} {
      error "spares: no row spot near $centre for $pattern"
    }
    lappend spots [list {*}[lrange $spot 1 2] $extra]
  }
}

# coverage
# Where a row point outside the channels still lies more than 230 um from every group, as
# beside a macro that pushed a group aside, a group goes to the nearest spot to the
# farthest such point. That leaves 20 um of the 250 um reach for legalization.
proc farthest_row_point {rows spots width macros reach} {
  set worst {0 0 0}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 10.0}]} {
      if {[in_channel $x $y $macros $reach]} continue
      set nearest 1e9
      foreach spot $spots {
        set distance [expr {abs([lindex $spot 0] + $width / 2 - $x) + abs([lindex $spot 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}
while 1 {
  lassign [farthest_row_point $rows $spots $group_width $macros $channel_reach] distance x y
  if {$distance <= $spare_reach - 20.0} break
  set spot [group_spot $x $y $rows $macros $group_width $channel_reach]
  if {![llength $spot] || [lindex $spot 0] >= $distance || [lrange $spot 1 2] in [lmap item $spots {lrange $item 0 1}]} {
    error "spares: no row spot nearer than [format %.0f $distance] um to the row point at [format {%.1f %.1f} $x $y]"
  }
  puts [format "spares: a group for the row point at %.1f %.1f um, %.0f um from the others" $x $y $distance]
  lappend spots [list {*}[lrange $spot 1 2] {}]
}

# groups
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set report [open $::env(RESULTS_DIR)/reports/spares.txt w]
puts $report "group  x_um  y_um  cells"
set group 0
set spare_count 0
foreach spot $spots {
  lassign $spot spot_x spot_y extra
  set name [format spare_g%02d $group]
  set x [expr {round($spot_x * $dbu / $site_width) * $site_width}]
  set y [expr {round($spot_y * $dbu)}]
  set low_nets [list [odb::dbNet_create $block ${name}_low0] [odb::dbNet_create $block ${name}_low1]]
  set high_net [odb::dbNet_create $block ${name}_high]
  set low_pins {}
  set cells {}
  foreach {kind master} [concat $spare_kinds {*}[lmap kind $extra {list $kind sg13g2_sdfrbpq_1}]] {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    lappend cells $inst
    switch -glob $kind {
      tielo* {
        [$inst findITerm L_LO] connect [lindex $low_nets [string index $kind end]]
      }
      tiehi {
        [$inst findITerm L_HI] connect $high_net
      }
      flop* {
        lappend low_pins [$inst findITerm D]
        [$inst findITerm RESET_B] connect $high_net
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $clock_nets $kind]
      }
      diode {}
      default {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend low_pins $pin
          }
        }
      }
    }
  }
  set index 0
  foreach pin $low_pins {
    $pin connect [lindex [concat $low_nets [list $high_net]] [expr {min($index / 8, 2)}]]
    incr index
  }

  # The logic spares and the ties stay through every repair and buffer removal. Flops are
  # left free, since the tree builder stops at a held flop.
  foreach inst $cells {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $low_nets [list $high_net]] {
    $net setDoNotTouch 1
  }
  puts $report [format "%s  %.2f  %.2f  %d" $name $spot_x $spot_y [llength $cells]]
  incr spare_count [llength $cells]
  incr group
}
close $report
puts "spares: $spare_count cells in $group groups"
