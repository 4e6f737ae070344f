# Floorplan and scan targets of a placed level, and the flow settings behind them

if {[ord::get_db_block] eq "NULL"} {
  source flow/common/open.tcl
}

set level $::env(FLOW_LEVEL)
set block [ord::get_db_block]
set failures {}
set lines {}

# targets
# The lane keeps its banks unturned, R0, and all its ports on the south edge. The top may
# mirror its load buffer macros but never turn them.
set targets {
  vpu_lane {utilization 52.0 orientations {R0} port_edges {south}}
  vpu      {utilization 52.0 orientations {R0 MX} port_edges {south west east}}
}
set utilization_target [dict get $targets $level utilization]
set halo 10.0
set max_chain_length 500
set limits [read [open signoff/$level.limits.toml]]
regexp -line {^top_layer = "(\S+)"} $limits -> top_layer
regexp -line {^top_supply_layer = "(\S+)"} $limits -> top_supply_layer

proc microns {value} {
  ord::dbu_to_microns $value
}

# utilization, as planned: cell area over the core less the macros and their halos
# The floorplan sizes the core for the target on the scan netlist. Port buffers and repair
# add some points by placement, and the clock tree and hold repair must still fit, so a
# placed level may lie 5 points under the target and 8 over it.
set cell_area 0.0
set kept_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set kept_area [expr {$kept_area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]] - $kept_area)}]
lappend lines [format "utilization %.1f %% (target %.0f %%)" $utilization $utilization_target]
if {$utilization < $utilization_target - 5.0 || $utilization > $utilization_target + 8.0} {
  lappend failures [format "utilization %.1f %% lies outside %.0f %% to %.0f %%" $utilization \
    [expr {$utilization_target - 5.0}] [expr {$utilization_target + 8.0}]]
}

# macro orientation and keep-outs
# Rows and a hard blockage must keep the halo round every macro free. Cells are held to
# it once they are legal; a global placement still lets them overlap a little.
set allowed [dict get $targets $level orientations]
set legal [expr {![catch {check_placement}]}]
set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
set slack [[lindex [$block getRows] 0] getSpacing]
set intruders 0
proc overlaps {a x0 y0 x1 y1} {
  expr {[$a xMin] < $x1 && $x0 < [$a xMax] && [$a yMin] < $y1 && $y0 < [$a yMax]}
}
foreach macro $macros {
  if {[$macro getOrient] ni $allowed} {
    lappend failures "macro [$macro getName] is [$macro getOrient], allowed: $allowed"
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend failures "row [$row getName] runs into the halo of macro [$macro getName]"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$area xMin] <= $x0 + $slack && [$area yMin] <= $y0 + $slack
        && [$area xMax] >= $x1 - $slack && [$area yMax] >= $y1 - $slack} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend failures "no blockage covers macro [$macro getName] and its halo"
  }
  if {$legal} {
    foreach inst $cells {
      if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        incr intruders
        if {$intruders <= 5} {
          lappend failures "cell [$inst getName] lies within $halo um of macro [$macro getName]"
        }
      }
    }
  }
}
lappend lines "macros [llength $macros], orientations [lsort -unique [lmap macro $macros {$macro getOrient}]], [expr {$legal ? "$intruders cells in keep-outs" : "cells not yet legal, keep-outs judged by rows and blockages"}]"

# port sides and the clock pin
set die [$block getDieArea]
set edges [dict get $targets $level port_edges]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set on {}
      if {[$shape yMin] == [$die yMin]} { lappend on south }
      if {[$shape yMax] == [$die yMax]} { lappend on north }
      if {[$shape xMin] == [$die xMin]} { lappend on west }
      if {[$shape xMax] == [$die xMax]} { lappend on east }
      if {![llength $on] && [$port getSigType] ni {POWER GROUND}} {
        lappend failures "port [$port getName] has a pin off the die edge"
      }
      if {[$port getSigType] ni {POWER GROUND} && [llength $on] && [lindex $on 0] ni $edges} {
        lappend failures "port [$port getName] is on the [lindex $on 0] edge, allowed: $edges"
      }
      set layer [[$shape getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND} && $layer ne $top_supply_layer} {
        lappend failures "supply pin [$port getName] on $layer, not $top_supply_layer"
      }
      if {[$port getSigType] ni {POWER GROUND} && [[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend failures "port [$port getName] on $layer, above $top_layer"
      }
    }
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
lappend lines [format "clock pin %.1f %% of the width off the middle of the edge" [expr {100 * $offset}]]
if {$offset > 0.02} {
  lappend failures "clock pin is not in the middle of its edge"
}

# scan chains, traced through the netlist
# A chain runs from scan_in[k] through the SCD pins to scan_out[k], across port buffers
# and the buffers, inverters and delay cells that repair put on its nets. Chains of a
# hardened block pass through on ports of their own and are left to the block.
proc repeater {master} {
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach port [$net getBTerms] {
    if {[$port getName] eq $name} { return 1 }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set master [[[$pin getInst] getMaster] getName]
    if {[repeater $master]} {
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc feeds_block {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![$pin isOutputSignal] && [repeater [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [feeds_block [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set scan_flops [llength [lmap inst $cells {expr {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set chains 0
set stitched 0
set lengths {}
foreach name [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
  set chain [regsub {^scan_in} $name {}]
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL" && [feeds_block $net]} continue
  incr chains
  set length 0
  set last NULL
  while {$net ne "NULL" && ![reaches_port $net scan_out$chain]} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend failures "chain $chain forks or breaks after [expr {$last eq {NULL} ? {its input} : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    set net [[$last findITerm Q] getNet]
    incr length
    if {$length > $scan_flops} {
      lappend failures "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  incr stitched $length
  if {$length > $max_chain_length} {
    lappend failures "chain $chain holds $length flops, over $max_chain_length"
  }
  if {$last ne "NULL" && [string match *stage1_n* [$last getName]]} {
    lappend failures "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
lappend lines "scan chains $chains, lengths $lengths, $stitched of $scan_flops scan flops stitched"
if {$stitched != $scan_flops} {
  lappend failures "[expr {$scan_flops - $stitched}] scan flops are on no chain"
}

# routing layers and the clock trunk rule
lappend lines "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), top layer of the specification $top_layer"
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend failures "routing reaches $::env(MAX_ROUTING_LAYER), the specification's top signal layer is $top_layer"
}
set rule [$block findNonDefaultRule long_life_trunk]
if {$rule eq "NULL"} {
  lappend failures "the long-life clock trunk rule is missing"
} else {
  foreach name {Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set ndr_layer [$rule getLayerRule $layer]
    if {$ndr_layer eq "NULL" || [$ndr_layer getWidth] < 2 * [$layer getWidth]} {
      lappend failures "the clock trunk rule is not twice the minimum width on $name"
    }
  }
}

set verdict [expr {[llength $failures] ? "TARGETS FAIL" : "TARGETS PASS"}]
set report [open $::env(RESULTS_DIR)/$::env(FLOW_STAGE).txt w]
puts $report [join [concat $lines $failures [list $verdict]] \n]
close $report
puts [join [concat $lines $failures [list $verdict]] \n]
if {[llength $failures]} {
  exit 1
}
