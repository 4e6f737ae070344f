# Procedures of the ECO stages

source [file rootname $::env(ECO_CHANGE)].tcl

# new registers of the change
proc eco_registers {block} {
  set registers {}
  foreach entry $::eco_add {
    lassign $entry name cell
    if {[regexp {^sg13g2_sdf} $cell]} {
      lappend registers [$block findInst $name]
    }
  }
  return $registers
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $pin
  }
  return $loads
}

proc eco_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Groups of at most size cells, each a cell and its nearest neighbours, from the west.
proc eco_clusters {insts size} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst [eco_center $inst]]
  }
  set left [lsort -integer -index {1 0} $left]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    set ranked {}
    foreach item $left {
      lappend ranked [list [eco_distance [lindex $seed 1] [lindex $item 1]] $item]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set group {}
    foreach pair [lrange $ranked 0 [expr {$size - 1}]] {
      lappend group [lindex $pair 1 0]
    }
    lappend groups $group
    set left [lmap item $left {expr {[lsearch -exact $group [lindex $item 0]] >= 0 ? [continue] : $item}}]
  }
  return $groups
}

# Legalizes the given cells into free sites near where they stand, every other cell held.
proc eco_legalize {block insts} {
  foreach inst $insts {
    set moving([$inst getName]) 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![info exists moving([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Nets whose pins a stage changed, which the route stage routes again.
proc eco_mark_nets {nets} {
  set names [lsort -unique [lmap net $nets {expr {$net eq "NULL" ? [continue] : [$net getName]}}]]
  set channel [open $::env(RESULTS_DIR)/reports/changed_nets_$::env(FLOW_STAGE).txt w]
  puts $channel [join $names \n]
  close $channel
  puts "eco: [llength $names] nets changed in this stage"
}

proc eco_changed_nets {block} {
  set names {}
  foreach path [glob -nocomplain $::env(RESULTS_DIR)/reports/changed_nets_*.txt] {
    set channel [open $path]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
