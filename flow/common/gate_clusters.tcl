# Clock gates regrouped by place, ahead of the clock tree
#
# Synthesis hangs up to eight flops of one enable on a gate, whatever their place, so a
# gate's flops can lie hundreds of microns apart. The tree is built on the root nets
# only, with every gate as a leaf, so each enable's flops are split here into clusters
# that a gate can drive, and each cluster gets a gate of its own at its centre. The
# gates of one set share the clock, enable and test enable nets, so every flop keeps the
# same gated clock.
#
# A cluster holds at most eight flops. A gate drives its flops itself while their
# estimated load stays within ::gate_load_ff: 2.9 fF for each flop's clock pin (typical
# corner) and 0.17 fF/um of wire over 1.3 times the cluster's half perimeter. The
# sign-off wants 150 ps at the clock pins at the typical corner, which the gate gives at
# about 34 fF. Where ::gate_buffer names a cell, a cluster may span up to ::gate_span_um
# instead, and one that is over the load gets that buffer behind its gate. The buffer
# switches only while its gate is open, where a further gate would switch in every cycle.
#
# A cluster whose box overlaps a macro is split as well, because its wire must go round
# the macro: a leaf net of 120 um across a load-buffer macro was routed 790 um long.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set ::gate_limit 8
set ::sink_ff 2.9
set ::wire_ff_per_um [expr {0.17 * 1.3}]
if {![info exists ::gate_buffer]} {
  set ::gate_buffer ""
  set ::gate_span_um 0
}

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc across_macro {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}

proc cluster_load {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [list [expr {[llength $sinks] * $::sink_ff + $::wire_ff_per_um * $span}] $span]
}

proc sink_clusters {sinks} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [cluster_load $sinks] load span
  if {$count <= $::gate_limit && ($load <= $::gate_load_ff || ($::gate_buffer ne "" && $span <= $::gate_span_um))
      && ($count == 1 || ![across_macro $sinks])} {
    return [list $sinks]
  }
  if {$count == 1} {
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
# A gate whose output is the source of a clock of its own, such as the configuration
# clock's, stays as it is.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set sets [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  if {"[$inst getName]/GCLK" in $clock_sources} continue
  set key [lmap pin {CLK GATE SCE} {[[$inst findITerm $pin] getNet] getName}]
  dict lappend sets $key $inst
}

set buffer_master [expr {$::gate_buffer eq "" ? "NULL" : [[ord::get_db] findMaster $::gate_buffer]}]
set kept 0
set added 0
set buffered 0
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
    set count [llength $cluster]
    set x [expr {[::tcl::mathop::+ 0 {*}[lmap sink $cluster {lindex $sink 1}]] / $count}]
    set y [expr {[::tcl::mathop::+ 0 {*}[lmap sink $cluster {lindex $sink 2}]] / $count}]
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $gate setPlacementStatus PLACED

    # buffer behind a gate whose cluster is over its load
    if {[lindex [cluster_load $cluster] 0] > $::gate_load_ff} {
      set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_leaf"]
      set leaf_net [odb::dbNet_create $block "[$gate getName]_leaf_clk"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      set net $leaf_net
      $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      incr buffered
    }
    foreach sink $cluster {
      [lindex $sink 0] connect $net
    }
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
puts "gate clusters: $kept gates kept, $added added, $removed removed, $buffered buffered, $skipped sets left as they were (load $::gate_load_ff fF)"
