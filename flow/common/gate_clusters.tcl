# Clock gates regrouped by place, ahead of the clock tree
#
# Synthesis hangs up to eight flops of one enable on a gate, whatever their place, so a
# gate's flops can lie hundreds of microns apart. The tree is built on the root nets
# only, with every gate as a leaf that drives its flops unbuffered, so each enable's
# flops are split here into clusters of at most eight within a short span, and each
# cluster gets a gate of its own at its centre. The gates of one cluster set share the
# clock, enable and test enable nets, so every flop keeps the same gated clock.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set ::gate_limit 8
set ::gate_span [ord::microns_to_dbu $::gate_span_um]

proc sink_clusters {sinks} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $::gate_limit && $width + $height <= $::gate_span} {
    return [list $sinks]
  }

  # Split along the longer side. The first part takes whole gates' worth of sinks, so
  # the set needs as few gates as its count allows.
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set gates [expr {($count + $::gate_limit - 1) / $::gate_limit}]
  if {$gates > 1} {
    set first [expr {$::gate_limit * ($gates / 2)}]
  } else {
    set first [expr {$count / 2}]
  }
  return [concat [sink_clusters [lrange $sorted 0 [expr {$first - 1}]]] \
    [sink_clusters [lrange $sorted $first end]]]
}

# gates by their input nets
set sets [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set key [lmap pin {CLK GATE SCE} {[[$inst findITerm $pin] getNet] getName}]
  dict lappend sets $key $inst
}

set kept 0
set added 0
set removed 0
set skipped 0
foreach {key gates} $sets {
  # sinks of the set, each with its place
  set sinks {}
  set plain 1
  foreach gate $gates {
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$pin getInst] eq $gate} continue
      set sink [$pin getInst]
      if {![string match sg13g2_*df* [[$sink getMaster] getName]] || [[$pin getMTerm] getName] ne "CLK"} {
        set plain 0
      }
      set box [$sink getBBox]
      lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {!$plain} {
    incr skipped
    continue
  }

  set clusters [sink_clusters $sinks]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }

  # gates for the clusters: the set's own first, then copies
  lassign $key clock_net enable_net test_net
  set index 0
  foreach cluster $clusters {
    if {$index < [llength $gates]} {
      set gate [lindex $gates $index]
      set net [[$gate findITerm GCLK] getNet]
      incr kept
    } else {
      set name "[[lindex $gates 0] getName]_copy$index"
      set gate [odb::dbInst_create $block $gate_master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$gate findITerm CLK] connect [$block findNet $clock_net]
      [$gate findITerm GATE] connect [$block findNet $enable_net]
      [$gate findITerm SCE] connect [$block findNet $test_net]
      [$gate findITerm GCLK] connect $net
      incr added
    }
    set x 0
    set y 0
    foreach sink $cluster {
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set count [llength $cluster]
    $gate setLocation [expr {$x / $count - [$gate_master getWidth] / 2}] [expr {$y / $count}]
    $gate setPlacementStatus PLACED
    incr index
  }

  # gates left without flops
  foreach gate [lrange $gates $index end] {
    set net [[$gate findITerm GCLK] getNet]
    foreach pin {CLK GATE SCE GCLK} {
      [$gate findITerm $pin] disconnect
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr removed
  }
}
detailed_placement
puts "gate clusters: $kept gates kept, $added added, $removed removed, $skipped sets left as they were (span $::gate_span_um um)"
