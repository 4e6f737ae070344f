# ECO netlist change on the routed database: cells removed and added, pins reconnected,
# and the new cells placed in free sites beside the cells that they connect to

source flow/common/open.tcl
source flow/eco/eco.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The fill goes back in the finish stage.
remove_fillers

proc net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# start state, for the count of moved cells and for the later stages, which hold these
set start_places {}
set channel [open $::env(RESULTS_DIR)/reports/start_cells.txt w]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  puts $channel [$inst getName]
}
close $channel

# removed cells and their nets
set removed 0
set changed {}
set changed_names {}
foreach name $eco_remove {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend changed_names [[$pin getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set dead 0
foreach name $eco_dead_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead
  }
}

# new nets and cells
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set added {}
foreach entry $eco_add {
  lassign $entry name cell pins
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    set net [net_named $block $net]
    lappend changed $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $net setDoNotTouch $held
  }
  lappend added $inst
  set is_added($name) 1
}

# reconnected pins of kept cells
foreach item $eco_reconnect {
  lassign $item name pin_name net
  set pin [[$block findInst $name] findITerm $pin_name]
  lappend changed [$pin getNet] [net_named $block $net]
  $pin disconnect
  $pin connect [net_named $block $net]
}
puts "eco: [llength $added] cells added, $removed removed, $dead nets removed, [llength $eco_reconnect] pins reconnected"

# placement
# Each new cell starts at the mean of the placed pins that it connects to, new cells
# that connect only to new cells at the mean of those, and the legalizer then takes
# the nearest free sites. Every other cell is held where it is.
set dbu [$block getDbUnitsPerMicron]
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set next {}
  array unset waiting
  foreach inst $unplaced {
    set waiting([$inst getName]) 1
  }
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced] || [info exists waiting([$neighbour getName])]} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend next $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $next
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

set held 0
foreach inst [$block getInsts] {
  if {![info exists is_added([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: $moved cells of the start moved"

foreach name $changed_names {
  lappend changed [$block findNet $name]
}
eco_mark_nets [lmap net $changed {expr {$net eq "NULL" ? [continue] : $net}}]

source flow/common/save.tcl
