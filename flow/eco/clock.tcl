# ECO clocks: the new registers hang from new leaf buffers on the existing tree
#
# Each group of up to eight new registers gets a leaf buffer like the tree's own, driven
# from the nearest net of the level above the leaves that has room for one more load.

source flow/common/open.tcl
source flow/eco/eco.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set fanout 8

proc tree_nets {net} {
  set nets [list $net]
  foreach pin [eco_loads $net] {
    set inst [$pin getInst]
    if {[regexp {^clkbuf_} [$inst getName]]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

set roots {}
foreach inst [eco_registers $block] {
  dict lappend roots [[[$inst findITerm CLK] getNet] getName] $inst
}

set added {}
set changed {}
dict for {root registers} $roots {
  lappend changed [$block findNet $root]
  set leaves {}
  set upper {}
  foreach net [tree_nets [$block findNet $root]] {
    set loads [eco_loads $net]
    set buffers [lmap pin $loads {expr {[regexp {^clkbuf_leaf} [[$pin getInst] getName]] ? $pin : [continue]}}]
    if {[llength $buffers]} {
      lappend upper $net
    } elseif {[regexp {^clknet_leaf} [$net getName]]} {
      lappend leaves $net
    }
  }
  if {![llength $upper] || ![llength $leaves]} {
    error "eco clock: the tree of $root has no leaf level"
  }
  set leaf_driver [eco_driver [lindex $leaves 0]]
  set master [$leaf_driver getMaster]
  set rule [[lindex $leaves 0] getNonDefaultRule]

  set index 0
  foreach group [eco_clusters $registers $fanout] {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [eco_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    # nearest upper net with room, by the mean place of its leaf buffers
    set best NULL
    foreach net $upper {
      set loads [eco_loads $net]
      if {[llength $loads] >= $fanout} continue
      set places [lmap pin $loads {eco_center [$pin getInst]}]
      set mean [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
      set distance [eco_distance $mean $center]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "eco clock: no net above the leaves of $root has room"
    }

    set name eco_clkbuf_leaf_${index}_$root
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$center
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block eco_clknet_leaf_${index}_$root]
    $leaf setSigType CLOCK
    if {$rule ne "NULL"} {
      $leaf setNonDefaultRule $rule
    }
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    lappend changed $best $leaf
    foreach inst $group {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $leaf
    }
    puts "eco clock: [$buffer getName] drives [llength $group] registers, from [$best getName] ([llength [eco_loads $best]] loads)"
    lappend added $buffer
    incr index
  }
}
eco_legalize $block $added
eco_mark_nets $changed

source flow/common/save.tcl
